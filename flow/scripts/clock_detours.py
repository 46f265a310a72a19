# ==============================================================================
# clock_detours.py              Clock nets routed far beyond their span
# ==============================================================================

import argparse

from openroad import Design, Tech


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("report")
    parser.add_argument("--ratio", type=float, required=True)
    parser.add_argument("--slack-um", type=float, default=5.0)
    args = parser.parse_args()

    # The design keeps no reference to its technology, so both stay named.
    tech = Tech()
    design = Design(tech)
    design.readDb(args.database)
    block = design.getBlock()

    # Span of pin centres
    rows = []
    clock_nets = 0
    for net in block.getNets():
        if net.getSigType() != "CLOCK" or net.getWire() is None:
            continue
        xs, ys = [], []
        for iterm in net.getITerms():
            found, x, y = iterm.getAvgXY()
            if found:
                xs.append(x)
                ys.append(y)
        if len(xs) < 2:
            continue
        clock_nets += 1
        span = (max(xs) - min(xs) + max(ys) - min(ys)) / 1000.0
        length = net.getWire().getLength() / 1000.0
        if length > args.ratio * (span + args.slack_um):
            rows.append((length / (span + args.slack_um), length, span, net.getName()))

    # Report
    rows.sort(reverse=True)
    with open(args.report, "w") as report:
        report.write(f"clock nets {clock_nets} ratio {args.ratio} over {len(rows)}\n")
        for ratio, length, span, name in rows:
            report.write(f"{name} {length:.1f} {span:.1f} {ratio:.2f}\n")
    print(f"clock_detours: {len(rows)} of {clock_nets} clock nets over {args.ratio}")


if __name__ == "__main__":
    main()
