# ==============================================================================
# scan_stitch.py                Eight scan chains by placed location
# ==============================================================================

# Run as: openroad -python scan_stitch.py IN.odb OUT.odb REPORT
#
# The flops are cut into eight bands of equal count from south to north, and
# chain i runs from scan_in[i] westward along the lower half of band i and back
# east along its upper half to scan_out[i]. SDFH has only QN, so every chain
# inverts at each stage.
#
# Each half band is walked in windows of WINDOW_UM, and inside a window the
# flops of one clock net follow each other. Sibling gated clocks differ by up
# to about 25 ps at FF after the clock tree, so a chain that alternates
# between the write queue's entries needed a hold buffer at almost every
# stage (2,746 on the write issuer's SI pins in run P31).

import sys

import odb
from openroad import Design, Tech

source, target, report = sys.argv[1:4]
CHAINS = 8

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
if len(flops) < CHAINS:
    sys.exit(f"scan_stitch: {len(flops)} scan flops")
for inst in flops:
    if not inst.isPlaced():
        sys.exit(f"scan_stitch: {inst.getName()} is not placed; stitch after global placement")
    if inst.findITerm("SI").getNet() is not None:
        sys.exit(f"scan_stitch: {inst.getName()} is already stitched")


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------

WINDOW_UM = 10.0


def clock_net(inst):
    net = inst.findITerm("CLK").getNet()
    return net.getName() if net is not None else ""


def sweep(half_band, westward):
    direction = -1 if westward else 1
    windows = {}
    for inst in half_band:
        windows.setdefault(int(centre(inst)[0] / dbu // WINDOW_UM), []).append(inst)
    ordered = []
    for window in sorted(windows, key=lambda key: direction * key):
        groups = {}
        for inst in windows[window]:
            groups.setdefault(clock_net(inst), []).append(inst)

        # The clock that ended the last window goes first.
        last = clock_net(ordered[-1]) if ordered else None
        for clock in sorted(groups, key=lambda name: (name != last, name)):
            ordered += sorted(groups[clock], key=lambda inst: (direction * centre(inst)[0],
                                                               centre(inst)[1], inst.getName()))
    return ordered


flops.sort(key=lambda inst: (centre(inst)[1], centre(inst)[0], inst.getName()))
chains = []
for index in range(CHAINS):
    band = flops[index * len(flops) // CHAINS:(index + 1) * len(flops) // CHAINS]
    half = len(band) // 2
    chains.append(sweep(band[:half], True) + sweep(band[half:], False))

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------


def output_net(inst):
    term = inst.findITerm("QN")
    if term.getNet() is None:
        net = odb.dbNet_create(block, f"scan_net_{inst.getId()}")
        term.connect(net)
    return term.getNet()


lines = []
for index, chain in enumerate(chains):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    scan_out = block.findBTerm(f"scan_out[{index}]")
    if scan_in is None or scan_out is None:
        sys.exit(f"scan_stitch: no scan_in[{index}] or scan_out[{index}] port")

    chain[0].findITerm("SI").connect(scan_in.getNet())
    for previous, inst in zip(chain, chain[1:]):
        inst.findITerm("SI").connect(output_net(previous))

    # The RTL ties scan_out low; the tie is removed once nothing else uses it.
    tied = scan_out.getNet()
    scan_out.disconnect()
    scan_out.connect(output_net(chain[-1]))
    if tied is not None and not any(t.isInputSignal() for t in tied.getITerms()) \
            and not tied.getBTerms():
        drivers = [t.getInst() for t in tied.getITerms()]
        odb.dbNet_destroy(tied)
        for inst in drivers:
            if inst.getMaster().getName().startswith("TIE") and \
                    not any(t.getNet() for t in inst.getITerms() if t.isOutputSignal()):
                odb.dbInst_destroy(inst)

    length = sum(abs(centre(a)[0] - centre(b)[0]) + abs(centre(a)[1] - centre(b)[1])
                 for a, b in zip(chain, chain[1:])) / dbu
    changes = sum(clock_net(a) != clock_net(b) for a, b in zip(chain, chain[1:]))
    lines.append(f"chain {index}  flops {len(chain):6d}  length_um {length:9.1f}  "
                 f"clock_changes {changes:5d}  "
                 f"first {chain[0].getName()}  last {chain[-1].getName()}")

with open(report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))

design.writeDb(target)
