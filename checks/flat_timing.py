#!/usr/bin/env python3
# ==============================================================================
# flat_timing.py                Flat setup and hold by bus, both levels
# ==============================================================================

import argparse
import os
import pathlib
import re
import subprocess
import sys

CHECK = "flat_timing"
SCRIPT = pathlib.Path(__file__).with_name("flat_timing.tcl")
STITCHER = pathlib.Path(__file__).with_name("spef_stitch.py")
INSTANCES = ["u_port0", "u_port1", "u_port2", "u_port3"]
BUSES = ["far_write", "near_write", "pool_room", "debit_return", "credits",
         "register_bus", "mac_rx", "mac_tx", "scan_enable", "all"]

# The functional mode holds scan_en at 0, so the scan enable is timed in
# the shift mode alone
TIMED_IN = {"scan_enable": "shift"}
RESULT = re.compile(r"^FLAT (\S+) (\S+) (\S+) (setup|hold) (\S+) (\d+) (\S+)$")
SPEF_WARNING = re.compile(r"^Warning \d+: \S+\.spef line \d+, (.*)$")


def fail(message):
    print(f"{CHECK}: FAIL {message}")
    sys.exit(1)


def parse():
    parser = argparse.ArgumentParser(description="flat timing of pte_top with its four partitions")
    parser.add_argument("--port-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--port-spef", required=True, help="CORNER stands for the corner's name")
    parser.add_argument("--top-spef", required=True, help="CORNER stands for the corner's name")
    parser.add_argument("--sdc", required=True, help="MODE stands for the mode's name")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--ideal-clocks", action="store_true",
                        help="a layout without a clock tree (placed databases)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    return parser.parse_args()


# ------------------------------------------------------------------------------
# Stitched parasitics
# ------------------------------------------------------------------------------

# The partition's SPEF and the top's are joined into one file at every
# instance pin, because sta does not join the two pieces of a net that is
# read from two files and times it without the top's wire.
def stitch(args, corner, out):
    inputs = {
        "partition SPEF":    args.port_spef.replace("CORNER", corner),
        "top SPEF":          args.top_spef.replace("CORNER", corner),
        "partition netlist": args.port_netlist,
    }
    for name, path in inputs.items():
        if not os.path.isfile(path):
            fail(f"{corner}: missing {name} {path}")
    spef = out / f"flat_{corner}.spef"
    log = out / f"stitch_{corner}.log"
    command = [sys.executable, str(STITCHER), "--top-spef", inputs["top SPEF"],
               "--port-spef", inputs["partition SPEF"], "--port-netlist", args.port_netlist,
               "--instances", *INSTANCES, "--out", str(spef)]
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"{corner}: stitching timed out after {args.timeout} s, see {log}")
    text = log.read_text()
    if status != 0:
        reason = [line for line in text.splitlines() if "FAIL" in line]
        fail(f"{corner}: parasitics not stitched: {reason[0] if reason else f'exit {status}'}, see {log}")
    print(text, end="")
    return spef


# ------------------------------------------------------------------------------
# One session
# ------------------------------------------------------------------------------

def session(args, mode, corner, spef, out):
    inputs = {
        "FLAT_PORT_NETLIST": args.port_netlist,
        "FLAT_TOP_NETLIST":  args.top_netlist,
        "FLAT_SPEF":         str(spef),
        "FLAT_SDC":          args.sdc.replace("MODE", mode),
    }
    for name, path in inputs.items():
        if not os.path.isfile(path):
            fail(f"{mode} {corner}: missing input {path}")
    environment = dict(os.environ, **inputs,
                       FLAT_MODE=mode, FLAT_CORNER=corner,
                       FLAT_ANNOTATION=str(out / f"{mode}_{corner}_annotation.txt"), FLAT_THREADS=str(args.threads),
                       FLAT_CLOCK_TREE_BUILT="0" if args.ideal_clocks else "1")
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    log = out / f"{mode}_{corner}.log"
    command = ["sta", "-no_splash", "-threads", str(args.threads), "-exit", str(SCRIPT)]
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    env=environment, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"{mode} {corner}: sta timed out after {args.timeout} s, see {log}")
    text = log.read_text()
    if status != 0:
        fail(f"{mode} {corner}: sta exited with {status}, see {log}")
    if f"FLAT_DONE {mode} {corner}" not in text:
        fail(f"{mode} {corner}: sta stopped before the end, see {log}")
    errors = [line for line in text.splitlines() if line.startswith("FLAT_ERROR")]
    if errors:
        fail(f"{mode} {corner}: {errors[0][11:]}")
    warnings = [line for line in text.splitlines() if SPEF_WARNING.match(line)]
    if warnings:
        fail(f"{mode} {corner}: {len(warnings)} warnings reading the stitched SPEF, first '{warnings[0]}'")
    annotation = re.search(r"^FLAT_ANNOTATION loaded (\d+) unloaded (\d+) partial (\d+)$", text, re.M)
    if annotation is None:
        fail(f"{mode} {corner}: no parasitic annotation count in {log}")
    unannotated = int(annotation.group(1))
    partial = int(annotation.group(3))

    rows = {}
    for line in text.splitlines():
        if not line.startswith("FLAT "):
            continue
        match = RESULT.match(line)
        if match is None:
            fail(f"{mode} {corner}: unparsed result line '{line}'")
        _, _, bus, check, slack, _, endpoint = match.groups()
        rows[(bus, check)] = (None if slack == "none" else float(slack), endpoint)
    for bus in BUSES:
        for check in ("setup", "hold"):
            if (bus, check) not in rows:
                fail(f"{mode} {corner}: no {check} result for {bus}")
    return rows, unannotated, partial


# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

def main():
    args = parse()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lines = [f"{'mode':6s} {'corner':6s} {'bus':13s} {'setup_ps':>9s} {'hold_ps':>9s}  "
             "endpoint (setup, or the failing one)"]
    failures = []
    spefs = {corner: stitch(args, corner, out) for corner in args.corners}
    for mode in args.modes:
        for corner in args.corners:
            rows, unannotated, partial = session(args, mode, corner, spefs[corner], out)
            if unannotated:
                failures.append(f"{mode} {corner}: {unannotated} loaded drivers without parasitics")
            if partial:
                failures.append(f"{mode} {corner}: {partial} drivers with loads outside their parasitics")
            for bus in BUSES:
                cells = []
                shown = "-"
                for check in ("setup", "hold"):
                    slack, endpoint = rows[(bus, check)]
                    if slack is None:
                        # Each bus must be timed in its own mode and may be
                        # untimed in the other
                        cells.append("none")
                        if mode == TIMED_IN.get(bus, "func"):
                            failures.append(f"{mode} {corner} {bus}: no timed {check} path")
                        continue
                    cells.append(f"{slack:.1f}")
                    if slack < 0:
                        failures.append(f"{mode} {corner} {bus} {check} {slack:.1f} ps at {endpoint}")
                    if shown == "-" or slack < 0:
                        shown = endpoint
                lines.append(f"{mode:6s} {corner:6s} {bus:13s} {cells[0]:>9s} {cells[1]:>9s}  {shown}")
    if args.ideal_clocks:
        lines.append("note: ideal clocks (no clock tree in the databases given)")
    report = "\n".join(lines) + "\n"
    (out / "flat_timing.txt").write_text(report)
    print(report, end="")
    if failures:
        for failure in failures:
            print(f"{CHECK}: FAIL {failure}")
        sys.exit(1)
    print(f"{CHECK}: PASS")


if __name__ == "__main__":
    main()
