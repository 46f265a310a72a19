#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py                 Shift a pattern through every scan chain
# ==============================================================================

import argparse
import os
import pathlib
import random
import re
import subprocess
import sys

CHECK = "scan_shift"
CHAINS = 8
PATTERN_BITS = 48
KIT_MODELS = "platforms/asap7/verilog/stdcell"
KIT_FILES = ["asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
             "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
             "asap7sc7p5t_SEQ_RVT_TT_220101.v"]
PORT_CHAIN = re.compile(r"^chain (\d+)\s+flops\s+(\d+)\s+length_um\s+\S+\s+clock_changes\s+\d+\s+first \S+\s+last \S+$")
TOP_CHAIN = re.compile(r"^chain (\d+)\s+spine flops\s+(\d+)\s+lockup latches\s+(\d+)$")
RESULT = re.compile(r"^CHAIN (\d) (pass|fail) length (\d+) polarity (\d) (.*)$")


def fail(message):
    print(f"{CHECK}: FAIL {message}")
    sys.exit(1)


def parse():
    parser = argparse.ArgumentParser(description="scan shift simulation of both levels in Icarus")
    parser.add_argument("--level", choices=["port", "top"], required=True)
    parser.add_argument("--port-netlist", required=True)
    parser.add_argument("--top-netlist", help="top netlist, for --level top")
    parser.add_argument("--port-chains", required=True, help="the partition flow's scan_chains report")
    parser.add_argument("--top-chains", help="the top flow's scan_chains report, for --level top")
    parser.add_argument("--models", nargs="+", default=["tb/models/fakeram_256x64.sv",
                                                        "tb/models/fakeregfile_64x64.sv"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    return parser.parse_args()


# ------------------------------------------------------------------------------
# Chain lengths from the flow's reports
# ------------------------------------------------------------------------------

def read_report(path, pattern):
    if not path or not os.path.isfile(path):
        fail(f"missing scan chain report {path}")
    chains = {}
    for line in open(path):
        line = line.strip()
        if not line:
            continue
        match = pattern.match(line)
        if match is None:
            fail(f"unparsed line in {path}: '{line}'")
        chains[int(match.group(1))] = int(match.group(2))
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


def lengths(args):
    port = read_report(args.port_chains, PORT_CHAIN)
    if args.level == "port":
        return port
    spine = read_report(args.top_chains, TOP_CHAIN)
    # Each top chain runs through the spine and then chain i of all four
    # partitions. Lockup latches add half a cycle, never a shift.
    return {index: spine[index] + 4 * port[index] for index in range(CHAINS)}


# ------------------------------------------------------------------------------
# Run-time cell models
# ------------------------------------------------------------------------------

def cell_models(out, netlists):
    """The kit's RVT models renamed for the LVT and SLVT cells in use, with a
    20 ps clock-to-output on every register and latch."""
    root = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / KIT_MODELS
    primitives, modules = {}, []
    for name in KIT_FILES:
        path = root / name
        if not path.is_file():
            fail(f"missing kit cell models {path}")
        text = path.read_text()
        for primitive in re.findall(r"^primitive .*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(primitive.split()[1], primitive)
        modules += re.findall(r"^module .*?^endmodule", text, re.S | re.M)
    # Without a delay, a register behind a deeper branch of the clock tree
    # would take its neighbour's new value on the same edge in a zero-delay
    # simulation.
    delayed = []
    for module in modules:
        if "altos_dff" in module or "altos_latch" in module:
            module = re.sub(r"^(\s*)buf \((Q|QN), ", r"\1buf #(0.02) (\2, ", module, flags=re.M)
        delayed.append(module)
    used = set()
    for netlist in netlists:
        used |= set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", open(netlist).read(), re.M))
    defined = set()
    lines = ["`timescale 1ns/10ps"] + list(primitives.values())
    for module in delayed:
        name = re.match(r"module (\w+)_ASAP7_75t_R", module).group(1)
        for flavour in ("L", "SL"):
            if f"{name}_ASAP7_75t_{flavour}" in used:
                lines.append(module.replace(f"{name}_ASAP7_75t_R", f"{name}_ASAP7_75t_{flavour}", 1))
                defined.add(f"{name}_ASAP7_75t_{flavour}")
    for master in sorted(used - defined):
        if not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            fail(f"no kit model for {master}")
        lines.append(f"module {master} ();\nendmodule")
    path = out / "cells.v"
    path.write_text("\n".join(lines) + "\n")
    return path


# ------------------------------------------------------------------------------
# Bench
# ------------------------------------------------------------------------------

def module_ports(netlist, module):
    text = open(netlist).read()
    start = re.search(rf"^module {module}\s*\(", text, re.M)
    if start is None:
        fail(f"no module {module} in {netlist}")
    body = text[start.start():text.index("endmodule", start.start())]
    found = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            found.append((direction, width or "", name.strip()))
    if not found:
        fail(f"no ports read for {module} from {netlist}")
    return found


def bench(module, ports, chain_lengths, patterns):
    longest = max(chain_lengths.values())
    cycles = longest + PATTERN_BITS + 8
    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;"]
    for direction, width, name in ports:
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} {width} {name};")
    connections = ", ".join(f".{name}({name})" for _, _, name in ports)
    lines.append(f"  {module} dut ({connections});")
    lines.append(f"  logic [{cycles - 1}:0] seen [0:{CHAINS - 1}];")
    lines.append(f"  logic [{PATTERN_BITS - 1}:0] pattern [0:{CHAINS - 1}];")
    lines.append("  integer cycle;")
    lines.append("  integer chain;")
    lines.append("  initial begin")
    for index in range(CHAINS):
        lines.append(f"    pattern[{index}] = {PATTERN_BITS}'h{patterns[index]:0{PATTERN_BITS // 4}x};")
    for direction, width, name in ports:
        if direction == "input" and name not in ("clk", "hclk"):
            value = "'1" if name in ("scan_en", "test_mode") else "'0"
            lines.append(f"    {name} = {value};")
    clocks = [name for _, _, name in ports if name in ("clk", "hclk")]
    for name in clocks:
        lines.append(f"    {name} = 1'b0;")
    # Each cycle: scan_in changes at 0 ns, scan_out is sampled at 4 ns, and
    # the shift edge comes at 5 ns of a 10 ns period.
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append(f"      for (chain = 0; chain < {CHAINS}; chain = chain + 1)")
    lines.append(f"        scan_in[chain] = cycle < {PATTERN_BITS} ? pattern[chain][cycle] : 1'b0;")
    lines.append("      #4;")
    lines.append(f"      for (chain = 0; chain < {CHAINS}; chain = chain + 1)")
    lines.append("        seen[chain][cycle] = scan_out[chain];")
    lines.append("      #1;")
    for name in clocks:
        lines.append(f"      {name} = 1'b1;")
    lines.append("      #5;")
    for name in clocks:
        lines.append(f"      {name} = 1'b0;")
    lines.append("    end")
    for index in range(CHAINS):
        length = chain_lengths[index]
        lines.append(f"    report({index}, {length});")
    lines.append("    $display(\"SCAN_DONE\");")
    lines.append("    $finish;")
    lines.append("  end")
    # A bit applied before shift edge k leaves after edge k + length - 1 and is
    # sampled in cycle k + length, inverted once for every QN-only scan flop.
    lines.append("  task report(input integer index, input integer length);")
    lines.append("    integer k;")
    lines.append("    integer errors;")
    lines.append("    integer unknown;")
    lines.append("    logic polarity;")
    lines.append("    logic expected;")
    lines.append("    logic observed;")
    lines.append("    begin")
    lines.append("      errors = 0;")
    lines.append("      unknown = 0;")
    lines.append("      polarity = length % 2;")
    lines.append(f"      for (k = 0; k < {PATTERN_BITS + 8}; k = k + 1) begin")
    lines.append(f"        expected = (k < {PATTERN_BITS} ? pattern[index][k] : 1'b0) ^ polarity;")
    lines.append("        observed = seen[index][k + length];")
    lines.append("        if (observed === 1'bx || observed === 1'bz) unknown = unknown + 1;")
    lines.append("        else if (observed !== expected) errors = errors + 1;")
    lines.append("      end")
    lines.append("      observed = seen[index][length - 1];")
    lines.append("      if (observed !== 1'bx && observed !== 1'bz && length > 1)")
    lines.append("        $display(\"CHAIN %0d fail length %0d polarity %0d a known bit in cycle %0d, "
                 "before the pattern can arrive\", index, length, polarity, length - 1);")
    lines.append("      else if (errors == 0 && unknown == 0)")
    lines.append("        $display(\"CHAIN %0d pass length %0d polarity %0d pattern out after exactly "
                 "%0d shifts\", index, length, polarity, length);")
    lines.append("      else")
    lines.append("        $display(\"CHAIN %0d fail length %0d polarity %0d %0d wrong and %0d unknown "
                 f"of {PATTERN_BITS + 8} bits after %0d shifts\", index, length, polarity, errors, unknown, length);")
    lines.append("    end")
    lines.append("  endtask")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    args = parse()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    netlists = [args.port_netlist] + ([args.top_netlist] if args.level == "top" else [])
    for path in netlists + args.models:
        if not path or not os.path.isfile(path):
            fail(f"missing input {path}")
    chain_lengths = lengths(args)
    module = "pte_port" if args.level == "port" else "pte_top"
    ports = module_ports(netlists[-1], module)
    for name in ("scan_in", "scan_out", "scan_en", "test_mode", "clk"):
        if name not in [port[2] for port in ports]:
            fail(f"{module} has no port {name}")

    generator = random.Random(7)
    patterns = [generator.getrandbits(PATTERN_BITS) | 1 for _ in range(CHAINS)]
    models = cell_models(out, netlists)
    source = out / "scan_shift_tb.sv"
    source.write_text(bench(module, ports, chain_lengths, patterns))

    binary = out / "scan_shift.vvp"
    steps = [("compile", ["iverilog", "-g2012", "-o", str(binary), "-s", "scan_shift_tb",
                          str(models), *args.models, *netlists, str(source)]),
             ("simulate", ["vvp", "-n", str(binary)])]
    for name, command in steps:
        log = out / f"{name}.log"
        try:
            with open(log, "w") as handle:
                status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                        timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"{name} timed out after {args.timeout} s, see {log}")
        if status != 0:
            fail(f"{name} exited with {status}, see {log}")

    text = (out / "simulate.log").read_text()
    if "SCAN_DONE" not in text:
        fail(f"the simulation stopped early, see {out / 'simulate.log'}")
    results = {}
    for line in text.splitlines():
        if line.startswith("CHAIN "):
            match = RESULT.match(line)
            if match is None:
                fail(f"unparsed line '{line}'")
            results[int(match.group(1))] = (match.group(2), line)
    if sorted(results) != list(range(CHAINS)):
        fail(f"results for chains {sorted(results)} only")
    for index in range(CHAINS):
        print(results[index][1])
    failed = [index for index in range(CHAINS) if results[index][0] != "pass"]
    if failed:
        fail(f"{args.level}: chains {failed} do not shift the pattern through")
    print(f"{CHECK}: PASS {args.level}: {CHAINS} chains, lengths from the flow's reports")


if __name__ == "__main__":
    main()
