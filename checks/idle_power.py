#!/usr/bin/env python3
# ==============================================================================
# idle_power.py                 Idle against full-load standard-cell power
# ==============================================================================

import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import subprocess
import sys

CHECK = "idle_power"
SCRIPT = pathlib.Path(__file__).with_name("idle_power.tcl")
IDLE_MAX_PCT = 15.0
ACTIVITY_MIN_PCT = 95.0
LIB_GROUPS = ["AO", "OA", "SIMPLE", "INVBUF"]
WINDOWS = {"workload": ("load_start_ns", "load_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}
SAIF_NET = re.compile(r"^(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) "
                      r"\(TB (\d+)\) \(TC (\d+)\)(.*)\)$")
POWER = re.compile(r"^POWER (\S+) (standard|macro|total) (\S+)$")


def fail(message):
    print(f"{CHECK}: FAIL {message}")
    sys.exit(1)


def parse():
    parser = argparse.ArgumentParser(description="idle power of the standard cells against full load")
    parser.add_argument("--port-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--port-spef", default="", help="CORNER stands for the corner's name")
    parser.add_argument("--top-spef", default="", help="CORNER stands for the corner's name")
    parser.add_argument("--netlist-kind", default="final", help="named in the result (final, placed, synthesized)")
    parser.add_argument("--design", default="designs/pte_top.json")
    parser.add_argument("--models", nargs="+", default=["tb/models/fakeram_256x64.sv",
                                                        "tb/models/fakeregfile_64x64.sv"])
    parser.add_argument("--gate-model", default="", help="clock-gate models in place of the written ones")
    parser.add_argument("--sdc", default="constraints/pte_top.func.sdc")
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--period-ns", default="1.176")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    return parser.parse_args()


def run(command, log, timeout, what, allow_failure=False):
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"{what} timed out after {timeout} s, see {log}")
    if status != 0 and not allow_failure:
        fail(f"{what} exited with {status}, see {log}")
    return pathlib.Path(log).read_text()


# ------------------------------------------------------------------------------
# Cell models from the kit's Liberty
# ------------------------------------------------------------------------------

def cell_models(args, out, netlists):
    """Functional models read by Yosys from the typical Liberty. The clock
    gate's state table is not read, so its model is written here."""
    lib_dir = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    libraries = out / "liberty"
    libraries.mkdir(exist_ok=True)
    reads = []
    for vt in ("LVT", "SLVT"):
        for group in LIB_GROUPS + ["SEQ"]:
            found = sorted(lib_dir.glob(f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*"))
            if not found:
                fail(f"no {group} {vt} typical Liberty in {lib_dir}")
            plain = libraries / found[-1].name.replace(".gz", "")
            if not plain.exists():
                if found[-1].suffix == ".gz":
                    subprocess.run(f"gzip -dc {found[-1]} > {plain}", shell=True, check=True)
                else:
                    plain.write_text(found[-1].read_text())
            reads.append(f"read_liberty -ignore_miss_func {plain}")
    models = out / "cells.v"
    run(["yosys", "-q", "-p", "; ".join(reads + [f"write_verilog -noattr {models}"])],
        out / "cells.log", args.timeout, "yosys cell models")
    text = models.read_text()
    if args.gate_model:
        if not os.path.isfile(args.gate_model):
            fail(f"missing clock-gate models {args.gate_model}")
        text += open(args.gate_model).read()
    for flavour in ("L", "SL") if not args.gate_model else ():
        for size in ("1", "2", "3"):
            name = f"ICGx{size}_ASAP7_75t_{flavour}"
            text += (f"module {name} (output wire GCLK, input wire CLK, input wire ENA, input wire SE);\n"
                     "  logic enabled;\n"
                     "  always_latch if (!CLK) enabled = ENA | SE;\n"
                     "  assign GCLK = CLK & enabled;\n"
                     "endmodule\n")
    defined = set(re.findall(r"^module (\w+)", text, re.M))
    used = set()
    for netlist in netlists:
        used |= set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", open(netlist).read(), re.M))
    for master in sorted(used - defined):
        if not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            fail(f"no Liberty function for {master}")
        text += f"module {master} ();\nendmodule\n"
    models.write_text(text)
    return models


# ------------------------------------------------------------------------------
# Bench on the netlist
# ------------------------------------------------------------------------------

WRAPPER = """`timescale 1ns/1ps
module idle_power_top;
  pte_top_tb bench ();

  string saif_file;
  real   stop_ns;

  // The activity is written from time zero to stop_ns, so that a window is
  // the difference of two runs that stop at its two ends.
  initial begin
    if ($value$plusargs("saif=%s", saif_file) && $value$plusargs("stop_ns=%f", stop_ns)) begin
      $dumpfile(saif_file);
      $dumpvars(0, bench.dut);
      #(stop_ns);
      $display("POWER_STOP %0.3f", $realtime);
      $finish;
    end
  end
endmodule
"""


TRACE_SCOPE = """`verilator_config
tracing_off -scope "*"
tracing_on  -scope "idle_power_top.bench.dut*"
"""


def build(args, out, models, netlists):
    design = json.load(open(args.design))
    bench = [f for f in design["bench"]["files"] if f.startswith("tb/")]
    if not bench:
        fail(f"no bench files in {args.design}")
    wrapper = out / "idle_power_top.sv"
    wrapper.write_text(WRAPPER)
    trace_scope = out / "trace_scope.vlt"
    trace_scope.write_text(TRACE_SCOPE)

    # Verilator 5.046 stops with an internal error in V3Localize when the
    # netlists are traced, unless its gate optimization is off. Turning off
    # localization instead makes it crash, so -fno-gate stays.
    command = ["verilator", "--cc", "--exe", "--main", "--timing", "--trace-saif", "-fno-gate",
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
               "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--top-module", "idle_power_top",
               "--Mdir", str(out / "obj"), "-o", "bench",
               "--output-split", "20000", "--output-split-cfuncs", "1000", "--output-groups", "24",
               "-Itb", "-Irtl", str(trace_scope), str(models), *args.models, *netlists, *bench, str(wrapper)]
    run(command, out / "verilate.log", args.timeout, "verilator")

    # The model is compiled after Verilator has exited, so that its memory is
    # free. The trace declarations are cold code of about a million calls and
    # are compiled at -O0, because at -O1 one such file takes ten minutes.
    command = ["make", "-C", str(out / "obj"), "-f", "Vidle_power_top.mk", "-j", str(args.threads),
               "OPT_SLOW=-O0", "OPT_FAST=-O1", "OPT_GLOBAL=-O1"]
    run(command, out / "build.log", args.timeout, "model build")
    return out / "obj" / "bench"


def simulate(args, binary, out, test, extra, name, allow_failure=False):
    return run([str(binary), f"+test={test}", f"+period_ns={args.period_ns}", *extra],
               out / f"{name}.log", args.timeout, f"bench run {name}", allow_failure)


def figures(text):
    found = {}
    for line in text.splitlines():
        match = re.match(r"^FIGURE (\w+) (\S+)$", line)
        if match:
            found[match.group(1)] = float(match.group(2))
    return found


# ------------------------------------------------------------------------------
# Activity of one window
# ------------------------------------------------------------------------------

def window_saif(start, end, result, duration_ps):
    """Writes the end run's SAIF with every count less the start run's."""
    before = {}
    scope = []
    for line in open(start):
        stripped = line.strip()
        match = SAIF_NET.match(line.rstrip("\n"))
        if match:
            before["/".join(scope) + "/" + match.group(2)] = [int(match.group(n)) for n in range(3, 9)]
        elif "(T0 " in stripped:
            fail(f"unparsed activity line '{stripped}' in {start}")
        elif stripped.startswith("(INSTANCE "):
            scope.append(stripped.split()[1])
        elif stripped == ")" and scope and line.startswith(" " * len(scope)) \
                and len(line) - len(line.lstrip()) == len(scope):
            scope.pop()
    scope = []
    nets = 0
    flattened = 0
    skipping = None
    with open(result, "w") as handle:
        for line in open(end):
            stripped = line.strip()
            # Verilator also writes packages as top instances, which the
            # timer's reader refuses. Only the bench's hierarchy is kept.
            if skipping is not None:
                if stripped == ")" and len(line) - len(line.lstrip()) == skipping:
                    skipping = None
                continue
            if stripped.startswith("(INSTANCE ") and not scope and stripped.split()[1] != "idle_power_top":
                skipping = len(line) - len(line.lstrip())
                continue
            match = SAIF_NET.match(line.rstrip("\n"))
            if match:
                key = "/".join(scope) + "/" + match.group(2)
                counts = [int(match.group(n)) for n in range(3, 9)]
                earlier = before.get(key)
                if earlier is None:
                    fail(f"net {key} is in {end} and not in {start}")
                window = [a - b for a, b in zip(counts, earlier)]
                if min(window) < 0:
                    fail(f"net {key} counts fewer toggles at the window's end than at its start")
                # A flattened net keeps its hierarchy in its name (u_ahb_target/net12).
                # The timer's reader cannot parse such a name, and it names no cell
                # pin, so it is counted and left out.
                if "/" in match.group(2):
                    flattened += 1
                    continue
                handle.write(f"{match.group(1)}({match.group(2)} (T0 {window[0]}) (T1 {window[1]}) "
                             f"(TZ {window[2]}) (TX {window[3]}) (TB {window[4]}) (TC {window[5]}){match.group(9)})\n")
                nets += 1
                continue
            if "(T0 " in stripped:
                fail(f"unparsed activity line '{stripped}' in {end}")
            if stripped.startswith("(DURATION"):
                handle.write(f"(DURATION {duration_ps})\n")
                continue
            if stripped.startswith("(INSTANCE "):
                name = stripped.split()[1]
                scope.append(name)
                # The timer's reader cannot parse a divider in a name, but it looks a
                # cell up by the quoted name of (INSTANCE "name" id). A cell of the
                # flattened top (u_ahb_target/_190_) is written so, with the divider
                # escaped as the netlist reader stores it.
                if "/" in name:
                    indent = line[:len(line) - len(line.lstrip())]
                    quoted = name.replace("/", "\\\\/")
                    line = f'{indent}(INSTANCE "{quoted}" {name.replace("/", "_")}\n'
            elif stripped == ")" and scope and len(line) - len(line.lstrip()) == len(scope):
                scope.pop()
            handle.write(line)
    if nets == 0:
        fail(f"no net activity read from {end}")
    return nets, flattened


def power(args, out, saif, name, threads):
    environment = dict(os.environ,
                       POWER_CORNER=args.corner, POWER_PORT_NETLIST=args.port_netlist,
                       POWER_TOP_NETLIST=args.top_netlist,
                       POWER_PORT_SPEF=args.port_spef.replace("CORNER", args.corner),
                       POWER_TOP_SPEF=args.top_spef.replace("CORNER", args.corner),
                       POWER_SDC=args.sdc, POWER_SAIF=str(saif), POWER_NAME=name)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    log = out / f"power_{name}.log"
    try:
        with open(log, "w") as handle:
            status = subprocess.run(["sta", "-no_splash", "-threads", str(threads), "-exit", str(SCRIPT)],
                                    stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"power of {name} timed out, see {log}")
    text = log.read_text()
    if status != 0 or f"POWER_DONE {name}" not in text:
        fail(f"power of {name} did not finish (exit {status}), see {log}")
    found = {}
    for line in text.splitlines():
        if line.startswith("POWER_ERROR"):
            fail(f"{name}: {line[12:]}")
        if line.startswith("POWER "):
            match = POWER.match(line)
            if match is None:
                fail(f"{name}: unparsed line '{line}'")
            found[match.group(2)] = float(match.group(3))
    if set(found) != {"standard", "macro", "total"}:
        fail(f"{name}: power groups {sorted(found)} only, see {log}")
    section = re.search(r"^POWER_ANNOTATION_BEGIN\n(.*?)^POWER_ANNOTATION_END$", text, re.M | re.S)
    if section is None:
        fail(f"{name}: no activity annotation report in {log}")
    counts = {}
    for line in section.group(1).splitlines():
        match = re.match(r"^(\w+)\s+(\d+)$", line.strip())
        if match is None:
            fail(f"{name}: unparsed annotation line '{line}'")
        counts[match.group(1)] = int(match.group(2))
    annotated = sum(count for origin, count in counts.items() if origin in ("user", "vcd", "saif"))
    return found, annotated, sum(counts.values())


def main():
    args = parse()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    netlists = [args.port_netlist, args.top_netlist]
    for path in netlists + args.models + [args.sdc]:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    if bool(args.port_spef) != bool(args.top_spef):
        fail("give the parasitics of both levels or of neither")
    for spef in (args.port_spef, args.top_spef):
        if spef and not os.path.isfile(spef.replace("CORNER", args.corner)):
            fail(f"missing parasitics {spef.replace('CORNER', args.corner)}")

    models = cell_models(args, out, netlists)
    binary = build(args, out, models, netlists)

    # Bench runs, at most one for each thread
    def figure_run(test):
        return simulate(args, binary, out, test, [], f"{test}_figures", allow_failure=True)

    def activity_run(job):
        test, label, stop = job
        saif = out / f"{test}_{label}.saif"
        simulate(args, binary, out, test, [f"+saif={saif}", f"+stop_ns={stop}"], f"{test}_{label}")
        if not saif.is_file():
            fail(f"no activity file {saif}")

    threads = max(1, args.threads)
    with concurrent.futures.ThreadPoolExecutor(max_workers=threads) as pool:
        texts = dict(zip(WINDOWS, pool.map(figure_run, WINDOWS)))

    failures = []
    windows = {}
    for test, (start_name, end_name) in WINDOWS.items():
        if "BENCH PASS" not in texts[test]:
            # The figure is still worked out, to be read with this failure.
            failures.append(f"the {test} run does not pass on the netlist, see {out / (test + '_figures.log')}")
        found = figures(texts[test])
        if start_name not in found or end_name not in found:
            fail(f"the {test} run printed no FIGURE {start_name} and {end_name}")
        start, end = found[start_name], found[end_name]
        if end <= start:
            fail(f"the {test} window is empty ({start} to {end} ns)")
        windows[test] = (start, end)

    jobs = [(test, label, stop) for test, (start, end) in windows.items()
            for label, stop in (("start", start), ("end", end))]
    with concurrent.futures.ThreadPoolExecutor(max_workers=threads) as pool:
        list(pool.map(activity_run, jobs))

    # Window activity and power, both windows at once
    def window_power(test):
        start, end = windows[test]
        saifs = [out / f"{test}_{label}.saif" for label in ("start", "end")]
        window = out / f"{test}_window.saif"
        nets, flattened = window_saif(saifs[0], saifs[1], window, int(round((end - start) * 1000)))
        for saif in saifs:
            saif.unlink()
        found, annotated, pins = power(args, out, window, test, max(1, threads // len(windows)))
        return test, (start, end, nets, flattened, found, annotated, pins)

    with concurrent.futures.ThreadPoolExecutor(max_workers=len(windows)) as pool:
        results = dict(pool.map(window_power, windows))

    for test, (_, _, _, _, _, annotated, pins) in results.items():
        if pins == 0 or annotated < ACTIVITY_MIN_PCT / 100.0 * pins:
            failures.append(f"the {test} activity reaches {annotated} of {pins} pins, "
                            f"under {ACTIVITY_MIN_PCT:g}%")
    load = results["workload"][4]["standard"]
    idle = results["idle"][4]["standard"]
    if load <= 0:
        fail("full-load standard-cell power is not positive")
    share = 100.0 * idle / load
    lines = [f"{'run':9s} {'window_ns':>17s} {'nets':>8s} {'flattened':>9s} {'pins':>15s} "
             f"{'cells_mw':>9s} {'macros_mw':>10s} {'total_mw':>9s}"]
    for test, (start, end, nets, flattened, found, annotated, pins) in results.items():
        lines.append(f"{test:9s} {start:8.1f}-{end:8.1f} {nets:8d} {flattened:9d} {annotated:7d}/{pins:7d} "
                     f"{found['standard']:9.3f} {found['macro']:10.3f} {found['total']:9.3f}")
    lines.append("flattened: nets of the flattened top named with their hierarchy, which are no cell pins "
                 "and are left out")
    lines.append(f"idle standard-cell power is {share:.1f}% of full load (at most {IDLE_MAX_PCT:g}%)")
    lines.append(f"estimate: {args.netlist_kind} netlist, {args.corner} corner, "
                 f"{'with' if args.port_spef else 'without'} parasitics; "
                 "the SRAMs have typical-only views and are left out of the cell figures")
    report = "\n".join(lines) + "\n"
    (out / "idle_power.txt").write_text(report)
    print(report, end="")
    if share > IDLE_MAX_PCT:
        failures.append(f"idle standard-cell power {share:.1f}% of full load, over {IDLE_MAX_PCT:g}%")
    if failures:
        for failure in failures:
            print(f"{CHECK}: FAIL {failure}")
        sys.exit(1)
    print(f"{CHECK}: PASS")


if __name__ == "__main__":
    main()
