#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import gzip
import os
import re
import sys

SCRIPT = "scripts/kit_update.py"
HEADER = f"# made by {SCRIPT} from the installed kit"

VT_SUFFIXES = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
CORNERS = ("SS", "TT", "FF")
SCALED_LAYERS = ("M2", "M3", "M4", "M5")
CAP_SCALE = 1.10
TECH_LEF = "lef/asap7_tech_1x_201209.lef"

# The ECO swaps banned cells to these, so they stay usable although the
# flow's own list bans every xp cell.
SWAP_TARGETS = ("AOI32xp33", "OAI32xp33", "OAI221xp5")

CLASSES = ("inv_buf_below_x2", "slvt_xor_xnor", "aoi_oai_four_input")

# Drive is the number after the last lowercase x of the name, with p as the
# decimal point, so the HB1xp67 to HB4xp67 hold buffers (0.67) are banned
# and a BUFx1p5 or INVx1p5 would be too. Clock inverters (CKINVDC) and
# clock-tree buffers count like any other, and tie cells have no input, so
# they are not buffers.
CELL_NAME = re.compile(r"^([A-Z0-9]+?)x(\d*)(?:p(\d+))?([A-Za-z]*)_ASAP7_75t_(L|R|SL)$")
LIBERTY_NAME = re.compile(r"^asap7sc7p5t_\w+?_(LVT|RVT|SLVT)_(SS|TT|FF)_nldm_\w+\.lib(\.gz)?$")
LIBERTY_LINE = re.compile(rb"\n[ \t]*(cell|pin|pg_pin|bus|bundle|test_cell|direction|function)\b([^\n]*)")
GROUP_NAME = re.compile(r'^\s*\(\s*"?([^",()\s]+)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*:\s*"?([^";]*?)"?\s*;')


class KitError(Exception):
    pass


# LIBERTY
def read_liberty(path, vt, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rb") as handle:
        text = handle.read()
    name = os.path.basename(path)
    cell = None
    pin = None
    found = {}
    for match in LIBERTY_LINE.finditer(text):
        keyword = match.group(1).decode()
        rest = match.group(2).decode()
        if keyword in ("cell", "pin", "pg_pin"):
            group = GROUP_NAME.match(rest)
            if not group:
                raise KitError(f"{name}: cannot read the group line '{keyword}{rest}'")
            if keyword == "cell":
                cell = {"vt": vt, "pins": {}, "grouped": False}
                found[group.group(1)] = cell
                pin = None
            elif cell is None:
                raise KitError(f"{name}: pin {group.group(1)} outside a cell")
            elif keyword == "pin":
                pin = cell["pins"].setdefault(group.group(1), {})
            else:
                pin = None
        elif keyword in ("bus", "bundle", "test_cell"):
            if cell is None:
                raise KitError(f"{name}: {keyword} group outside a cell")
            cell["grouped"] = True
            pin = None
        elif pin is not None:
            value = ATTRIBUTE.match(rest)
            if not value:
                raise KitError(f"{name}: cannot read the attribute '{keyword}{rest}'")
            pin[keyword] = value.group(1).strip()
    if not found:
        raise KitError(f"{name} holds no cells")

    # Every file that holds a cell must describe it alike.
    for cell_name, cell in found.items():
        if cell_name.rsplit("_", 1)[-1] != VT_SUFFIXES[vt]:
            raise KitError(f"{name}: cell {cell_name} does not carry the {vt} suffix")
        known = cells.get(cell_name)
        if known is None:
            cells[cell_name] = cell
        elif known["pins"] != cell["pins"] or known["grouped"] != cell["grouped"]:
            raise KitError(f"{name}: cell {cell_name} differs from its other corners")


def read_kit_cells(kit):
    paths = []
    for path in sorted(glob.glob(os.path.join(kit, "lib", "NLDM", "asap7sc7p5t_*"))):
        match = LIBERTY_NAME.match(os.path.basename(path))
        if match and match.group(1) in VT_SUFFIXES:
            paths.append((path, match.group(1), match.group(2)))
    for vt in VT_SUFFIXES:
        for corner in CORNERS:
            if not any(v == vt and c == corner for _, v, c in paths):
                raise KitError(f"no {vt} {corner} Liberty in {kit}/lib/NLDM")
    cells = {}
    for path, vt, _ in paths:
        read_liberty(path, vt, cells)
    return cells, len(paths)


# FUNCTIONS
def truth_table(expression, inputs):
    """Truth table of a Liberty function as a bit mask over input rows, or None if it reads state."""
    rows = 1 << len(inputs)
    full = (1 << rows) - 1
    masks = {}
    for index, pin in enumerate(inputs):
        masks[pin] = sum(1 << row for row in range(rows) if row >> index & 1)
    masks["0"] = 0
    masks["1"] = full
    tokens = re.findall(r"\w+|\S", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def operand():
        token = take() if peek() is not None else None
        if token == "!":
            return full & ~operand()
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise KitError(f"unbalanced function '{expression}'")
        elif token in masks:
            value = masks[token]
        elif token is not None and re.fullmatch(r"\w+", token):
            raise LookupError(token)
        else:
            raise KitError(f"cannot read function '{expression}'")
        while peek() == "'":
            take()
            value = full & ~value
        return value

    def exclusive():
        value = operand()
        while peek() == "^":
            take()
            value ^= operand()
        return value

    def conjunction():
        value = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            value &= exclusive()
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value |= conjunction()
        return value

    try:
        value = disjunction()
    except LookupError:
        return None
    if position != len(tokens):
        raise KitError(f"cannot read function '{expression}'")
    return value


def disjoint_products(table, count):
    """Input groups if the table is an OR of ANDs of disjoint groups of true inputs."""
    rows = 1 << count
    true_rows = [row for row in range(rows) if table >> row & 1]
    terms = [row for row in true_rows if not any(other != row and other & row == other for other in true_rows)]
    rebuilt = sum(1 << row for row in range(rows) if any(row & term == term for term in terms))
    if rebuilt != table:
        return None
    covered = 0
    for term in terms:
        if covered & term:
            return None
        covered |= term
    return terms if covered == rows - 1 else None


# An AOI or OAI cell is the inverse of a two-level AND-OR or OR-AND of
# disjoint input groups, at least one of them wider than one input. That
# leaves out NAND4 and NOR4, and A2O1A1I and O2A1O1I, whose groups share an
# input.
def is_aoi_oai(table, count):
    rows = 1 << count
    full = (1 << rows) - 1
    dual = sum(1 << row for row in range(rows) if table >> (row ^ (rows - 1)) & 1)
    for groups in (disjoint_products(full & ~table, count), disjoint_products(dual, count)):
        if groups and len(groups) >= 2 and max(bin(group).count("1") for group in groups) >= 2:
            return True
    return False


def drive(name):
    match = CELL_NAME.match(name)
    if not match or not (match.group(2) or match.group(3)):
        raise KitError(f"no drive in the name of {name}")
    return float(f"{match.group(2) or 0}.{match.group(3) or 0}")


# CLASSES
def cell_class(name, cell):
    # Pins under bus, bundle and test_cell groups are not told apart from the
    # cell's own, so the multi-bit flops that have them are never classed.
    if cell["grouped"]:
        return None
    inputs = sorted(pin for pin, attributes in cell["pins"].items() if attributes.get("direction") == "input")
    outputs = [attributes for attributes in cell["pins"].values() if attributes.get("direction") == "output"]
    if len(outputs) != 1 or "function" not in outputs[0] or not inputs:
        return None
    table = truth_table(outputs[0]["function"], inputs)
    if table is None:
        return None
    rows = 1 << len(inputs)
    full = (1 << rows) - 1
    if len(inputs) == 1:
        if table in (0b10, 0b01) and drive(name) < 2:  # buffer, inverter
            return "inv_buf_below_x2"
        return None
    parity = 0
    for index in range(len(inputs)):
        parity ^= sum(1 << row for row in range(rows) if row >> index & 1)
    if cell["vt"] == "SLVT" and table in (parity, full & ~parity):
        return "slvt_xor_xnor"
    if len(inputs) == 4 and is_aoi_oai(table, len(inputs)):
        return "aoi_oai_four_input"
    return None


# DONT-USE LIST
def flow_dont_use(path):
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    words = None
    for line in text.splitlines():
        match = re.match(r"^\s*(?:export\s+)?DONT_USE_CELLS\s*(\+=|\?=|:=|=)(.*)$", line)
        if not match:
            continue
        value = match.group(2).split("#", 1)[0].split()
        if match.group(1) == "+=":
            words = (words or []) + value
        elif match.group(1) != "?=" or words is None:
            words = value
    if not words:
        raise KitError(f"{path} sets no DONT_USE_CELLS")
    return words


# The flow's patterns that would catch a swap target are written out as the
# kit's cell names without it. The names cover the three Vts the flow reads.
def eco_dont_use(cells, banned, patterns):
    targets = set()
    for base in SWAP_TARGETS:
        for suffix in VT_SUFFIXES.values():
            name = f"{base}_ASAP7_75t_{suffix}"
            if name not in cells:
                raise KitError(f"swap target {name} is not in the kit")
            if name in banned:
                raise KitError(f"swap target {name} is banned by the update")
            targets.add(name)
    kept = []
    names = set(banned)
    for pattern in patterns:
        matched = {name for name in cells if fnmatch.fnmatchcase(name, pattern)}
        if matched & targets:
            names |= matched - targets
        else:
            kept.append(pattern)
    return kept + sorted(names)


# LAYER RC
def scale(text, factor):
    """The value times the factor, in the kit's own notation for the file."""
    value = float(text) * factor
    mantissa = re.fullmatch(r"[-+]?\d\.(\d+)E[-+]?\d+", text)
    if mantissa:
        return f"{value:.{len(mantissa.group(1))}E}"
    return f"{value:.6g}"


def rc_command(line):
    """Words of a set_layer_rc or set_wire_rc line and the places of its values, or None."""
    words = line.split()
    if not words or words[0] not in ("set_layer_rc", "set_wire_rc"):
        return None
    values = {}
    index = 1
    while index < len(words):
        if words[index] in ("-signal", "-clock"):
            values[words[index]] = None
            index += 1
        elif words[index] in ("-layer", "-via", "-resistance", "-capacitance") and index + 1 < len(words):
            values[words[index]] = index + 1
            index += 2
        else:
            return None
    if words[0] == "set_layer_rc":
        shape = ("-layer" in values) != ("-via" in values) and ("-capacitance" in values) == ("-layer" in values)
    else:
        shape = ("-signal" in values) != ("-clock" in values) and "-capacitance" in values
    return (words, values) if shape and "-resistance" in values else None


# The set_wire_rc values are the kit's fits over whole routed nets, not
# blends of the layer values (the clock value is below every layer's), so
# they cannot be split by layer. Both are raised by the full 10%, which
# overstates the share on M6 and M7 and errs on the slow side.
def update_set_rc(path):
    lines = [HEADER + f", capacitance of {SCALED_LAYERS[0]} to {SCALED_LAYERS[-1]} and of set_wire_rc x{CAP_SCALE:.2f}"]
    with open(path) as handle:
        kit_lines = handle.read().splitlines()
    for number, line in enumerate(kit_lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            lines.append(line)
            continue
        command = rc_command(line)
        if command is None:
            raise KitError(f"{path}:{number}: cannot read '{line}'")
        words, values = command
        layer = words[values["-layer"]] if "-layer" in values else None
        if layer in SCALED_LAYERS or words[0] == "set_wire_rc":
            words[values["-capacitance"]] = scale(words[values["-capacitance"]], CAP_SCALE)
            line = " ".join(words)
        lines.append(line)
    return lines


# EXTRACTION RULES
def routing_layers(path):
    layers = []
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif layer and words[:2] == ["TYPE", "ROUTING"]:
                layers.append(layer)
            elif words[:1] == ["END"] and words[1:2] == [layer]:
                layer = None
    if not layers:
        raise KitError(f"{path} has no routing layers")
    return layers


# Rows of the OVER, UNDER, OVERUNDER and DIAGUNDER tables are spacing,
# coupling, fringe and resistance, and the conductor is the metal named
# first in the table's title. RESOVER tables hold resistance alone (their
# first and third columns are widths and spacings), so they are left as
# they are.
HEADER_LINES = re.compile(r"^(Extraction Rules for OpenRCX|DIAGMODEL \w+|LayerCount \d+|DensityRate .*|DensityModel \d+|END DensityModel \d+)$")
SECTION = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|OVERUNDER|DIAGUNDER)$")
CONTEXT = re.compile(r"^Metal (\d+) (?:(RESOVER|OVER|UNDER|DIAGUNDER) \d+|OVER \d+ UNDER \d+)$")
WIDTHS = re.compile(r"^WIDTH Table (\d+) entries:(\s+[-+.\deE]+)*\s*$")
DIST = re.compile(r"^DIST count (\d+) width [-+.\deE]+( diag_width [-+.\deE]+ diag_dist [-+.\deE]+)?$")
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
ROW = re.compile(rf"^({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER})$")


def update_rules(path, layer_names):
    lines = [HEADER + f", capacitance of {SCALED_LAYERS[0]} to {SCALED_LAYERS[-1]} conductors x{CAP_SCALE:.2f}"]
    with open(path) as handle:
        kit_lines = handle.read().splitlines()
    scaled = False
    rows = 0
    tables = 0
    raised = 0
    for number, line in enumerate(kit_lines, 1):
        where = f"{path}:{number}"
        if rows:
            row = ROW.match(line)
            if not row:
                raise KitError(f"{where}: expected a table row, found '{line}'")
            if scaled:
                values = list(row.groups())
                values[1] = scale(values[1], CAP_SCALE)
                values[2] = scale(values[2], CAP_SCALE)
                line = " ".join(values)
                raised += 1
            rows -= 1
            lines.append(line)
            continue
        context = CONTEXT.match(line)
        dist = DIST.match(line)
        if context:
            metal = int(context.group(1))
            if metal > len(layer_names):
                raise KitError(f"{where}: metal {metal} is not a routing layer of the tech LEF")
            scaled = context.group(2) != "RESOVER" and layer_names[metal - 1] in SCALED_LAYERS
        elif dist:
            rows = int(dist.group(1))
            tables += scaled and rows > 0
        elif not (line.strip() == "" or HEADER_LINES.match(line) or SECTION.match(line)
                  or WIDTHS.match(line) or line == "END DIST"):
            raise KitError(f"{where}: cannot read '{line}'")
        lines.append(line)
    if rows:
        raise KitError(f"{path} ends inside a table")
    return lines, tables, raised


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="The kit update: banned cells, the ECO's dont-use list and raised wire capacitance.")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        cells, libraries = read_kit_cells(args.kit)
        banned = {}
        for name in sorted(cells):
            kind = cell_class(name, cells[name])
            if kind:
                banned[name] = kind
        patterns = flow_dont_use(os.path.join(args.kit, "config.mk"))
        dont_use = eco_dont_use(cells, banned, patterns)
        set_rc = update_set_rc(os.path.join(args.kit, "setRC.tcl"))
        rules, tables, raised = update_rules(os.path.join(args.kit, "rcx_patterns.rules"),
                                     routing_layers(os.path.join(args.kit, TECH_LEF)))
    except (KitError, OSError) as error:
        print(f"FAIL {error}")
        sys.exit(1)

    os.makedirs(args.out, exist_ok=True)
    write(os.path.join(args.out, "banned_cells.txt"), [HEADER] + [f"{name} {banned[name]}" for name in sorted(banned)])
    write(os.path.join(args.out, "dont_use.txt"), [HEADER] + dont_use)
    write(os.path.join(args.out, "setRC.tcl"), set_rc)
    write(os.path.join(args.out, "rcx_patterns.rules"), rules)

    print(f"{len(cells)} cells read from {libraries} Liberty files")
    for kind in CLASSES:
        print(f"{kind:<20} {sum(1 for value in banned.values() if value == kind):4d} banned masters")
    print(f"{'total':<20} {len(banned):4d} banned masters")
    print(f"dont-use list: {len(dont_use)} entries, swap targets {' '.join(SWAP_TARGETS)} left usable")
    print(f"capacitance x{CAP_SCALE:.2f} on {' '.join(SCALED_LAYERS)}: {raised} rows in {tables} extraction tables, "
          f"and the layer and wire lines of setRC.tcl")
    print(f"kit update written to {args.out}")


if __name__ == "__main__":
    main()
