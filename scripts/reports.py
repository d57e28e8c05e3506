import argparse
import collections
import hashlib
import json
import os
import re
import sys

VT_SUFFIXES = {"_ASAP7_75t_L": "LVT", "_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_R": "RVT"}


class ReportError(Exception):
    pass


def need_file(path, what):
    if not path or not os.path.isfile(path):
        raise ReportError(f"{what} {path} does not exist")
    if os.path.getsize(path) == 0:
        raise ReportError(f"{what} {path} is empty")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def thousands(value):
    return f"{value:,}"


# CELL USE
def read_banned(path):
    need_file(path, "banned-cell list")
    banned = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 2:
                raise ReportError(f"{path}:{number}: expected a master and its class, read '{line}'")
            banned[fields[0]] = fields[1]
    if not banned:
        raise ReportError(f"{path} names no banned master")
    return banned


def vt_of(name):
    for suffix, vt in VT_SUFFIXES.items():
        if name.endswith(suffix):
            return vt
    return None


def cell_use(args, lines, details):
    banned = read_banned(args.banned)
    import odb
    from check_layout import cell_class

    need_file(args.database, "database")
    database = odb.dbDatabase.create()
    odb.read_db(database, args.database)
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None or not block.getInsts():
        raise ReportError(f"database {args.database} holds no design")

    kinds = collections.Counter()
    masters = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = cell_class(master)
        kinds[kind] += 1
        if kind == "cell":
            masters[master.getName()] += 1
    cells = kinds["cell"]
    if cells == 0:
        raise ReportError("no standard-cell instances to count")

    by_vt = collections.Counter()
    for name, count in masters.items():
        vt = vt_of(name)
        if vt is None:
            raise ReportError(f"master {name} has no Vt suffix of the kit")
        by_vt[vt] += count

    lines.append(f"database {args.database}")
    lines.append(f"instances {thousands(sum(kinds.values()))}: {thousands(cells)} standard cells, "
                 f"{thousands(kinds['macro'])} macros, {thousands(kinds['tap'])} taps, "
                 f"{thousands(kinds['filler'])} fillers, {thousands(kinds['decap'])} decaps")
    lines.append("")
    lines.append(f"{'Vt':<6} {'instances':>10} {'share':>8}")
    for vt in ("LVT", "SLVT", "RVT"):
        lines.append(f"{vt:<6} {by_vt[vt]:>10,} {100.0 * by_vt[vt] / cells:7.2f}%")
    lines.append(f"SLVT share {100.0 * by_vt['SLVT'] / cells:.2f}% ({thousands(by_vt['SLVT'])} of "
                 f"{thousands(cells)} standard-cell instances)")

    banned_masters = collections.Counter()
    banned_classes = collections.Counter()
    for name, count in masters.items():
        if name in banned:
            banned_masters[name] += count
            banned_classes[banned[name]] += count
    lines.append("")
    lines.append(f"banned masters of {args.banned}: {len(banned)}")
    for kind in sorted(set(banned.values())):
        lines.append(f"{kind:<24} {banned_classes[kind]:>8,}")
    lines.append(f"{'total banned instances':<24} {sum(banned_classes.values()):>8,}")
    for name, count in banned_masters.most_common():
        lines.append(f"  {name:<30} {count:>8,}")

    details.append("")
    details.append(f"{'master':<32} {'Vt':<5} {'instances':>10}")
    for name, count in sorted(masters.items(), key=lambda item: (-item[1], item[0])):
        details.append(f"{name:<32} {vt_of(name):<5} {count:>10,}{'  banned' if name in banned else ''}")


# IR DROP
IR_FIELDS = ["Net", "Corner", "Total power", "Supply voltage", "Worstcase voltage", "Average voltage",
             "Average IR drop", "Worstcase IR drop", "Percentage drop"]


def ir_block(path):
    need_file(path, "IR log")
    found = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            line = line.rstrip("\n")
            if line.startswith("########## IR report"):
                inside = True
                continue
            if inside and line.startswith("####"):
                break
            if inside:
                match = re.match(r"^(.+?)\s*:\s*(\S.*)$", line)
                if not match:
                    raise ReportError(f"{path}: unparsed line in the IR report: '{line}'")
                found[match.group(1)] = match.group(2)
    missing = [field for field in IR_FIELDS if field not in found]
    if missing:
        raise ReportError(f"{path} has no IR report with {', '.join(missing)}")
    return found


def ir_report(args, lines, details):
    out = args.signoff_out
    report_path = os.path.join(out, "report.json")
    need_file(report_path, "sign-off report")
    with open(report_path) as stream:
        report = json.load(stream)
    checks = report.get("checks", {})
    for name in ("grid", "power", "ir"):
        if name not in checks:
            raise ReportError(f"{report_path} has no {name} check; run signoff with --only grid,power,ir")

    export = os.path.join(out, "layout", "export.tcl")
    need_file(export, "layout export script")
    with open(export) as stream:
        match = re.search(r'^set ::so::odb "([^"]*)"', stream.read(), re.M)
    if not match:
        raise ReportError(f"{export} names no database")
    judged = match.group(1)
    lines.append(f"sign-off folder {out}, verdict {report.get('verdict')}, signoff {report.get('version')}")
    lines.append(f"database judged {judged}")
    if args.database:
        need_file(judged, "judged database")
        need_file(args.database, "database")
        if os.path.realpath(judged) != os.path.realpath(args.database) and sha256(judged) != sha256(args.database):
            raise ReportError(f"the sign-off run judged {judged}, whose content differs from {args.database}")
        lines.append(f"same content as {args.database}")

    lines.append("")
    for name in ("grid", "power", "ir"):
        check = checks[name]
        lines.append(f"{name:<6} {check['status']}, {check.get('seconds', 0):.0f} s")
        for item in check.get("items", []):
            lines.append(f"  {item['status']:<5} {item['name']}: {item['text']}")
        for note in check.get("notes", []):
            lines.append(f"  note: {note}")

    nets = sorted(item["name"].split("/", 1)[1] for item in checks["ir"].get("items", [])
                  if item["name"].startswith("drop/"))
    if not nets:
        raise ReportError(f"{report_path}: the ir check has no drop item")
    for net in nets:
        block = ir_block(os.path.join(out, "ir", f"{net}.log"))
        lines.append("")
        lines.append(f"ir/{net}.log")
        for field in IR_FIELDS:
            lines.append(f"  {field:<18} {block[field]}")


# PINS
def lef_pins(path):
    need_file(path, "LEF")
    pins = {}
    size = None
    pin = None
    layer = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                if layer is None or len(words) < 6:
                    raise ReportError(f"{path}:{number}: unparsed pin shape '{line.strip()}'")
                pin["shapes"].append((layer, *map(float, words[1:5])))
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
                pins[pin["name"]] = pin
                pin = None
                layer = None
    if size is None:
        raise ReportError(f"{path} gives no SIZE")
    if not pins:
        raise ReportError(f"{path} has no pins")
    return size, pins


def edge_of(size, shape):
    width, height = size
    _, x1, y1, x2, y2 = shape
    distances = {"south": y1, "north": height - y2, "west": x1, "east": width - x2}
    return min(distances, key=distances.get)


def bus_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def pin_report(args, lines, details):
    size, pins = lef_pins(args.lef)
    lines.append(f"LEF {args.lef}, block {size[0]:.3f} x {size[1]:.3f} um, {len(pins)} pins")
    lines.append("")
    lines.append(f"{'port':<14} {'dir':<7} {'edge':<6} {'layer':<6} {'bits':>4} {'from um':>9} {'to um':>9}")
    rows = collections.OrderedDict()
    for name in sorted(pins, key=lambda name: (bus_of(name), name)):
        pin = pins[name]
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            raise ReportError(f"pin {name} has no shape")
        shape = pin["shapes"][0]
        edge = edge_of(size, shape)
        along = (shape[1], shape[3]) if edge in ("north", "south") else (shape[2], shape[4])
        row = rows.setdefault((bus_of(name), edge, shape[0]), {"direction": set(), "bits": 0, "along": []})
        row["direction"].add(pin["direction"].lower())
        row["bits"] += 1
        row["along"].extend(along)
    edge_counts = collections.Counter()
    for (bus, edge, layer), row in rows.items():
        edge_counts[edge] += row["bits"]
        lines.append(f"{bus:<14} {'/'.join(sorted(row['direction'])):<7} {edge:<6} {layer:<6} {row['bits']:>4} "
                     f"{min(row['along']):>9.3f} {max(row['along']):>9.3f}")
    supplies = [name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")]
    for name in sorted(supplies):
        pin = pins[name]
        layers = sorted({shape[0] for shape in pin["shapes"]})
        lines.append(f"{name:<14} {pin['use'].lower():<7} {len(pin['shapes']):>4} straps on {'/'.join(layers)}")
    lines.append("")
    lines.append("signal pins by edge: " + ", ".join(f"{edge} {edge_counts[edge]}" for edge in ("north", "south", "west", "east")))


def main():
    parser = argparse.ArgumentParser(description="Hand-off reports of a final database.")
    parser.add_argument("--out", required=True, help="report file")
    reports = parser.add_subparsers(dest="report", required=True)

    cells = reports.add_parser("cells", help="instances by master and Vt, SLVT share and banned cells")
    cells.add_argument("--database", required=True)
    cells.add_argument("--banned", required=True)

    ir = reports.add_parser("ir", help="excerpt of a sign-off run's grid, power and IR checks")
    ir.add_argument("--signoff-out", required=True)
    ir.add_argument("--database", help="the database that the run must have judged")

    pins = reports.add_parser("pins", help="signal pins by port, edge and layer, from the LEF abstract")
    pins.add_argument("--lef", required=True)

    args = parser.parse_args()
    lines = []
    details = []
    try:
        {"cells": cell_use, "ir": ir_report, "pins": pin_report}[args.report](args, lines, details)
    except (ReportError, OSError, ValueError, KeyError) as error:
        print(f"error: {args.report} report: {error}")
        sys.exit(1)
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines + details) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
