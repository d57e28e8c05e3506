import argparse
import bisect
import collections
import re
import sys

import odb

VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")
WIRE_PATHS = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE)
WIRE_POINTS = (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT)
WIRE_VIAS = (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA)


def fail(message):
    print(f"pin_ends FAILED: {message}")
    sys.exit(1)


def pin_key(master_name, mterm_name, index):
    # The three Vt flavours of a cell have the same pin shapes, so they share access points.
    return VT_SUFFIX.sub("", master_name), mterm_name, index


def gcells(value, lines):
    index = bisect.bisect_right(lines, value) - 1
    found = {index}
    if index > 0 and lines[index] == value:
        found.add(index - 1)
    return found


def wire_nodes(wire):
    nodes = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return nodes
        if opcode in WIRE_PATHS:
            layer = decoder.getLayer().getName()
        elif opcode in WIRE_POINTS:
            point = tuple(decoder.getPoint()[:2])
            nodes.append((point, layer))
        elif opcode in WIRE_VIAS:
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            nodes.append((point, via.getBottomLayer().getName()))
            nodes.append((point, via.getTopLayer().getName()))
            layer = decoder.getLayer().getName()


def placed(transform, x, y):
    point = odb.Point(x, y)
    transform.apply(point)
    return point.x(), point.y()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, args.database)
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        fail(f"{args.database} holds no design")

    # ROUTER GRID
    # Every detailed-routing worker covers whole gcells, so a wire that ends
    # on a pin in a gcell without any of the pin's access points can leave a
    # worker with that pin and none of its access points (DRT-1231).
    grid = block.getGCellGrid()
    lines_x = sorted(grid.getGridX()) if grid else []
    lines_y = sorted(grid.getGridY()) if grid else []
    if len(lines_x) < 2 or len(lines_y) < 2:
        fail(f"{args.database} has no gcell grid")

    # ACCESS POINTS
    # The router of the start database stored the access points of every
    # pin class it met. Those of all classes of a pin are taken together.
    access = collections.defaultdict(list)
    for point in block.getAccessPoints():
        mpin = point.getMPin()
        if mpin is None:
            continue
        mterm = mpin.getMTerm()
        index = list(mterm.getMPins()).index(mpin)
        access[pin_key(mpin.getMaster().getName(), mterm.getName(), index)].append(tuple(point.getPoint()))
    if not access:
        fail(f"{args.database} holds no access points")

    # KEPT WIRES AT PINS
    counts = collections.Counter()
    flagged = {}
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.isSpecial():
            continue
        counts["wired nets"] += 1
        nodes = wire_nodes(wire)
        for iterm in net.getITerms():
            inst = iterm.getInst()
            box = inst.getBBox()
            near = [(point, layer) for point, layer in nodes
                    if box.xMin() <= point[0] <= box.xMax() and box.yMin() <= point[1] <= box.yMax()]
            if not near:
                continue
            transform = inst.getTransform()
            for index, mpin in enumerate(iterm.getMTerm().getMPins()):
                shapes = []
                for shape in mpin.getGeometry():
                    if shape.getTechLayer() is None:
                        continue
                    low = placed(transform, shape.xMin(), shape.yMin())
                    high = placed(transform, shape.xMax(), shape.yMax())
                    shapes.append((shape.getTechLayer().getName(), min(low[0], high[0]), min(low[1], high[1]),
                                   max(low[0], high[0]), max(low[1], high[1])))
                ends = [point for point, layer in near
                        if any(layer == name and x0 <= point[0] <= x1 and y0 <= point[1] <= y1
                               for name, x0, y0, x1, y1 in shapes)]
                if not ends:
                    continue
                counts["wire ends on pins"] += 1
                pin = f"{inst.getName()}/{iterm.getMTerm().getName()}"
                points = access.get(pin_key(inst.getMaster().getName(), iterm.getMTerm().getName(), index))
                if not points:
                    counts["pins without stored access points"] += 1
                    flagged.setdefault(net.getName(), []).append(pin)
                    continue
                cells = set()
                for x, y in points:
                    x, y = placed(transform, x, y)
                    cells.update((i, j) for i in gcells(x, lines_x) for j in gcells(y, lines_y))
                for x, y in ends:
                    if any((i, j) not in cells for i in gcells(x, lines_x) for j in gcells(y, lines_y)):
                        counts["wire ends in a gcell without access point"] += 1
                        flagged.setdefault(net.getName(), []).append(pin)
                        break
    if not counts["wire ends on pins"]:
        fail(f"no wire of {args.database} ends on a pin")

    with open(args.out, "w") as out:
        out.write(f"# nets whose wires end on a pin in a gcell without access point, from {args.database} by "
                  "eco/pin_ends.py\n")
        for name, pins in flagged.items():
            out.write(" ".join([name] + pins) + "\n")
    for key in ("wired nets", "wire ends on pins", "pins without stored access points",
                "wire ends in a gcell without access point"):
        print(f"{key}: {counts[key]}")
    print(f"nets listed: {len(flagged)}")


if __name__ == "__main__":
    main()
