#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import glob
import gzip
import os
import re
import sys

MAKER = "scripts/kit_update.py"
RAISED_LAYERS = ("M2", "M3", "M4", "M5")
FACTOR = 1.10
TOLERANCE = 2e-5                   # relative, six-digit rounding of both files
SWAP_TARGETS = ("AOI32xp33", "OAI32xp33", "OAI221xp5")
VTS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}


class Check:
    def __init__(self):
        self.failures = 0

    def fail(self, message):
        self.failures += 1
        print(f"FAIL {message}")

    def note(self, message):
        print(f"     {message}")


def read_lines(check, path, label):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError:
        check.fail(f"cannot read {label}")
        return None


def generated_body(check, lines, name):
    """The generated file's lines after its first, which must name the script that made it."""
    if not lines or not lines[0].startswith("#") or MAKER not in lines[0]:
        check.fail(f"{name} does not say in its first line that {MAKER} made it")
        return lines
    return lines[1:]


def ratio_ok(new, old, factor):
    if old == 0:
        return new == 0
    return abs(new / old - factor) <= TOLERANCE * factor


def names(cells, limit=5):
    shown = sorted(cells)[:limit]
    more = len(cells) - len(shown)
    return " ".join(shown) + (f" and {more} more" if more else "")


# SETRC
def rc_line(line):
    """('text', line) for comments and blank lines, ('rc', command, options) for RC commands, or None."""
    words = line.split()
    if not words or words[0].startswith("#"):
        return ("text", line)
    if words[0] not in ("set_layer_rc", "set_wire_rc"):
        return None
    options = {}
    rest = words[1:]
    while rest:
        if rest[0] in ("-signal", "-clock"):
            options[rest.pop(0)] = ""
        elif rest[0] in ("-layer", "-via", "-resistance", "-capacitance") and len(rest) > 1:
            options[rest[0]] = rest[1]
            rest = rest[2:]
        else:
            return None
    try:
        for key in ("-resistance", "-capacitance"):
            if key in options:
                float(options[key])
    except ValueError:
        return None
    if words[0] == "set_layer_rc" and ("-layer" in options) == ("-via" in options):
        return None
    if words[0] == "set_wire_rc" and ("-signal" in options) == ("-clock" in options):
        return None
    return ("rc", words[0], options)


def rc_name(options):
    if "-layer" in options:
        return options["-layer"]
    if "-via" in options:
        return options["-via"]
    return f"set_wire_rc {'-signal' if '-signal' in options else '-clock'}"


def check_set_rc(check, kit, generated):
    kit_lines = read_lines(check, os.path.join(kit, "setRC.tcl"), "the kit's setRC.tcl")
    lines = read_lines(check, os.path.join(generated, "setRC.tcl"), "the generated setRC.tcl")
    if kit_lines is None or lines is None:
        return
    lines = generated_body(check, lines, "setRC.tcl")
    parsed = []
    for label, source, first in (("the kit's setRC.tcl", kit_lines, 1), ("setRC.tcl", lines, 2)):
        entries = []
        for number, line in enumerate(source, first):
            entry = rc_line(line)
            if entry is None:
                check.fail(f"{label} line {number}: cannot read '{line}'")
            entries.append(entry)
        parsed.append(entries)
    if len(kit_lines) != len(lines):
        check.fail(f"setRC.tcl has {len(lines)} lines after its first, the kit's has {len(kit_lines)}")
        return
    for number, (old, new) in enumerate(zip(*parsed), 2):
        if old is None or new is None:
            continue
        if old[0] == "text" or new[0] == "text":
            if old != new:
                check.fail(f"setRC.tcl line {number} differs from the kit's line {number - 1}")
            continue
        if old[1] != new[1] or set(old[2]) != set(new[2]):
            check.fail(f"setRC.tcl line {number} is not the kit's {old[1]} {rc_name(old[2])}")
            continue
        name = rc_name(new[2])
        for key, value in old[2].items():
            if key != "-capacitance" and new[2][key] != value:
                check.fail(f"setRC.tcl: {name} {key} {new[2][key]} differs from the kit's {value}")
        if "-capacitance" not in old[2]:
            continue
        raised = name in RAISED_LAYERS or old[1] == "set_wire_rc"
        factor = FACTOR if raised else 1.0
        kit_value = float(old[2]["-capacitance"])
        value = float(new[2]["-capacitance"])
        if not ratio_ok(value, kit_value, factor):
            if raised:
                shown = f"x{value / kit_value:.3f}" if kit_value else new[2]["-capacitance"]
                check.fail(f"setRC.tcl: {name} capacitance is {shown} of the kit's, not x{FACTOR:.3f}")
            else:
                check.fail(f"setRC.tcl: {name} capacitance {new[2]['-capacitance']} differs from the kit's "
                           f"{old[2]['-capacitance']}, and {name} is not raised")


# EXTRACTION RULES
NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")
STRUCTURE = re.compile(r"^(Extraction Rules for OpenRCX|DIAGMODEL \w+|LayerCount \d+|DensityRate(\s+[-+.\deE]+)+|"
                       r"DensityModel \d+|END DensityModel \d+|WIDTH Table \d+ entries:( [-+.\deE]*)*|END DIST|)$")


def rules_entries(check, label, lines, first):
    """Per line: ('title', metal, resistance_only, line), ('dist', rows), ('row', words), ('text',) or None."""
    entries = []
    rows = 0
    for number, line in enumerate(lines, first):
        words = line.split()
        title = re.match(r"^Metal (\d+) (RESOVER|OVER|UNDER|OVERUNDER|DIAGUNDER)( \d+| \d+ UNDER \d+)?$", line)
        dist = re.match(r"^DIST count (\d+) width \S+( diag_width \S+ diag_dist \S+)?$", line)
        if rows:
            if len(words) != 4 or not all(NUMBER.match(word) for word in words):
                check.fail(f"{label} line {number}: cannot read '{line}' as a table row")
                entries.append(None)
            else:
                entries.append(("row", words))
            rows -= 1
        elif title:
            entries.append(("title", int(title.group(1)), title.group(2) == "RESOVER", line))
        elif dist:
            rows = int(dist.group(1))
            entries.append(("dist", rows))
        elif STRUCTURE.match(line.strip()):
            entries.append(("text",))
        else:
            check.fail(f"{label} line {number}: cannot read '{line}'")
            entries.append(None)
    if rows:
        check.fail(f"{label} ends inside a table")
    return entries


def tech_layers(check, kit):
    path = os.path.join(kit, "lef", "asap7_tech_1x_201209.lef")
    lines = read_lines(check, path, "the kit's tech LEF")
    if lines is None:
        return None
    layers = []
    name = None
    for line in lines:
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER":
            name = words[1]
        elif words == ["TYPE", "ROUTING", ";"] and name:
            layers.append(name)
    if not layers:
        check.fail("the kit's tech LEF names no routing layers")
        return None
    return layers


def check_rules(check, kit, generated):
    layers = tech_layers(check, kit)
    kit_lines = read_lines(check, os.path.join(kit, "rcx_patterns.rules"), "the kit's rcx_patterns.rules")
    lines = read_lines(check, os.path.join(generated, "rcx_patterns.rules"), "the generated rcx_patterns.rules")
    if layers is None or kit_lines is None or lines is None:
        return
    lines = generated_body(check, lines, "rcx_patterns.rules")
    old_entries = rules_entries(check, "the kit's rcx_patterns.rules", kit_lines, 1)
    new_entries = rules_entries(check, "rcx_patterns.rules", lines, 2)
    if len(kit_lines) != len(lines):
        check.fail(f"rcx_patterns.rules has {len(lines)} lines after its first, the kit's has {len(kit_lines)}")
        return

    # Findings are gathered by conductor and ratio, or by table, with the first place of each.
    ratios = collections.OrderedDict()
    others = collections.OrderedDict()
    table = None
    row = 0
    for number, (old, new, old_line, line) in enumerate(zip(old_entries, new_entries, kit_lines, lines), 2):
        if old is None or new is None:
            continue
        if old[0] != "row" or new[0] != "row":
            if old_line != line:
                check.fail(f"rcx_patterns.rules line {number} '{line}' differs from the kit's '{old_line}'")
            if old[0] == "title":
                table = old
                row = 0
            continue
        row += 1
        if table is None or table[1] > len(layers):
            check.fail(f"rcx_patterns.rules line {number}: the row's table names no routing layer")
            continue
        layer = layers[table[1] - 1]
        place = f"{table[3]}, row {row}"
        old_words, new_words = old[1], new[1]
        if table[2] or old_words[0] != new_words[0] or old_words[3] != new_words[3]:
            if old_words != new_words and table[3] not in others:
                others[table[3]] = place
            continue
        raised = layer in RAISED_LAYERS
        for column in (1, 2):
            if raised:
                if not ratio_ok(float(new_words[column]), float(old_words[column]), FACTOR):
                    ratio = float(new_words[column]) / float(old_words[column]) if float(old_words[column]) else None
                    key = (layer, f"x{ratio:.3f}" if ratio else "not zero")
                    ratios.setdefault(key, []).append(place)
            elif old_words[column] != new_words[column]:
                ratios.setdefault((layer, "changed"), []).append(place)
    for place in others.values():
        check.fail(f"rcx_patterns.rules: {place}: a spacing, width or resistance differs from the kit's")
    for (layer, ratio), places in ratios.items():
        count = len(set(place.split(",")[0] for place in places))
        tables = f"{count} table{'s' if count > 1 else ''} (first {places[0]})"
        if ratio == "changed":
            check.fail(f"rcx_patterns.rules: {layer} capacitance differs from the kit's in {tables}, and {layer} is not raised")
        elif ratio == "not zero":
            check.fail(f"rcx_patterns.rules: {layer} capacitance is not zero where the kit's is, in {tables}")
        else:
            check.fail(f"rcx_patterns.rules: {layer} capacitance is {ratio} of the kit's in {tables}, not x{FACTOR:.3f}")


# LIBERTY
LIBERTY_FILE = re.compile(r"^asap7sc7p5t_\w+?_(LVT|RVT|SLVT)_(SS|TT|FF)_nldm_\w+\.lib(\.gz)?$")
LIBERTY_LINE = re.compile(rb"\n[ \t]*(cell|pin|pg_pin|bus|bundle|test_cell|direction|function)\b([^\n]*)")


def kit_cells(check, kit):
    paths = [path for path in sorted(glob.glob(os.path.join(kit, "lib", "NLDM", "*")))
             if LIBERTY_FILE.match(os.path.basename(path))]
    if not paths:
        check.fail("no LVT, RVT or SLVT Liberty in the kit's lib/NLDM")
        return None
    cells = {}
    for path in paths:
        vt = LIBERTY_FILE.match(os.path.basename(path)).group(1)
        try:
            with (gzip.open if path.endswith(".gz") else open)(path, "rb") as handle:
                text = handle.read()
        except OSError:
            check.fail(f"cannot read {os.path.basename(path)}")
            return None
        cell = None
        pin = None
        for match in LIBERTY_LINE.finditer(text):
            keyword = match.group(1).decode()
            rest = match.group(2).decode()
            name = re.match(r'^\s*\(\s*"?(\w+)"?\s*\)', rest)
            value = re.match(r'^\s*:\s*"?([^";]*?)"?\s*;', rest)
            if keyword == "cell" and name:
                cell = cells.setdefault(name.group(1), {"vt": vt, "inputs": set(), "outputs": {}, "other": False})
                pin = None
            elif cell is None:
                continue
            elif keyword in ("bus", "bundle", "test_cell"):
                cell["other"] = True
            elif keyword == "pin" and name:
                pin = name.group(1)
            elif keyword == "pg_pin":
                pin = None
            elif keyword in ("direction", "function") and value:
                if pin is None:
                    continue
                if keyword == "direction" and value.group(1) == "input":
                    cell["inputs"].add(pin)
                elif keyword == "direction" and value.group(1) == "output":
                    cell["outputs"].setdefault(pin, None)
                elif keyword == "function":
                    cell["outputs"][pin] = value.group(1)
            else:
                check.fail(f"{os.path.basename(path)}: cannot read '{keyword}{rest}'")
                return None
    return cells


def drive(name):
    match = re.search(r"x(\d+p\d+|\d+|p\d+)[A-Za-z]*$", name.split("_ASAP7")[0])
    return float(match.group(1).replace("p", ".")) if match else None


# Every product names every input once, half of all input rows are listed,
# and all products invert an even number of inputs, or all an odd number.
def is_parity(function, inputs):
    if len(inputs) < 2:
        return False
    products = set()
    inversions = set()
    for product in function.split("+"):
        literals = product.replace("(", " ").replace(")", " ").replace("*", " ").split()
        if sorted(literal.lstrip("!") for literal in literals) != sorted(inputs):
            return False
        products.add(tuple(sorted(literals)))
        inversions.add(sum(literal.startswith("!") for literal in literals) % 2)
    return len(products) == 2 ** (len(inputs) - 1) and len(inversions) == 1


def expected_classes(cells):
    classes = {}
    for name, cell in cells.items():
        if cell["other"] or len(cell["outputs"]) != 1:
            continue
        function = next(iter(cell["outputs"].values())) or ""
        inputs = cell["inputs"]
        bare = function.replace(" ", "").replace("(", "").replace(")", "")
        if len(inputs) == 1 and bare in (next(iter(inputs)), "!" + next(iter(inputs))):
            value = drive(name)
            if value is not None and value < 2:
                classes[name] = "inv_buf_below_x2"
        elif cell["vt"] == "SLVT" and is_parity(function, inputs):
            classes[name] = "slvt_xor_xnor"
        elif name.startswith(("AOI", "OAI")) and len(inputs) == 4:
            classes[name] = "aoi_oai_four_input"
    return classes


# BANNED CELLS
def check_banned(check, generated, cells, classes):
    lines = read_lines(check, os.path.join(generated, "banned_cells.txt"), "the generated banned_cells.txt")
    if lines is None:
        return
    listed = {}
    previous = ""
    for number, line in enumerate(generated_body(check, lines, "banned_cells.txt"), 2):
        words = line.split()
        if len(words) != 2 or line.startswith("#"):
            check.fail(f"banned_cells.txt line {number}: cannot read '{line}'")
            continue
        if words[0] in listed:
            check.fail(f"banned_cells.txt lists {words[0]} twice")
        elif words[0] < previous:
            check.fail(f"banned_cells.txt line {number}: {words[0]} is out of order")
        listed[words[0]] = words[1]
        previous = words[0]
    for name in sorted(set(classes) | set(listed)):
        if name not in listed:
            check.fail(f"banned_cells.txt misses {name} ({classes[name]})")
        elif name not in cells:
            check.fail(f"banned_cells.txt bans {name}, which is not a cell of the kit")
        elif name not in classes:
            check.fail(f"banned_cells.txt bans {name} ({listed[name]}), which the update allows")
        elif listed[name] != classes[name]:
            check.fail(f"banned_cells.txt gives {name} the class {listed[name]}, not {classes[name]}")
    counts = collections.Counter(classes.values())
    for kind in ("inv_buf_below_x2", "slvt_xor_xnor", "aoi_oai_four_input"):
        check.note(f"{kind:<20} {counts[kind]:4d} masters in the kit")


# DONT-USE LIST
def flow_patterns(check, kit):
    lines = read_lines(check, os.path.join(kit, "config.mk"), "the kit's config.mk")
    if lines is None:
        return None
    patterns = []
    for line in lines:
        match = re.match(r"^\s*(export\s+)?DONT_USE_CELLS\s*([+:?]?=)(.*)$", line)
        if match and (match.group(2) != "?=" or not patterns):
            patterns = (patterns if match.group(2) == "+=" else []) + match.group(3).split("#")[0].split()
    if not patterns:
        check.fail("the kit's config.mk sets no DONT_USE_CELLS")
        return None
    return patterns


def check_dont_use(check, kit, generated, cells, classes):
    patterns = flow_patterns(check, kit)
    lines = read_lines(check, os.path.join(generated, "dont_use.txt"), "the generated dont_use.txt")
    if patterns is None or lines is None:
        return
    targets = {f"{base}_ASAP7_75t_{suffix}" for base in SWAP_TARGETS for suffix in VTS.values()}
    for name in sorted(targets - set(cells)):
        check.fail(f"swap target {name} is not a cell of the kit")
    entries = []
    for number, line in enumerate(generated_body(check, lines, "dont_use.txt"), 2):
        words = line.split()
        if len(words) != 1 or line.startswith("#"):
            check.fail(f"dont_use.txt line {number}: cannot read '{line}'")
        elif words[0] not in patterns and words[0] not in cells:
            check.fail(f"dont_use.txt line {number}: {words[0]} is neither a pattern of the flow's list nor a cell of the kit")
        else:
            entries.append(words[0])
    covered = {name for name in cells if any(fnmatch.fnmatchcase(name, entry) for entry in entries)}
    flow = {name for name in cells if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)}
    wanted = (flow | set(classes)) - targets
    for name in sorted(covered & targets):
        check.fail(f"dont_use.txt bans {name}, which the ECO needs as a swap target")
    missing = wanted - covered
    if missing:
        check.fail(f"dont_use.txt leaves {len(missing)} cells usable that the flow's list or the update bans: {names(missing)}")
    extra = covered - wanted - targets
    if extra:
        check.fail(f"dont_use.txt bans {len(extra)} cells that neither the flow's list nor the update bans: {names(extra)}")
    check.note(f"dont-use list: {len(entries)} entries covering {len(covered)} cells of the kit")


def main():
    parser = argparse.ArgumentParser(description="Compare the generated kit update with the installed kit.")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--generated", required=True)
    args = parser.parse_args()

    check = Check()
    print(f"kit {args.kit}, update {args.generated}")
    check_set_rc(check, args.kit, args.generated)
    check_rules(check, args.kit, args.generated)
    if any(os.path.exists(os.path.join(args.generated, name)) for name in ("banned_cells.txt", "dont_use.txt")):
        cells = kit_cells(check, args.kit)
        if cells is not None:
            classes = expected_classes(cells)
            check_banned(check, args.generated, cells, classes)
            check_dont_use(check, args.kit, args.generated, cells, classes)
    else:
        for name in ("banned_cells.txt", "dont_use.txt"):
            check.fail(f"cannot read the generated {name}")

    if check.failures:
        print(f"kit update check FAILED: {check.failures} failures")
        sys.exit(1)
    print("kit update check passed")


if __name__ == "__main__":
    main()
