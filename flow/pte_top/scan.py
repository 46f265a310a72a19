# ==============================================================================
# scan.py                        Spine scan flops, chains and lockup latches
# ==============================================================================

# Run as: openroad -python scan.py swap   IN.odb OUT.odb NETLIST.v REPORT
#         openroad -python scan.py stitch IN.odb OUT.odb REPORT

import re
import sys

import odb
from openroad import Design, Tech

CHAINS = 8
PARTITIONS = ["u_port0", "u_port1", "u_port2", "u_port3"]
SYNCHRONIZERS = ("pte_sync", "pte_reset_sync")
SCAN_TWIN = {
    "DFFHQNx1_ASAP7_75t_L": "SDFHx1_ASAP7_75t_L",
    "DFFHQNx2_ASAP7_75t_L": "SDFHx2_ASAP7_75t_L",
    "DFFHQNx3_ASAP7_75t_L": "SDFHx3_ASAP7_75t_L",
}
LOCKUP = "DLLx1_ASAP7_75t_L"

step, source, target = sys.argv[1:4]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
db = design.getDb()
power = block.findNet("VDD")
ground = block.findNet("VSS")
if power is None or ground is None:
    sys.exit("scan: no VDD or VSS net; the grid comes first")


def plain(name):
    return name.replace("\\", "")


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def clock_net(inst):
    """The root clock net of a flop, through the clock gates."""
    net = inst.findITerm("CLK").getNet()
    for _ in range(8):
        gates = [t.getInst() for t in net.getITerms()
                 if t.isOutputSignal() and t.getInst().getMaster().getName().startswith("ICG")]
        if not gates:
            return net
        net = gates[0].findITerm("CLK").getNet()
    sys.exit(f"scan: no root clock for {inst.getName()}")


def create_cell(master_name, name, x, y):
    inst = odb.dbInst_create(block, db.findMaster(master_name), name)
    inst.findITerm("VDD").connect(power)
    inst.findITerm("VSS").connect(ground)
    inst.setLocation(int(x), int(y))
    inst.setPlacementStatus("PLACED")
    return inst


# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

def synchronizer_paths(netlist):
    """Instance paths of the synchronizers, from the synthesized hierarchy."""
    text = open(netlist).read()
    modules = {}
    for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)^endmodule", text, re.S | re.M):
        children = re.findall(r"^\s*(\\?\S+)\s+(\\?\S+)\s*\(\s*$", match.group(2), re.M)
        modules[match.group(1).lstrip("\\")] = [(m.lstrip("\\"), i.lstrip("\\")) for m, i in children]
    if "pte_top" not in modules:
        sys.exit(f"scan: module pte_top is not in {netlist}")
    found = []

    def walk(module, path):
        for child, instance in modules.get(module, []):
            if child not in modules:
                continue
            here = f"{path}{instance}/"
            if any(child == s or child.startswith(s + "$") for s in SYNCHRONIZERS):
                found.append(here)
            walk(child, here)

    walk("pte_top", "")
    return found


def swap(netlist, report):
    sync_paths = synchronizer_paths(netlist)
    if not sync_paths:
        sys.exit("scan: no synchronizer found in the netlist")
    enable = block.findBTerm("scan_en").getNet()
    swapped, kept = 0, []
    for inst in list(block.getInsts()):
        master = inst.getMaster()
        if master.isBlock() or not master.isSequential() or master.getName().startswith("ICG"):
            continue
        name = plain(inst.getName())
        if any(name.startswith(path) for path in sync_paths):
            kept.append(f"kept {master.getName():24s} {name}")
            continue
        twin = SCAN_TWIN.get(master.getName())
        if twin is None:
            sys.exit(f"scan: {name} is a {master.getName()}, which has no scan twin")
        connections = {t.getMTerm().getName(): t.getNet() for t in inst.getITerms()}
        raw_name = inst.getName()
        group = inst.getGroup()
        odb.dbInst_destroy(inst)
        replacement = odb.dbInst_create(block, db.findMaster(twin), raw_name)
        if group is not None:
            group.addInst(replacement)
        for pin, net in connections.items():
            if net is not None and pin not in ("VDD", "VSS"):
                replacement.findITerm(pin).connect(net)
        replacement.findITerm("SE").connect(enable)
        replacement.findITerm("VDD").connect(power)
        replacement.findITerm("VSS").connect(ground)
        swapped += 1
    with open(report, "w") as handle:
        handle.write(f"swapped to scan flops      {swapped:6d}\n")
        handle.write(f"synchronizer instances    {len(sync_paths):6d}\n")
        handle.write("\n".join(sorted(kept)) + "\n")
    print(open(report).read(), end="")


# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

# Chain i runs from scan_in[i] through a band of the spine's fabric-clock
# flops, then its core-clock flops, into u_port0 and on through u_port1 to
# u_port3 as the RTL links them, to scan_out[i]. A lockup latch follows each
# change of clock and each partition's scan output but the last, so that a
# skew between the levels' trees cannot cost a shift bit.

def output_net(inst, pin):
    term = inst.findITerm(pin)
    if term.getNet() is None:
        term.connect(odb.dbNet_create(block, f"scan_net_{inst.getId()}_{pin}"))
    return term.getNet()


def lockup(name, data_net, clock, near):
    box = near.getBBox()
    latch = create_cell(LOCKUP, name, (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
    latch.findITerm("D").connect(data_net)
    latch.findITerm("CLK").connect(clock)
    return output_net(latch, "Q")


def stitch(report):
    flops = [i for i in block.getInsts() if i.getMaster().getName().startswith("SDFH")]
    for inst in flops:
        if not inst.isPlaced():
            sys.exit(f"scan: {inst.getName()} is not placed; stitch after global placement")
        if inst.findITerm("SI").getNet() is not None:
            sys.exit(f"scan: {inst.getName()} is already stitched")
    domains = {}
    for inst in flops:
        domains.setdefault(clock_net(inst).getName(), []).append(inst)
    clock_order = sorted(domains, key=lambda name: (name != "hclk", name))
    if set(clock_order) - {"clk", "hclk"}:
        sys.exit(f"scan: flops on unexpected clock nets {clock_order}")
    core_clock = block.findNet("clk")
    ports = [block.findInst(name) for name in PARTITIONS]
    if None in ports:
        sys.exit("scan: a partition instance is missing")

    bands = {}
    for name, members in domains.items():
        members.sort(key=lambda i: (centre(i)[1], centre(i)[0], i.getName()))
        bands[name] = [members[k * len(members) // CHAINS:(k + 1) * len(members) // CHAINS]
                       for k in range(CHAINS)]

    lines = []
    for index in range(CHAINS):
        scan_in = block.findBTerm(f"scan_in[{index}]")
        link = ports[0].findITerm(f"scan_in[{index}]")
        if scan_in is None or link is None:
            sys.exit(f"scan: no scan_in[{index}] port or partition pin")
        net = scan_in.getNet()
        # Start behind the port buffer, where there is one.
        buffers = [t.getInst() for t in net.getITerms()
                   if t.isInputSignal() and t.getInst().getMaster().getName().startswith("BUF")]
        if buffers:
            net = buffers[0].findITerm("Y").getNet()
        count, latches = 0, 0
        for name in clock_order:
            band = sorted(bands[name][index], key=lambda i: centre(i)[0])
            for inst in band:
                inst.findITerm("SI").connect(net)
                net = output_net(inst, "QN")
                count += 1
            if band:
                # The last band's latch stands beside the partition pin that it
                # feeds, so that it takes the spine's clock and not that of a
                # station leaf at the far end of the south strip.
                near = link if name == clock_order[-1] else band[-1].findITerm("QN")
                net = lockup(f"scan_lockup_{name}_{index}", net, clock_net(band[-1]), near)
                latches += 1

        # The partition pins take the spine segment in place of the port.
        link.disconnect()
        link.connect(net)
        # The last partition drives scan_out straight, since the tester samples
        # it at the shift clock.
        for port in ports[:-1]:
            out = port.findITerm(f"scan_out[{index}]")
            onward = out.getNet()
            if onward is None:
                sys.exit(f"scan: {port.getName()}/scan_out[{index}] drives nothing")
            loads = [t for t in onward.getITerms() if t.isInputSignal()] + list(onward.getBTerms())
            out.disconnect()
            # The latch stands beside the next partition's scan input. The
            # wire between the columns then lies ahead of the latch, which is
            # open for the low half of the cycle, and not on its half-cycle
            # path to that partition's first scan flop.
            near = loads[0] if loads else out
            latched = lockup(f"scan_lockup_{port.getName()}_{index}",
                             output_net(port, f"scan_out[{index}]"), core_clock, near)
            for load in loads:
                load.disconnect()
                load.connect(latched)
            if not onward.getITerms() and not onward.getBTerms():
                odb.dbNet_destroy(onward)
            latches += 1
        lines.append(f"chain {index}  spine flops {count:5d}  lockup latches {latches}")

    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if step == "swap":
    swap(sys.argv[4], sys.argv[5])
elif step == "stitch":
    stitch(sys.argv[4])
else:
    sys.exit(f"scan: unknown step {step}")
design.writeDb(target)
