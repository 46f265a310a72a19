# ==============================================================================
# bumps.py                       M9 bump feed points for the IR sources
# ==============================================================================

# Run as: openroad -python bumps.py IN.odb PITCH_X_UM PITCH_Y_UM SIZE_UM
#
# Bumps sit on a square grid over the die, VDD and VSS in a checkerboard.
# Each bump feeds its net's M9 straps under its pad, at points 4 um apart
# along each strap, since M9 is thin and one point a bump reads a drop that
# the pad does not have. The lines printed are the [power] sources of the
# sign-off configuration.

import sys

from openroad import Design, Tech

source, pitch_x_um, pitch_y_um, size_um = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), float(sys.argv[4])
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width, height = die.dx() / dbu, die.dy() / dbu

# M9 straps of each supply net, as x spans
straps = {"VDD": [], "VSS": []}
for name in straps:
    for swire in block.findNet(name).getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == "M9":
                straps[name].append((box.xMin() / dbu, box.xMax() / dbu, box.yMin() / dbu, box.yMax() / dbu))
    if not straps[name]:
        sys.exit(f"bumps: {name} has no M9 strap")

# Bump sites, centred on the die
# The columns are snapped to the M9 strap pairs, so that every bump lands
# on a VDD and a VSS strap. With a column pitch of a whole number of strap
# pitches, the die's outer columns then reach the grid too.
columns = int(width // pitch_x_um)
rows = int(height // pitch_y_um)
x_start = (width - (columns - 1) * pitch_x_um) / 2
y_start = (height - (rows - 1) * pitch_y_um) / 2
pairs = sorted((vdd[0] + vdd[1]) / 4 + (vss[0] + vss[1]) / 4
               for vdd in straps["VDD"] for vss in straps["VSS"]
               if abs((vdd[0] + vdd[1]) / 2 - (vss[0] + vss[1]) / 2) < size_um / 2)
if not pairs:
    sys.exit("bumps: no VDD and VSS strap pair on M9")
x_start = min(pairs, key=lambda centre: abs(centre - x_start))
while x_start - pitch_x_um > 0:
    x_start -= pitch_x_um
columns = int((width - x_start) // pitch_x_um) + 1
half = size_um / 2
points = {"VDD": [], "VSS": []}
for column in range(columns):
    for row in range(rows):
        net = "VDD" if (column + row) % 2 == 0 else "VSS"
        bx, by = x_start + column * pitch_x_um, y_start + row * pitch_y_um
        for x0, x1, y0, y1 in straps[net]:
            centre = (x0 + x1) / 2
            if abs(centre - bx) > half:
                continue
            y = by - half + 2.0
            while y <= by + half - 2.0 + 1e-6:
                if y0 <= y <= y1:
                    points[net].append((round(centre, 3), round(y, 3)))
                y += 4.0

for net, found in points.items():
    if not found:
        sys.exit(f"bumps: no {net} bump lands on an M9 strap")
    entries = ", ".join(f'["M9", {x}, {y}]' for x, y in found)
    print(f"sources.{net} = [{entries}]")
print(f"# {columns} x {rows} bumps at {pitch_x_um} x {pitch_y_um} um, "
      f"{len(points['VDD'])} VDD and {len(points['VSS'])} VSS points", file=sys.stderr)
