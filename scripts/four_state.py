#!/usr/bin/env python3
import argparse
import os
import sys
import time

from scan_shift import BUILD_DIR, MACRO_MODELS, ROOT, Failure, cell_models, icarus, prepare_netlist


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of a netlist from power-up through reset.")
    parser.add_argument("netlist", nargs="?", default=os.path.join(BUILD_DIR, "1_synth", "1_synth.v"))
    parser.add_argument("--never-reset", choices=["core_rst_n", "fab_rst_n"],
                        help="hold this reset inactive from power-up")
    parser.add_argument("--work", default=os.path.join(BUILD_DIR, "four_state"))
    parser.add_argument("--lib-dir", default=os.path.join(BUILD_DIR, "lib"))
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    start = time.time()

    netlist, text = prepare_netlist(args.netlist, args.work, None)
    models = cell_models(text, args.work, args.lib_dir)
    plusargs = [f"+never_reset={args.never_reset}"] if args.never_reset else []
    sources = [os.path.join(ROOT, "scripts", "four_state.sv"), models] + MACRO_MODELS + [netlist]
    output = icarus(args.work, sources, "four_state_tb", plusargs, args.timeout)

    lines = [line for line in output.splitlines() if line.split(" ")[0] in
             ("RESET", "ACTIVE", "NOT", "UNKNOWN", "UNDER", "CHECKED", "FOUR-STATE")]
    for line in lines:
        print(line)
    for line in lines:
        if line.startswith("UNKNOWN "):
            print(f"FAIL {line.split()[1]} is unknown after reset")
        if line.startswith("UNDER RESET"):
            print("FAIL ahb_readyout or ahb_resp wrong under fab_rst_n")
        if line.startswith("NOT ACTIVE"):
            print("FAIL the core did not become active")
    print(f"{os.path.basename(netlist)} simulated in {time.time() - start:.0f} s")
    if not lines or lines[-1] != "FOUR-STATE PASS":
        print("four-state simulation FAILED")
        return 1
    print("four-state simulation passed")
    return 0

if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"FAIL {failure}")
        print("four-state simulation FAILED")
        sys.exit(1)
