# Run as: openroad -python -exit scripts/bumps.py DATABASE [OUTPUT]
import math
import sys

import odb
from openroad import Design, Tech

# The chip's bump arrays: per rail a bump every pitch in x and y, VDD bumps
# centred at half a pitch from the die origin and VSS bumps offset from them.
SETTINGS = "flow/settings.tcl"
LAYER = "M9"
POINT_STEP = 4.0


def strap_boxes(block, net_name):
    net = block.findNet(net_name)
    if net is None:
        sys.exit(f"no net {net_name}")
    boxes = []
    for wire in net.getSWires():
        for box in wire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == LAYER:
                boxes.append(box)
    if not boxes:
        sys.exit(f"net {net_name} has no {LAYER} straps")
    return boxes


def bump_centres(die_width, die_height, pitch, offset):
    centres = []
    for column in range(-1, int(die_width / pitch) + 2):
        for row in range(-1, int(die_height / pitch) + 2):
            centres.append((offset + column * pitch, offset + row * pitch))
    return centres


def sources(block, net_name, centres, size):
    dbu = block.getDbUnitsPerMicron()
    half = size / 2
    points = []
    for box in strap_boxes(block, net_name):
        x0, y0, x1, y1 = (value / dbu for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        vertical = (y1 - y0) > (x1 - x0)
        for cx, cy in centres:
            left, right = max(x0, cx - half), min(x1, cx + half)
            bottom, top = max(y0, cy - half), min(y1, cy + half)
            if left >= right or bottom >= top:
                continue
            if vertical:
                x = (x0 + x1) / 2
                count = max(1, math.floor((top - bottom) / POINT_STEP))
                points += [(x, bottom + (index + 0.5) * (top - bottom) / count) for index in range(count)]
            else:
                y = (y0 + y1) / 2
                count = max(1, math.floor((right - left) / POINT_STEP))
                points += [(left + (index + 0.5) * (right - left) / count, y) for index in range(count)]
    return sorted(set((round(x, 3), round(y, 3)) for x, y in points))


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: bumps.py DATABASE [OUTPUT]")
    tech = Tech()
    settings = Design(tech)
    settings.evalTclString(f"source {SETTINGS}")
    pitch = float(settings.evalTclString("set bump_pitch"))
    size = float(settings.evalTclString("set bump_size"))
    vss_offset = float(settings.evalTclString("set vss_bump_offset"))

    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    die_width, die_height = die.dx() / dbu, die.dy() / dbu

    lines = []
    for net_name, offset in (("VDD", pitch / 2), ("VSS", pitch / 2 + vss_offset)):
        centres = bump_centres(die_width, die_height, pitch, offset)
        points = sources(block, net_name, centres, size)
        if not points:
            sys.exit(f"no {net_name} bump lands on a {LAYER} strap")
        entries = ", ".join(f'["{LAYER}", {x}, {y}]' for x, y in points)
        lines.append(f"sources.{net_name} = [{entries}]")
        print(f"{net_name}: {len(points)} source points under the bumps", file=sys.stderr)

    text = "\n".join(lines) + "\n"
    if len(sys.argv) > 2:
        with open(sys.argv[2], "w") as handle:
            handle.write(text)
    else:
        print(text, end="")


if __name__ == "__main__":
    main()
