# Boninite-SCB

Boninite-SCB is the loss-detection scoreboard of one 400 Gb/s port of an RDMA NIC's transmit path.
It keeps a record of every packet sent and not yet acknowledged (up to 4,096 records over 1,024
connections) on per-connection linked lists, walks a list on each acknowledgment to retire,
mark and declare lost, and runs a tail-loss probe timer per connection. It is built flat in ASAP7
for 900 MHz with 24 SRAM macros. The specification is in `doc/spec.rst`, the port and register
behaviour in `doc/interface.rst`.

![Placed layout](runs/figures/place.png)

**Status: not signed off.** The design is at its first full-size placement, and no clock tree,
routing or full sign-off run exists yet. Each figure below names its run and commit; the runs are
described in `runs/runs.rst`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, 5% OCV, core_clk 1.111 ns | WNS >= 0 | -1,441 ps at placement, ideal clocks (missed, listed) | run 03, ee45d58 |
| Hold at SS and FF | met | not run (no clock tree yet) | |
| Sends accepted per 1,000 cycles, workload | >= 990 | 980 (missed, listed) | bench `workload`, d763d10 |
| Lone acknowledgment, state update and release | <= 10 cycles | not measured directly (open): at the ports a send is taken 13 cycles after a lone acknowledgment frees the last record (alone) and 11 (with a successor), which includes the free-list and ready latency; the bench bounds this at 16 | bench `lone`, d763d10 |
| Next record read of a walker | <= 2 cycles | RTL assertion, held in all twelve runs | bench, d763d10 |
| SLVT share of instances | <= 25% | 0% after placement | run 03, ee45d58 |
| Static IR drop per rail | <= 2% | not run | |
| Utilization at floorplan | 48% | 47.99% (core 569.4 x 114.5 um) | run 03, ee45d58 |
| Standard cells | about 48,000 | 93,269 at synthesis, eight walkers (plan corrected, listed) | run 03, ee45d58 |
| Banned cells of the kit update (exposure) | counted | 11,296 at synthesis (9,250 INVx1, 2,046 four-input AOI/OAI) | run 03, ee45d58 |

## What is closed and what is open

Closed:
- Specification, interface, review table and integration notes (`doc/`).
- Protocol models of the messages and of the connection-state pipeline (`make model`).
- RTL of every unit at full size, the self-checking testbench with its reference model.
- Constraints for `func` and `shift`, synthesis, floorplan, power grid and placement scripts.

Open (each also in `signoff/pending`):
- Placed timing: core_clk misses by several hundred ps at SS (chase returns from the east bank
  group, the send path's link selection, the walker's return cycle). The issue's aim of -56 ps is
  not met.
- Global routing overflows in the hub around the state macros.
- The workload accepts 980 sends per 1,000 cycles, against 990.
- Size: 93,269 cells against the plan's 48,000. The locked limits give a planned size of 96,000,
  which does not match the requirements.
- Not yet run: mutants and coverage (the bench passed all twelve runs only at the last commit),
  scan stitching, clock trees, routing, GDS, the full sign-off run and the project's own scripts
  (scan shift simulation, four-state simulation, SLVT share, skew, IR).
- The lone-acknowledgment bound of 10 cycles is not asserted inside the design; the bench bounds it
  at the ports only.

## Building

The flow needs Yosys (with read_slang), OpenROAD, Verilator, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, plus the `signoff` command, which is the project's
sign-off. `make` rebuilds everything from the committed files into `build/`.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off checks lock, design and bench, the flow through placement, the early sign-off checks on the placed database, and the floorplan check |
| `make test` | `signoff run signoff/boninite_scb.toml --only lock,design,bench` |
| `make bench` | The testbench runs alone (Verilator) |
| `make synth floorplan pdn place` | The flow stages, each saving a checkpoint under `build/` |
| `make model` | The Murphi models (needs the Debian package rumur; not part of CI) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` behavioural models of the SRAM macros |
| `tb/` | Top-level testbench and reference model |
| `model/` | Murphi protocol models |
| `sdc/` | Constraints by mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `scripts/` | Bench runner, queue model, floorplan check |
| `doc/` | Specification and notes |
| `runs/` | Table of runs and a record of each run that decided something |
