# ==============================================================================
# clock_guides.py               First route's guides for detoured clock nets
# ==============================================================================

import argparse
import os

import odb
from openroad import Design, Tech


def pins(net):
    return sorted((iterm.getInst().getName(), iterm.getMTerm().getName(),
                   *iterm.getInst().getLocation()) for iterm in net.getITerms())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("database")
    parser.add_argument("detours")
    args = parser.parse_args()

    # The design keeps no reference to its technology, so both stay named.
    tech = Tech()
    design = Design(tech)
    design.readDb(args.database)
    block = design.getBlock()
    layers = block.getDataBase().getTech()

    reference = odb.dbDatabase.create()
    odb.read_db(reference, args.reference)
    reference_block = reference.getChip().getBlock()

    with open(args.detours) as handle:
        handle.readline()
        names = [line.split(" ")[0] for line in handle if line.strip()]

    # Guides of the first route
    for name in names:
        net = block.findNet(name)
        first = reference_block.findNet(name)
        if net is None or first is None:
            raise SystemExit(f"clock_guides: no net {name} in both databases")
        if pins(net) != pins(first):
            raise SystemExit(f"clock_guides: pins of {name} moved since the first route")
        if net.getWire() is not None:
            raise SystemExit(f"clock_guides: {name} still has its wires")
        for guide in list(net.getGuides()):
            odb.dbGuide.destroy(guide)
        count = 0
        for guide in first.getGuides():
            via = guide.getViaLayer()
            copy = odb.dbGuide.create(net, layers.findLayer(guide.getLayer().getName()),
                                      layers.findLayer(via.getName()) if via else None,
                                      guide.getBox(), guide.isCongested())
            copy.setIsConnectedToTerm(guide.isConnectedToTerm())
            count += 1
        print(f"clock_guides: {name} takes {count} guides of the first route")

    partial = args.database + ".guides.odb"
    design.writeDb(partial)
    os.replace(partial, args.database)


if __name__ == "__main__":
    main()
