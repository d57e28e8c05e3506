import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "scripts"))
from check_layout import Checker, cell_class, open_database, read_settings  # noqa: E402

BUDGET_SHARE = 8.0                 # percent of the start's standard-cell instances
CELL_NAME = re.compile(r"^([A-Z0-9]+?)x(\d*(?:p\d+)?)([a-z]*)_ASAP7_75t_(L|R|SL)$")
CHANGE_KINDS = ("resizes", "Vt changes", "other masters", "pin swaps", "buffers", "ties", "decompositions", "other added",
                "removed")


def read_banned(check, path):
    if not os.path.isfile(path):
        check.fail(f"banned list {path} does not exist")
        return None
    with open(path) as handle:
        names = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
    if not names:
        check.fail(f"banned list {path} names no cells")
        return None
    return names


def read_swaps(check, path):
    if not os.path.isfile(path):
        check.fail(f"swap list {path} does not exist")
        return None
    swaps = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 6:
                check.fail(f"{path}:{number}: cannot read '{line.strip()}'")
                return None
            name, old, new, form, _, added = words
            swaps[name] = {"old": old, "new": new.split("+"), "form": form, "added": None if added == "-" else added}
    return swaps


def cells_of(block):
    """Standard cells by name, with master, location, orientation and the net on each signal pin; taps, fillers,
    decaps and macros left out."""
    cells = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if cell_class(master) == "cell":
            pins = {}
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is not None and iterm.getSigType() not in ("POWER", "GROUND"):
                    pins[iterm.getMTerm().getName()] = net.getName()
            cells[inst.getName()] = (master.getName(), inst.getLocation(), inst.getOrient(), pins)
    return cells


# A pin swap keeps the master and the nets, and exchanges the nets of some
# pins. Buffering moves a pin to a new net instead, and the buffer counts.
def pins_swapped(start_pins, pins):
    return pins != start_pins and pins.keys() == start_pins.keys() and sorted(pins.values()) == sorted(start_pins.values())


def parts(name):
    match = CELL_NAME.match(name)
    return match.groups() if match else (name, "", "", "")


def master_change(old, new):
    old_base, old_drive, old_tail, old_vt = parts(old)
    new_base, new_drive, new_tail, new_vt = parts(new)
    if old_base != new_base:
        return "other masters"
    if (old_drive, old_tail) == (new_drive, new_tail) and old_vt != new_vt:
        return "Vt changes"
    return "resizes"


def added_kind(name, master, tie_names, inverter_names):
    base = parts(master)[0]
    if name in tie_names:
        return "ties"
    if name in inverter_names:
        return "decompositions"
    if base in ("TIEHI", "TIELO"):
        return "ties"
    if base in ("BUF", "INV") or base.startswith("HB"):
        return "buffers"
    return "other added"


def main():
    parser = argparse.ArgumentParser(description="Counts the ECO's changes against the start database and the budget.")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--start", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--banned", required=True)
    parser.add_argument("--swaps", required=True)
    parser.add_argument("--list", type=int, default=20, help="changed and banned instances listed by name")
    args = parser.parse_args()

    check = Checker("count_changes")
    tech, settings = read_settings(check, args.settings)
    banned = read_banned(check, args.banned)
    swaps = read_swaps(check, args.swaps)
    start_block = open_database(check, settings, args.start)
    eco_block = open_database(check, settings, args.eco)
    if None in (banned, swaps, start_block, eco_block):
        check.finish()
    start = cells_of(start_block)
    eco = cells_of(eco_block)
    print(f"start {args.start}: {len(start)} standard-cell instances")
    print(f"eco   {args.eco}: {len(eco)} standard-cell instances")

    # BANNED CELLS LEFT
    left = sorted(name for name, (master, _, _, _) in eco.items() if master in banned)
    for name in left[:args.list]:
        check.note(f"banned: {name} {eco[name][0]}")
    if left:
        check.fail(f"{len(left)} banned instances left in the ECO database")
    else:
        check.note("no banned instance left")

    # CHANGES
    tie_names = {swap["added"] for swap in swaps.values() if swap["form"] == "tied" and swap["added"]}
    inverter_names = {swap["added"] for swap in swaps.values() if swap["form"] == "decomposed" and swap["added"]}
    changes = collections.defaultdict(list)
    swapped = []
    resized_swaps = 0
    moved = {"unchanged": 0, "changed": 0}
    for name, (master, location, orient, pins) in eco.items():
        if name not in start:
            changes[added_kind(name, master, tie_names, inverter_names)].append(name)
            continue
        start_master, start_location, start_orient, start_pins = start[name]
        if master == start_master and pins_swapped(start_pins, pins):
            changes["pin swaps"].append(name)
        if master != start_master:
            swap = swaps.get(name)
            if swap and start_master in banned and swap["old"] == start_master:
                swapped.append(name)
                # A cell that repair resized after its swap is still a one-for-one swap.
                resized_swaps += master != swap["new"][0]
            else:
                changes[master_change(start_master, master)].append(name)
        if (location, orient) != (start_location, start_orient):
            moved["changed" if master != start_master else "unchanged"] += 1
    changes["removed"] = [name for name in start if name not in eco]

    forms = collections.Counter(swaps[name]["form"] for name in swapped)
    print(f"one-for-one swaps: {len(swapped)} ({', '.join(f'{count} {form}' for form, count in sorted(forms.items()))}), "
          f"{resized_swaps} of them resized after the swap")
    changed = 0
    for kind in CHANGE_KINDS:
        changed += len(changes[kind])
        print(f"{kind:<16} {len(changes[kind]):7d}  {' '.join(sorted(changes[kind])[:args.list])}")
    share = 100.0 * changed / len(start) if start else 100.0
    print(f"changed beyond the swaps: {changed} of {len(start)} start instances, {share:.2f}% "
          f"(budget {BUDGET_SHARE:.0f}%, {int(len(start) * BUDGET_SHARE / 100)} instances)")
    print(f"moved: {moved['changed']} changed or swapped cells, {moved['unchanged']} unchanged cells")
    if share > BUDGET_SHARE:
        check.fail(f"changed share {share:.2f}% is over the {BUDGET_SHARE:.0f}% budget")
    check.finish()


if __name__ == "__main__":
    main()
