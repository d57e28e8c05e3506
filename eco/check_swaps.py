#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "scripts"))
from kit_update import LIBERTY_NAME, KitError, read_liberty, truth_table  # noqa: E402

FORMS = ("same", "joined", "tied", "decomposed")
PIN_SOURCE = re.compile(r"^(\w+)=(\w+)$")


class SwapError(Exception):
    pass


def read_cells(paths):
    cells = {}
    for path in paths:
        match = LIBERTY_NAME.match(os.path.basename(path))
        if not match:
            raise SwapError(f"{path} is not named as a kit Liberty file")
        if not os.path.isfile(path):
            raise SwapError(f"{path} does not exist")
        read_liberty(path, match.group(1), cells)
    if not cells:
        raise SwapError("no Liberty files given")
    return cells


def pins_of(cells, name):
    if name not in cells:
        raise SwapError(f"{name} is in no Liberty file given")
    pins = cells[name]["pins"]
    inputs = sorted(pin for pin, attributes in pins.items() if attributes.get("direction") == "input")
    outputs = [pin for pin, attributes in pins.items() if attributes.get("direction") == "output"]
    if len(outputs) != 1 or "function" not in pins[outputs[0]]:
        raise SwapError(f"{name} has no single output with a function")
    table = truth_table(pins[outputs[0]]["function"], inputs)
    if table is None:
        raise SwapError(f"the function of {name} reads state and cannot be evaluated")
    return inputs, outputs[0], table


def read_pin_map(text):
    pin_map = {}
    for item in text.split(","):
        match = PIN_SOURCE.match(item)
        if not match:
            raise SwapError(f"cannot read the pin entry '{item}'")
        if match.group(1) in pin_map:
            raise SwapError(f"pin {match.group(1)} is mapped twice")
        pin_map[match.group(1)] = match.group(2)
    return pin_map


# A row is one assignment of the old cell's inputs, bit i for input i in
# sorted order, as in the kit update's truth tables.
def check_pair(cells, old, new, form, pin_map):
    old_inputs, old_output, old_table = pins_of(cells, old)
    chain = new.split("+")
    if form not in FORMS:
        raise SwapError(f"unknown form '{form}'")
    if (form == "decomposed") != (len(chain) == 2) or len(chain) > 2:
        raise SwapError(f"form {form} does not match the new cells {new}")
    gate_inputs, gate_output, gate_table = pins_of(cells, chain[0])
    tail = None
    if len(chain) == 2:
        tail_inputs, tail_output, tail_table = pins_of(cells, chain[1])
        if len(tail_inputs) != 1:
            raise SwapError(f"{chain[1]} after the gate has {len(tail_inputs)} inputs, not one")
        tail = tail_table
        gate_output = tail_output
    if gate_output != old_output:
        raise SwapError(f"output {gate_output} of {new} is not the old output {old_output}")

    unmapped = [pin for pin in gate_inputs if pin not in pin_map]
    if unmapped:
        raise SwapError(f"pin {' '.join(unmapped)} of {chain[0]} is not driven")
    extra = [pin for pin in pin_map if pin not in gate_inputs]
    if extra:
        raise SwapError(f"{chain[0]} has no input {' '.join(extra)}")
    for pin, source in pin_map.items():
        if source not in old_inputs and source not in ("0", "1"):
            raise SwapError(f"pin {pin} is driven from {source}, which is no input of {old}")
    constants = [source for source in pin_map.values() if source in ("0", "1")]
    shared = len(set(pin_map.values())) < len(pin_map)
    expected = {"same": not constants and not shared and all(pin == source for pin, source in pin_map.items()),
                "joined": shared and not constants, "tied": bool(constants), "decomposed": True}
    if not expected[form]:
        raise SwapError(f"the pins {','.join(f'{pin}={source}' for pin, source in pin_map.items())} are not a {form} form")

    for row in range(1 << len(old_inputs)):
        value = {pin: row >> index & 1 for index, pin in enumerate(old_inputs)}
        value["0"], value["1"] = 0, 1
        gate_row = sum(value[pin_map[pin]] << index for index, pin in enumerate(gate_inputs))
        result = gate_table >> gate_row & 1
        if tail is not None:
            result = tail >> result & 1
        if result != old_table >> row & 1:
            inputs = " ".join(f"{pin}={value[pin]}" for pin in old_inputs)
            raise SwapError(f"differs at {inputs} (old {old_table >> row & 1}, new {result})")


def main():
    parser = argparse.ArgumentParser(description="Proves that every swap form in a swap list keeps the cell's function.")
    parser.add_argument("--swaps", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    args = parser.parse_args()

    failures = 0

    def fail(message):
        nonlocal failures
        failures += 1
        print(f"FAIL {message}")

    try:
        cells = read_cells(args.liberty)
    except (SwapError, KitError, OSError) as error:
        fail(error)
        print(f"check_swaps FAILED: {failures} failures")
        sys.exit(1)

    pairs = collections.Counter()
    if not os.path.isfile(args.swaps):
        fail(f"swap list {args.swaps} does not exist")
    else:
        with open(args.swaps) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if len(words) != 6:
                    fail(f"{args.swaps}:{number}: cannot read '{line.strip()}'")
                    continue
                pairs[tuple(words[1:5])] += 1
        if not pairs and not failures:
            fail(f"swap list {args.swaps} holds no swaps")

    for (old, new, form, pins), count in sorted(pairs.items()):
        described = f"{old} -> {new} {form} {pins}"
        try:
            check_pair(cells, old, new, form, read_pin_map(pins))
        except (SwapError, KitError) as error:
            fail(f"{described}: {error}")
            continue
        print(f"     {described}: same function, {count} swaps")

    if failures:
        print(f"check_swaps FAILED: {failures} failures")
        sys.exit(1)
    print(f"check_swaps passed: {len(pairs)} swap forms, {sum(pairs.values())} swaps")


if __name__ == "__main__":
    main()
