# Boninite-SCB

Boninite-SCB is the loss-detection scoreboard of one 400 Gb/s port of an RDMA NIC's transmit path.
It keeps a record of every packet sent and not yet acknowledged (up to 4,096 records over 1,024
connections) on per-connection linked lists, walks a list on each acknowledgment to retire,
mark and declare lost, and runs a tail-loss probe timer per connection. It is built flat in ASAP7
for 900 MHz with 24 SRAM macros. The specification is in `doc/spec.rst`, the port and register
behaviour in `doc/interface.rst`.

![Final layout, run 21](runs/figures/final_21.png)

**Status: not signed off (SIGNOFF OPEN).** The RTL is frozen at 337063f, with the outline fixed at
583.200 x 116.640 um (die 587.520 x 120.960 um, 48.00% utilization, 5:1). The latest full sign-off
run, run 21, is of the frozen RTL on the committed flow: run 20's routed database (clock tree with
wide leaves split, 41d2dcc) after the ECO stages of 3919fa6 (shift-mode hold repair, func repair on
the extracted wires, then the whole design routed again) and the final stage. The command passes 22
checks (function, logic, crossings, grid, placement, macros, power and static IR among them) and
leaves six open, all on the pending list: setup at SS by 218 ps, hold by 47 to 49 ps in `func` and
up to 70 ps in `shift`, clock-pin slew at TT at 34 pins and the port registers' skew, slew at 639
pins, DRC (2 markers in the deck's sample), LVS (45 shorts) and routing (233 checker markers) from
the 245 violations that detailed routing leaves beside the state pairs. Its figures are in
`runs/signoff.csv`. Placed setup at SS misses by 3.2 ps (run 17), inside the 56 ps allowed at
placement. Run 23 rebuilt the design from an empty build folder with the flow of adc8f2c and gave
run 20's and 21's figures at every stage up to the ECO's repairs; its new stage, which routes only
the changed nets, had 5,651 violations after two iterations (routing every net: 31,535), but
stopped on a pin without access point and did not finish, so it has no sign-off figures yet. Each
figure below names its run and commit; the runs are described in `runs/runs.rst`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup at SS at placement, 5% OCV, core_clk 1.111 ns | within 5% of the period (WNS >= -56 ps) | -3.2 ps, TNS -18 ps, 11 endpoints, ideal clocks (met) | run 17, 337063f (RTL), 5944f27 |
| Setup at SS, routed, extracted | WNS >= 0 | -218 ps, TNS -40.3 ns, 1,364 endpoints (sign-off; missed, listed); -152.6 ps after the ECO's repairs, before the reroute (own extraction). Run 19: -225 ps | run 21, 337063f, 3919fa6; run 19 |
| Hold at SS, TT and FF | met | func: -49 ps at SS, -48 ps at TT, -47 ps at FF (1,691 endpoints); shift: -70 ps at SS, -53 ps at FF (1,807 endpoints). Both modes met after the ECO's repairs and missed again after the reroute (sign-off; missed, listed) | run 21, 337063f, 3919fa6 |
| Static IR drop per rail | <= 2% | 1.20% VDD, 1.34% VSS with the plan's bump feed (sign-off, met) | run 21, 337063f |
| DRC and LVS | clean | 245 router violations after 14 iterations of the reroute and 233 router-checker markers, 228 of them beside the state pairs' channels; the deck fails 1 of 4 judged items (M4.S.2, 2 markers in its sample); 45 shorts at LVS (sign-off; missed, listed) | run 21, 337063f |
| Clock-pin slew at TT | <= 60 ps | 99.8 ps, 34 of 15,001 pins over, with the wide leaves split (run 19, before the split: 277 ps, 570 pins) (sign-off; missed, listed) | run 21, 337063f, 41d2dcc |
| Port registers from the mean clock arrival | <= 55.6 ps | 85.0 ps at SS, 156 of 945 over; 60.7 ps at TT (sign-off; missed, listed). Run 19: 56.9 ps, 1 over | run 21, 337063f |
| Sends accepted per 1,000 cycles, workload | >= 990 | 995 | bench `workload`, 337063f |
| Lone acknowledgment, state update and release | <= 10 cycles | 10 cycles for a record alone and 10 for a record with a successor (met, at the bound) | `make check-bench-bounds`, 337063f |
| Next record read of a walker | <= 2 cycles | 2 cycles at most over the workload's reads, and an RTL assertion held in all twelve runs | `make check-bench-bounds`, 337063f |
| SLVT share of instances | <= 25% | 2.55% (3,564 of 139,507 standard-cell instances) in the final database | run 21, 337063f |
| Utilization at floorplan | 48% | 48.00% (core 583.2 x 116.6 um, fixed at freeze) | run 17, 337063f |
| Standard cells | about 48,000 | 104,149 at synthesis, eight walkers (plan corrected, listed) | run 15, 337063f |
| Banned cells of the kit update (exposure) | counted | 23,391 at synthesis (13,541 INVx1, 9,850 four-input AOI and OAI); 22,876 on the final database, hold and repair buffers included | run 15 (synthesis), run 21 (final), 337063f |
| Testbench coverage | >= 90% | lines and branches above 90% (sign-off coverage check passes) | `make test`, 337063f |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | `make test`, 337063f |

## What is closed and what is open

Closed:
- Specification, interface, review table and integration notes (`doc/`).
- Protocol models of the messages and of the connection-state pipeline (`make model`).
- RTL of every unit at full size, frozen at 337063f, and the self-checking testbench with its
  reference model. Bench, coverage and mutants pass (`make test`).
- The workload's send rate (995 per 1,000 cycles against 990).
- The chase and lone-acknowledgment bounds, measured by a harness outside the sign-off bench
  (`make check-bench-bounds`).
- Placed timing at SS (run 17).
- Constraints for `func` and `shift`; synthesis, floorplan, power grid, placement, scan stitching,
  clock tree, routing, ECO (shift-mode hold repair, func repair, then detailed routing of the
  changed nets) and final stages under make, through a full sign-off run of the frozen RTL (run 21,
  SIGNOFF OPEN, with the ECO of 3919fa6, which routed the whole design again); the
  project's own checks (scan shift and four-state simulations, SLVT share, utilization, banned
  cells, clock skew and insertion at the port registers, chase and lone bounds), each with a
  failing case that CI runs, all passing in run 21's sign-off (scan shift in all eight chains,
  four-state, SLVT share, utilization, banned cells, the port-register clock report, and the chase
  and lone bounds at 2, 10 and 10 cycles).
- Static IR drop and power at sign-off (run 21).

Open (each also in `signoff/pending`):
- Routed timing (run 21). Setup at SS misses by 218 ps at 1,364 endpoints. The worst path is a
  walker's write-lane request into the enable of the state pipeline's clock gate `u_w2_gate`,
  whose clock stands a whole gated subtree ahead of its registers; most of the others lose 80 to
  160 ps to skew between the register tree and the gated branches or the macros. Balancing the
  branches by measured arrival did not help (run 22). Hold misses by 47 to 49 ps in `func` and up
  to 70 ps in `shift`.
- The ECO's repairs meet hold in both modes and bring setup to -153 ps on the extracted wires
  (runs 21 and 23), but in run 21 the reroute that followed, which routed every net again, clocks
  included, took two and a half hours and gave the hold misses and 66 ps of setup back. Detailed
  routing that kept the existing wires had counted about six million violations, because
  extraction had removed the router's patch wires from the databases that the ECO stages wrote
  (run 23's record). Since adc8f2c the ECO extracts in a session of its own and routes only the
  changed nets (`7_eco_route`); run 23 is the first run of that stage, and it has not yet been
  through the final stage or sign-off.
- Detailed routing leaves 245 violations after the reroute (run 21; run 19: 147), beside the
  channels inside the two state pairs, and the sign-off's router checker, deck DRC and LVS find them
  there (233 markers, 2 deck markers in its sample, 45 shorts). Soft placement blockages there (run
  16) cost 125 ps of placed slack and half again the overflow, so they were not kept.
- Slew: 639 pins over at SS (run 21), the worst at crossbar gate inputs on repair buffers' nets
  that span about 100 um.
- Clocks (run 21): the leaf split brought clock-pin slew at TT from 277 ps at 570 pins (run 19) to
  99.8 ps at 34 pins, the worst on a walker leaf; the port registers now lie up to 85.0 ps from the
  mean arrival at SS (156 of 945 over 55.6 ps; run 19: 56.9 ps, 1 over). Moving late port registers
  up the tree was tried and dropped (run 15's record).
- Run 18's sign-off run, of run 15 without its ECO, ended after 28 checks when the machine's
  memory ran out with a detailed routing beside it; its figures are in its record, not in
  `runs/signoff.csv`.
- Size: 104,149 cells against the requirements' estimate of 48,000. The specification (section
  Size) corrects the plan to about 104,000 with eight walkers; the size limit of 96,000 is a
  ceiling, which the size check allows 1.5 times.
- Three mutants of the 30 survive, none of which changes anything the specification defines at
  the ports: a lost merge in a deadline queue (the newer value still lands last), a read enable
  whose extra reads no output uses, and in the walker a hold value of `reread` in a branch where it
  is always 1. One of the 20 control mutants survives for the same reason as the last.
- A send stream that cycles over more than 7 connections of one state macro gets one send every
  two cycles. The specification (section Write buffer depth) states this limit and its cause,
  and the queue model follows the RTL's rules. The bench checks four and sixteen connections.

## Building

The flow needs Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`, plus the `signoff` command, which is the
project's sign-off. `make` rebuilds everything from the committed files into `build/`. Each stage
is keyed on the content of its inputs (`build/keys/`), so a new checkout keeps a build folder's
results, and `make -n` shows what a run would redo.

| Command | What it does |
|---|---|
| `make ci` | The test command: `make test`, the flow through placement and scan stitching, the early sign-off checks on the placed database, the floorplan check, and the failing cases of the project's own checks |
| `make test` | `signoff run signoff/boninite_scb.toml --only lock,design,bench,coverage,mutants` |
| `make bench` | The testbench runs alone (Verilator) |
| `make synth floorplan pdn place scan cts route shift-hold eco eco-route final` | The flow stages, each saving a checkpoint under `build/` |
| `make signoff` | Rebuilds to GDS and runs the full sign-off and the project's own checks (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`; `ECO=0` signs off the routing stage's database without the ECO). From an empty build folder, synthesis to the ECO's repairs took about 4 hours 45 minutes on 15 cores, 3 hours 14 minutes of it in routing (run 23); sign-off took 77 minutes more in run 21, and needs the machine's memory to itself while a detailed routing runs |
| `make kit-update` | Writes the updated kit of the ECO under `build/kit_update/` from the installed kit (banned cells, the ECO's dont-use list, layer RC and extraction rules with 10% more M2 to M5 capacitance); `make check-kit-update` compares it with the installed kit |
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
| `scripts/` | Bench runner, queue model, floorplan, scan, four-state and layout checks |
| `tests/cases/` | Bad inputs on which the project's own checks must fail |
| `doc/` | Specification and notes |
| `runs/` | Table of runs and a record of each run that decided something |
