# Run as: openroad -python -exit scripts/check_floorplan.py [options]
import argparse
import fnmatch
import sys

import odb
from openroad import Design, Tech

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SIGNAL_LAYERS = LAYER_ORDER[:7]
FLUSH_TOLERANCE = 0.05


class Checker:
    def __init__(self):
        self.failures = []

    def fail(self, message):
        self.failures.append(message)
        print(f"FAIL {message}")

    def note(self, message):
        print(f"     {message}")


def load(settings, path):
    database = odb.dbDatabase.create()
    if path.endswith(".def"):
        for name in ("tech_lef", "cell_lefs", "macro_lefs"):
            for lef in tcl_list(settings, name):
                odb.read_lef(database, lef)
        odb.read_def(database.getTech(), path)
    else:
        odb.read_db(database, path)
    return database.getChip().getBlock()


def tcl_list(settings, name):
    text = settings.evalTclString(f"join ${name} \\n")
    return [item for item in text.split("\n") if item]


def tcl_value(settings, name):
    return settings.evalTclString(f"set {name}")


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def is_tap(master):
    return master.getType() in ("CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST") or master.isEndCap()


# UTILIZATION
def check_utilization(check, settings, block):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if is_tap(master) or master.getType().startswith("CORE_SPACER"):
            continue
        used += microns(block, master.getWidth()) * microns(block, master.getHeight())
    utilization = 100.0 * used / core_area
    target = float(tcl_value(settings, "target_utilization"))
    tolerance = float(tcl_value(settings, "utilization_tolerance"))
    check.note(f"utilization {utilization:.2f}% (target {target}% +- {tolerance})")
    if abs(utilization - target) > tolerance:
        check.fail(f"utilization {utilization:.2f}% is off the plan's {target}% +- {tolerance}")


# MACROS
def check_macros(check, settings, block):
    core = block.getCoreArea()
    halo = float(tcl_value(settings, "macro_halo"))
    orientations = tcl_list(settings, "macro_orientations")
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    check.note(f"{len(macros)} macros")
    if not macros:
        check.fail("no macros found")

    boxes = {}
    for inst in macros:
        name = inst.getName()
        box = inst.getBBox()
        boxes[name] = box
        orientation = inst.getOrient()
        if orientation not in orientations:
            check.fail(f"macro {name} is in {orientation}, not one of {' '.join(orientations)}")
        if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
            check.fail(f"macro {name} is not inside the core")
        gaps = [box.yMin() - core.yMin(), core.yMax() - box.yMax(), box.xMin() - core.xMin(), core.xMax() - box.xMax()]
        if min(abs(microns(block, gap)) for gap in gaps) > FLUSH_TOLERANCE:
            check.fail(f"macro {name} is not flush with a core edge")

    margin = round(halo * block.getDbUnitsPerMicron())
    names = sorted(boxes)
    for index, name in enumerate(names):
        box = boxes[name]
        for other in names[index + 1:]:
            neighbour = boxes[other]
            if (box.xMin() - margin < neighbour.xMax() and neighbour.xMin() < box.xMax() + margin
                    and box.yMin() - margin < neighbour.yMax() and neighbour.yMin() < box.yMax() + margin):
                check.fail(f"macro {other} overlaps the keep-out of {name}")

    for blockage in block.getBlockages():
        area = blockage.getBBox()
        if blockage.isSoft():
            continue
        for name, box in boxes.items():
            if box.xMin() < area.xMax() and area.xMin() < box.xMax() and box.yMin() < area.yMax() and area.yMin() < box.yMax():
                check.fail(f"macro {name} overlaps a placement blockage")


# PINS
def pin_edge(block, bterm):
    die = block.getDieArea()
    box = bterm.getBBox()
    distances = {
        "left": box.xMin() - die.xMin(),
        "right": die.xMax() - box.xMax(),
        "bottom": box.yMin() - die.yMin(),
        "top": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


def check_pins(check, settings, block):
    edges = tcl_list(settings, "pin_edges")
    rules = list(zip(edges[0::2], edges[1::2]))
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        expected = next((edge for pattern, edge in rules if fnmatch.fnmatchcase(name, pattern)), None)
        if expected is None:
            check.fail(f"pin {name} has no edge in the settings")
            continue
        placed = [pin for pin in bterm.getBPins() if pin.getPlacementStatus() != "NONE"]
        if not placed:
            check.fail(f"pin {name} is not placed")
            continue
        edge = pin_edge(block, bterm)
        if edge != expected:
            check.fail(f"pin {name} is on the {edge} edge, not {expected}")
        for pin in placed:
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                if layer not in SIGNAL_LAYERS:
                    check.fail(f"pin {name} is on {layer}, outside M1 to M7")
        count += 1
    check.note(f"{count} signal pins")


# ROUTING LAYERS
def check_layers(check, settings):
    lowest = tcl_value(settings, "min_routing_layer")
    highest = tcl_value(settings, "max_routing_layer")
    clock_lowest = tcl_value(settings, "min_clock_layer")
    check.note(f"signal layers {lowest} to {highest}, clocks from {clock_lowest}")
    for layer in (lowest, highest, clock_lowest):
        if layer not in SIGNAL_LAYERS:
            check.fail(f"routing layer {layer} in the settings is outside M1 to M7")


# SCAN CHAINS
def clock_root(iterm, depth=0):
    net = iterm.getNet()
    if net is None or depth > 20:
        return None
    for bterm in net.getBTerms():
        return bterm.getName()
    driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
    if driver is None:
        return None
    inst = driver.getInst()
    source = inst.findITerm("CLK") or inst.findITerm("A")
    return clock_root(source, depth + 1) if source else None


def next_scan_input(net, depth=0):
    """The SI pin that a net reaches, through buffers and inverters."""
    if net is None or depth > 10:
        return None
    for term in net.getITerms():
        if term.getMTerm().getName() == "SI":
            return term
    for term in net.getITerms():
        master = term.getInst().getMaster().getName()
        if term.isInputSignal() and master.startswith(("BUF", "INV", "HB")):
            found = next_scan_input(term.getInst().getFirstOutput().getNet(), depth + 1)
            if found:
                return found
    return None


def check_chains(check, block, required, chain_count, fabric_chains):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    ports = [block.findBTerm(f"scan_in[{index}]") for index in range(chain_count)]
    stitched = any(port and port.getNet() and port.getNet().getITerms() for port in ports)
    if not stitched:
        message = f"scan chains are not stitched yet (scan_in drives nothing, {len(flops)} scan flops)"
        if required:
            check.fail(message)
        else:
            check.note(message + ", chain count and domains not checked")
        return

    chains = []
    for index, port in enumerate(ports):
        net = port.getNet() if port else None
        domains = set()
        length = 0
        seen = set()
        term = next_scan_input(net)
        while term is not None and term.getInst().getName() not in seen:
            flop = term.getInst()
            seen.add(flop.getName())
            domains.add(clock_root(flop.findITerm("CLK")))
            length += 1
            term = next_scan_input(flop.findITerm("QN").getNet())
        chains.append((index, length, domains))
        check.note(f"chain {index}: {length} flops, clocks {' '.join(sorted(str(d) for d in domains))}")
        if length == 0:
            check.fail(f"scan_in[{index}] starts no chain")
        if len(domains) > 1:
            check.fail(f"chain {index} crosses clock domains")

    fabric = sum(1 for _, length, domains in chains if domains == {"fab_clk"})
    if fabric != fabric_chains:
        check.fail(f"{fabric} chains in the fabric domain, expected {fabric_chains}")


def main():
    parser = argparse.ArgumentParser(description="Hold the floorplan and placement to the plan's targets.")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--floorplan", help="floorplan database or DEF, for utilization")
    parser.add_argument("--placed", help="placed database or DEF, for macros, pins and chains")
    parser.add_argument("--require-chains", action="store_true")
    args = parser.parse_args()
    if not args.floorplan and not args.placed:
        parser.error("give --floorplan, --placed or both")

    check = Checker()
    tech = Tech()
    settings = Design(tech)
    settings.evalTclString(f"source {args.settings}")
    check_layers(check, settings)
    if args.floorplan:
        print(f"floorplan {args.floorplan}")
        check_utilization(check, settings, load(settings, args.floorplan))
    if args.placed:
        print(f"placed {args.placed}")
        block = load(settings, args.placed)
        check_macros(check, settings, block)
        check_pins(check, settings, block)
        check_chains(check, block, args.require_chains, chain_count=8, fabric_chains=1)

    if check.failures:
        print(f"floorplan check FAILED: {len(check.failures)} failures")
        sys.exit(1)
    print("floorplan check passed")


if __name__ == "__main__":
    main()
