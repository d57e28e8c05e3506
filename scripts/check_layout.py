import argparse
import collections
import fnmatch
import os
import statistics
import sys

import odb
from openroad import Design, Tech, Timing

SLVT_LIMIT = 25.0
SLVT_SUFFIX = "_ASAP7_75t_SL"
INTERFACES = ["snd_*", "ack_*", "lrq_*", "ahb_*"]

# The specification's clock targets, for every clock's registers, gated ones
# included, at each corner that the check is run at.
CLOCK_SKEW_TARGET = 50.0
CLOCK_INSERTION_TARGET = 400.0

# Signoff holds every port register within this share of the period, or
# this many picoseconds, of its clock's mean arrival, whichever is larger.
PORT_SKEW_SHARE = 0.05
PORT_SKEW_LEAST = 30.0


class Checker:
    def __init__(self, name):
        self.name = name
        self.failures = []

    def fail(self, message):
        self.failures.append(message)
        print(f"FAIL {message}")

    def note(self, message):
        print(f"     {message}")

    def finish(self):
        if self.failures:
            print(f"{self.name} check FAILED: {len(self.failures)} failures")
            sys.exit(1)
        print(f"{self.name} check passed")


# evalTclString hands back an error message as if it were the result, so
# every command runs under catch and an error is raised here.
def tcl(design, command):
    status = design.evalTclString(f"catch {{{command}}} ::check_result")
    result = design.evalTclString("set ::check_result")
    if status != "0":
        raise RuntimeError(f"{command}: {result}")
    return result


def tcl_list(settings, name):
    return [item for item in tcl(settings, f"join ${name} \\n").split("\n") if item]


def tcl_value(settings, name):
    return tcl(settings, f"set {name}")


# The caller keeps the Tech object for as long as it uses the design,
# since OpenROAD crashes once Python has collected it.
def read_settings(check, path):
    tech = Tech()
    settings = Design(tech)
    try:
        tcl(settings, f"source {path}")
    except RuntimeError as error:
        check.fail(f"settings {path} cannot be read: {error}")
        check.finish()
    return tech, settings


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def outline(block, box):
    return (f"({microns(block, box.xMin()):.3f}, {microns(block, box.yMin()):.3f}) to "
            f"({microns(block, box.xMax()):.3f}, {microns(block, box.yMax()):.3f}) um, "
            f"{microns(block, box.dx()):.3f} x {microns(block, box.dy()):.3f} um")


# CELL CLASSES
def cell_class(master):
    kind = master.getType()
    if master.isBlock():
        return "macro"
    if kind in ("CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST") or master.isEndCap():
        return "tap"
    if kind.startswith("CORE_SPACER") or master.isFiller():
        return "decap" if master.getName().startswith("DECAP") else "filler"
    return "cell"


def left_out(counts):
    return ", ".join(f"{counts[kind]} {kind}{'' if counts[kind] == 1 else 's'}" for kind in ("macro", "tap", "filler", "decap"))


# DATABASE
def open_database(check, settings, path):
    if not path or not os.path.isfile(path):
        check.fail(f"database {path} does not exist")
        return None
    database = odb.dbDatabase.create()
    try:
        if path.endswith(".def"):
            for name in ("tech_lef", "cell_lefs", "macro_lefs"):
                for lef in tcl_list(settings, name):
                    odb.read_lef(database, lef)
            odb.read_def(database.getTech(), path)
        else:
            odb.read_db(database, path)
    except Exception as error:
        check.fail(f"database {path} cannot be read: {error}")
        return None
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None or not block.getInsts():
        check.fail(f"database {path} holds no design")
        return None
    return block


# SLVT SHARE
def check_slvt(check, settings, args):
    block = open_database(check, settings, args.database)
    if block is None:
        return
    counts = collections.Counter()
    slvt = 0
    for inst in block.getInsts():
        kind = cell_class(inst.getMaster())
        counts[kind] += 1
        if kind == "cell" and inst.getMaster().getName().endswith(SLVT_SUFFIX):
            slvt += 1
    cells = counts["cell"]
    if cells == 0:
        check.fail("no standard-cell instances to count")
        return
    share = 100.0 * slvt / cells
    check.note(f"left out of the count: {left_out(counts)}")
    check.note(f"SLVT {slvt} of {cells} standard-cell instances, {share:.2f}% (limit {SLVT_LIMIT:.0f}%)")
    if share > SLVT_LIMIT:
        check.fail(f"SLVT share {share:.2f}% is over the specification's {SLVT_LIMIT:.0f}%")


# UTILIZATION
# Taps, fillers and decaps are left out, as they are when the floorplan sizes the core.
def check_utilization(check, settings, args):
    block = open_database(check, settings, args.database)
    if block is None:
        return
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    if core_area <= 0:
        check.fail("the database has no core area")
        return
    areas = collections.Counter()
    counts = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = cell_class(master)
        counts[kind] += 1
        areas[kind] += microns(block, master.getWidth()) * microns(block, master.getHeight())
    utilization = 100.0 * (areas["cell"] + areas["macro"]) / core_area
    target = float(tcl_value(settings, "target_utilization"))
    tolerance = float(tcl_value(settings, "utilization_tolerance"))
    check.note(f"die {outline(block, block.getDieArea())}")
    check.note(f"core {outline(block, core)}, {core_area:.1f} um2")
    check.note(f"standard cells {areas['cell']:.1f} um2 ({counts['cell']}), macros {areas['macro']:.1f} um2 ({counts['macro']})")
    check.note(f"left out: {left_out(counts)}")
    # The target is the starting utilization, which sizes the outline at the floorplan. Repair,
    # the clock tree and fill add cells inside the fixed outline later, so those stages are reported.
    if args.stage == "floorplan":
        check.note(f"utilization at the floorplan {utilization:.2f}% (target {target}% +- {tolerance})")
        if abs(utilization - target) > tolerance:
            check.fail(f"utilization at the floorplan stage {utilization:.2f}% is off the target {target}% +- {tolerance}")
    else:
        check.note(f"utilization at the {args.stage} stage {utilization:.2f}% (the floorplan target {target}% applies at the floorplan)")


# BANNED CELLS
def check_banned(check, settings, args):
    block = open_database(check, settings, args.database)
    if block is None:
        return
    patterns = tcl_list(settings, "banned_cells")
    if not patterns:
        check.fail("the settings name no banned cells")
        return
    counts = collections.Counter()
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        pattern = next((pattern for pattern in patterns if fnmatch.fnmatchcase(name, pattern)), None)
        if pattern:
            counts[pattern] += 1
    total = sum(counts.values())
    for pattern in patterns:
        check.note(f"{pattern:<22} {counts[pattern]:7d}")
    check.note(f"{'total':<22} {total:7d} of {len(block.getInsts())} instances, hold and repair buffers included")
    if args.max is not None and total > args.max:
        check.fail(f"{total} banned instances, at most {args.max} allowed")


# PORT REGISTERS
def is_register(inst):
    master = inst.getMaster()
    return (not master.isBlock() and inst.findITerm("CLK") is not None
            and not master.getName().startswith("ICG"))


def is_stop(inst):
    master = inst.getMaster()
    return master.isBlock() or inst.findITerm("CLK") is not None


def signal_nets(bterm):
    net = bterm.getNet()
    return [net] if net is not None else []


def capture_registers(bterm):
    """Registers whose data inputs the port reaches through combinational cells."""
    found = set()
    seen = set()
    pending = signal_nets(bterm)
    while pending:
        net = pending.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_register(inst):
                found.add(inst.getName())
            elif not is_stop(inst):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        pending.append(output.getNet())
    return found


def launch_registers(bterm):
    """Registers whose outputs reach the port through combinational cells."""
    found = set()
    seen = set()
    pending = signal_nets(bterm)
    while pending:
        net = pending.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if is_register(inst):
                found.add(inst.getName())
            elif not is_stop(inst):
                for source in inst.getITerms():
                    if source.isInputSignal() and source.getNet() is not None:
                        pending.append(source.getNet())
    return found


# CLOCK TREE
def clock_path(iterm):
    """Root port of a clock pin, and the buffers and inverters on the way."""
    buffers = 0
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return None, buffers
        for bterm in net.getBTerms():
            return bterm.getName(), buffers
        driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
        if driver is None:
            return None, buffers
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith(("BUF", "INV", "CKINV", "HB")):
            buffers += 1
            iterm = inst.findITerm("A")
        else:
            iterm = inst.findITerm("CLK") or inst.findITerm("A")
        if iterm is None:
            return None, buffers
    return None, buffers


def load_timing(check, args):
    tech, settings = read_settings(check, args.settings)
    for path in [args.database, args.spef, args.sdc]:
        if not os.path.isfile(path):
            check.fail(f"{path} does not exist")
    if check.failures:
        return None
    libs = tcl_list(settings, {"SS": "slow_libs", "FF": "fast_libs"}[args.corner]) + tcl_list(settings, "macro_libs")
    missing = [lib for lib in libs if not os.path.isfile(lib)]
    if missing:
        check.fail(f"Liberty {missing[0]} does not exist (make kit-libs)")
        return None
    try:
        tcl(settings, "suppress_message STA 1212")
        for lib in libs:
            tcl(settings, f"read_liberty {lib}")
        if args.database.endswith(".def"):
            for name in ("tech_lef", "cell_lefs", "macro_lefs"):
                for lef in tcl_list(settings, name):
                    tcl(settings, f"read_lef {lef}")
            tcl(settings, f"read_def {args.database}")
        else:
            tcl(settings, f"read_db {args.database}")
        # The SDC propagates the clocks only once it is told the tree is built.
        tcl(settings, "set ::clock_tree_built 1")
        tcl(settings, f"read_sdc {args.sdc}")
        tcl(settings, f"read_spef {args.spef}")
    except RuntimeError as error:
        check.fail(f"the timing session stopped: {error}")
        return None
    return tech, settings


def check_clocks(check, args):
    session = load_timing(check, args)
    if session is None:
        return
    tech, design = session
    block = design.getBlock()
    timing = Timing(design)
    print(f"corner {args.corner}, {args.database}, {args.spef}, {args.sdc}")

    clock_names = tcl(design, "lmap clock [all_clocks] {get_property $clock name}").split()
    if not clock_names:
        check.fail("the SDC defines no clock")
        return
    if abs(float(tcl(design, "sta::time_sta_ui 1e-12")) - 1.0) > 1e-6:
        check.fail("the timing session does not count time in ps")
        return
    periods = {}
    for clock in clock_names:
        periods[clock] = float(tcl(design, f"get_property [get_clocks {clock}] period"))
        check.note(f"clock {clock}, period {periods[clock]:.1f} ps")
        if tcl(design, f"get_property [get_clocks {clock}] is_propagated") not in ("1", "true"):
            check.fail(f"clock {clock} is ideal (not propagated)")

    # Arrival is taken midway between the early and late rising edge, as signoff measures it.
    def arrival(inst):
        pin = inst.findITerm("CLK")
        early = timing.getPinArrival(pin, Timing.Rise, Timing.Min)
        late = timing.getPinArrival(pin, Timing.Rise, Timing.Max)
        return 1e12 * (early + late) / 2

    roots = {}
    for inst in block.getInsts():
        if is_register(inst):
            roots[inst.getName()] = clock_path(inst.findITerm("CLK"))
    clock_means = collections.defaultdict(list)
    for name, (root, _) in roots.items():
        if root in clock_names:
            clock_means[root].append(name)
    means = {}
    print(f"{'clock':<9} {'registers':>9} {'min ps':>8} {'max ps':>8} {'skew ps':>8} {'mean ps':>8}")
    for clock, names in sorted(clock_means.items()):
        times = {name: arrival(block.findInst(name)) for name in names}
        earliest = min(times, key=times.get)
        latest = max(times, key=times.get)
        skew = times[latest] - times[earliest]
        means[clock] = statistics.mean(times.values())
        print(f"{clock:<9} {len(names):9d} {times[earliest]:8.1f} {times[latest]:8.1f} {skew:8.1f} {means[clock]:8.1f}")
        if skew > CLOCK_SKEW_TARGET:
            check.fail(f"{clock}: register clock skew {skew:.1f} ps is over the specification's "
                       f"{CLOCK_SKEW_TARGET:.0f} ps (earliest {earliest}, latest {latest})")
        if times[latest] > CLOCK_INSERTION_TARGET:
            check.fail(f"{clock}: clock insertion {times[latest]:.1f} ps is over the specification's "
                       f"{CLOCK_INSERTION_TARGET:.0f} ps ({latest})")
    for clock in clock_names:
        if clock not in means:
            check.fail(f"clock {clock} reaches no register")

    print(f"{'interface':<10} {'clock':<9} {'registers':>9} {'min ps':>8} {'max ps':>8} {'skew ps':>8} {'mean ps':>8} {'off mean':>8} {'bar':>6}")
    for pattern in INTERFACES:
        ports = [bterm for bterm in block.getBTerms() if fnmatch.fnmatchcase(bterm.getName(), pattern)]
        registers = set()
        for bterm in ports:
            if bterm.getIoType() == "INPUT":
                registers |= capture_registers(bterm)
            else:
                registers |= launch_registers(bterm)
        if not registers:
            check.fail(f"no register found at the {pattern} ports ({len(ports)} of them)")
            continue
        by_clock = collections.defaultdict(list)
        unclocked = []
        no_tree = []
        for name in sorted(registers):
            root, buffers = roots[name]
            if root is None:
                unclocked.append(name)
                continue
            if buffers == 0:
                no_tree.append(name)
            by_clock[root].append(arrival(block.findInst(name)))
        if unclocked:
            check.fail(f"{pattern}: {len(unclocked)} of {len(registers)} registers get no clock from a port ({unclocked[0]})")
        if no_tree:
            check.fail(f"{pattern}: {len(no_tree)} of {len(registers)} registers are clocked with no tree from the port ({no_tree[0]})")
        for clock, times in sorted(by_clock.items()):
            if clock not in periods:
                check.fail(f"{pattern}: registers clocked from port {clock}, which carries no clock")
                continue
            bar = max(PORT_SKEW_SHARE * periods[clock], PORT_SKEW_LEAST)
            offset = max(abs(time - means[clock]) for time in times)
            print(f"{pattern:<10} {clock:<9} {len(times):9d} {min(times):8.1f} {max(times):8.1f} "
                  f"{max(times) - min(times):8.1f} {statistics.mean(times):8.1f} {offset:8.1f} {bar:6.1f}")
    check.note("The port registers' table is a report: off mean is the largest distance of a port register")
    check.note("from its clock's mean arrival, which signoff judges against the bar at every corner.")


def main():
    parser = argparse.ArgumentParser(description="The project's own checks on a placed or routed database.")
    parser.add_argument("--settings", default="flow/settings.tcl")
    checks = parser.add_subparsers(dest="check", required=True)

    slvt = checks.add_parser("slvt", help="SLVT share of the standard-cell instances")
    slvt.add_argument("--database", required=True)

    utilization = checks.add_parser("utilization", help="cell and macro area over the core area")
    utilization.add_argument("--database", required=True)
    utilization.add_argument("--stage", choices=["floorplan", "placed", "final"], required=True)

    banned = checks.add_parser("banned", help="instances of the banned cells")
    banned.add_argument("--database", required=True)
    banned.add_argument("--max", type=int, help="fail above this many banned instances")

    clocks = checks.add_parser("clocks", help="register clock skew and insertion, and arrival at the port registers")
    clocks.add_argument("--database", required=True)
    clocks.add_argument("--spef", required=True)
    clocks.add_argument("--corner", choices=["SS", "FF"], required=True)
    clocks.add_argument("--sdc", default="sdc/func.sdc")

    args = parser.parse_args()
    check = Checker(args.check)
    if not os.path.isfile(args.settings):
        check.fail(f"settings {args.settings} do not exist")
        check.finish()
    try:
        if args.check == "clocks":
            check_clocks(check, args)
        else:
            tech, settings = read_settings(check, args.settings)
            print(f"{args.check} {args.database}")
            {"slvt": check_slvt, "utilization": check_utilization, "banned": check_banned}[args.check](check, settings, args)
    except RuntimeError as error:
        check.fail(f"stopped: {error}")
    check.finish()


if __name__ == "__main__":
    main()
