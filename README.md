# Boninite-SCB

Boninite-SCB is the loss-detection scoreboard of one 400 Gb/s port of an RDMA NIC's transmit path.
It keeps a record of every packet sent and not yet acknowledged (up to 4,096 records over 1,024
connections) on per-connection linked lists, walks a list on each acknowledgment to retire,
mark and declare lost, and runs a tail-loss probe timer per connection. It is built flat in ASAP7
for 900 MHz with 24 SRAM macros. The specification is in `doc/spec.rst`, the port and register
behaviour in `doc/interface.rst`.

![Final layout, run 25](runs/figures/final_25.png)

**Status: not signed off (SIGNOFF FAIL in the latest run).** The RTL is frozen at 337063f, with the
outline fixed at 583.200 x 116.640 um (die 587.520 x 120.960 um, 48.00% utilization, 5:1). The
latest full sign-off run, run 25, is of the frozen RTL with the flow of 237ec18: run 23's routed
database through the shift-mode hold repair, the func repair with the clock tree kept out of the
repairs, detailed routing of the changed nets and the scan nets alone (2 violations left), and the
final stage. The command passes 20 checks, DRC and LVS among them (0 shorts, 0 opens), and its
verdict is FAIL for three reasons that the pending list did not hold: the DRC and LVS rows had
nothing left under them and are now removed, and 26 supply pins of the fabric clock's 13 delay
buffers were left unconnected, which also stopped the IR check. The ECO's dont-touch marks on the
clock tree made `global_connect` skip those buffers. 1f31a4b and ced326b connect them; the final
stage run again with them (run 25b) passes the grid and gives 1.19% and 1.34% of IR drop, but that
flow has not been through a full sign-off. Open, all on the pending list:
setup at SS by 257.5 ps, hold by up to 17.6 ps in `func` and 73.9 ps in `shift`, slew at 711
pins, clock-pin slew at 22 pins, one port register's skew and 2 router markers. Its figures are
in `runs/signoff.csv`. Each figure below names its run and commit; the runs are described in
`runs/runs.rst`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup at SS at placement, 5% OCV, core_clk 1.111 ns | within 5% of the period (WNS >= -56 ps) | -3.2 ps, TNS -18 ps, 11 endpoints, ideal clocks (met) | run 17, 337063f (RTL), 5944f27 |
| Setup at SS, routed, extracted | WNS >= 0 | -257.5 ps, TNS -58.3 ns, 1,400 endpoints; TT -2.7 ps (1 endpoint), FF met (sign-off; missed, listed). -116.7 ps after the ECO's repairs, before its routing (own estimate). Run 21: -218 ps | run 25, 337063f, 237ec18 |
| Hold at SS, TT and FF | met | func: -4.5 ps at SS (2 endpoints), -14.0 ps at TT (3), -17.6 ps at FF (24); shift: -73.9 ps at SS (149), -44.6 ps at TT, -50.3 ps at FF (131) (sign-off; missed, listed). Run 21: func -49 ps | run 25, 337063f, 237ec18 |
| Static IR drop per rail | <= 2% | 1.19% VDD, 1.34% VSS with the plan's bump feed (sign-off's grid, power and IR checks on run 25's routed database with the final stage of ced326b; met). Not measured in run 25's full sign-off (13 buffers without supplies) | run 25b, 337063f, ced326b |
| DRC and LVS | clean | deck passes (258 rules); LVS 0 shorts, 0 of 140,913 nets open; the router's checker has 2 markers (M3 spacing beside VSS) (sign-off) | run 25, 337063f, 237ec18 |
| Clock-pin slew at TT | <= 60 ps | 91.9 ps, 22 of 15,001 pins over (sign-off; missed, listed). Run 21: 99.8 ps at 34 | run 25, 337063f |
| Port registers from the mean clock arrival | <= 55.6 ps | 67.7 ps at SS, 1 of 945 over (u_req_fifo.full_reg) (sign-off; missed, listed). Run 21: 85.0 ps, 156 over | run 25, 337063f |
| Register clock skew and insertion at SS (specification, section Clocks and modes) | <= 50 ps, <= 400 ps | core_clk 181.1 ps and 697.5 ps; fab_clk 66.4 ps and 632.7 ps (project's clock check; missed, listed) | run 25, 337063f |
| Sends accepted per 1,000 cycles, workload | >= 990 | 995 | bench `workload`, 337063f |
| Lone acknowledgment, state update and release | <= 10 cycles | 10 cycles for a record alone and 10 for a record with a successor (met, at the bound) | `make check-bench-bounds`, run 25 |
| Next record read of a walker | <= 2 cycles | 2 cycles at most over the workload's reads, and an RTL assertion held in all twelve runs | `make check-bench-bounds`, run 25 |
| SLVT share of instances | <= 25% | 2.55% (3,564 of 139,761 standard-cell instances) in the final database | run 25, 337063f |
| Utilization at floorplan | 48% | 48.00% (core 583.2 x 116.6 um, fixed at freeze); 53.68% in the final database | run 25, 337063f |
| Standard cells | about 48,000 | 104,149 at synthesis, eight walkers (plan corrected in the specification, section Size) | run 15, 337063f |
| Banned cells of the kit update (exposure) | counted | 23,391 at synthesis; 22,876 on the final database (13,002 INVx1, 9,851 four-input AOI and OAI, 23 SLVT XOR and XNOR) | run 15 (synthesis), run 25 (final), 337063f |
| Kit-update ECO, trial on a routed database | 0 banned, <= 8% changed | 0 banned left; 5.91% changed beyond the swaps (7,930 of 134,149); setup -230.9 ps on the updated RC before routing; not routed | run 27, scripts of 47595e2 to d467e3d |
| Testbench coverage | >= 90% | lines and branches above 90% (sign-off coverage check passes) | run 25, 337063f |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | run 25, 337063f |

## What is closed and what is open

Closed:
- Specification, interface, review table and integration notes (`doc/`).
- Protocol models of the messages and of the connection-state pipeline (`make model`).
- RTL of every unit at full size, frozen at 337063f, and the self-checking testbench with its
  reference model. Bench, coverage, mutants, gate-level simulation, equivalence and crossings
  pass at sign-off (run 25).
- The workload's send rate (995 per 1,000 cycles against 990).
- The chase and lone-acknowledgment bounds, measured by a harness outside the sign-off bench
  (`make check-bench-bounds`).
- Placed timing at SS (run 17).
- Constraints for `func` and `shift`; synthesis, floorplan, power grid, placement, scan stitching,
  clock tree, routing, ECO (shift-mode hold repair, func repair with the clock tree kept, then
  detailed routing of the changed nets and the scan nets) and final stages under make, each keyed
  on the content of its inputs.
- DRC and LVS at sign-off (run 25), and detailed routing that converges: the ECO's routing stage
  ends with 2 violations in 56 minutes (runs 24 and 25; the full reroute of run 21 left 245 after
  3 hours).
- The project's own checks, each with a failing case that CI runs: scan shift in all eight chains,
  four-state, SLVT share, utilization, banned cells, register clock skew and insertion against the
  specification's targets, and the chase and lone bounds. In run 25 all pass except the clock
  check, which fails on the tree's skew and insertion. The port-register table that the clock check
  prints is a report, since sign-off judges port skew.
- The kit update, made at build time from the installed kit and checked against it with failing
  cases (`make kit-update check-kit-update`), and a trial ECO with its swap check and change count
  (`make kit-trial`, run 27).

Open (each also in `signoff/pending`):
- Setup at SS misses by 257.5 ps (run 25). The worst path is a walker's write-lane request into
  the enable of the state pipeline's clock gate `u_w2_gate`, whose clock arrives 138 ps before the
  launching register's. The ECO's routing also lengthened 471 rerouted nets to two or more times
  their earlier length, which moved setup from -116.7 ps after the repairs to -257.5 ps and gives
  the worst slew and capacitance.
- Hold in `shift` misses by 73.9 ps at SS: the shift-mode repair meets it, and the func repair
  that follows resizes cells on the same paths. Hold in `func` misses by up to 17.6 ps.
- Clock tree: skew and insertion far over the specification's targets, clock-pin slew at 22
  pins, one port register. Copies of each clock gate per leaf cluster and gates hung on the
  register leaves were tried and not kept (run 26).
- Floorplan: each bank's arbiter and engine cells are placed in the hub, 100 to 250 um from their
  macro. Fences for them stopped the global placer (run 26).
- A full sign-off with the supply fix (run 25b passed the grid and IR checks alone).
- Slew at 711 pins at SS; the repairs' wire length is to be set from the extracted nets (about
  80 um, from run 24's final database).
- The kit-update ECO on the signed-off database, its sign-off level and the hand-off views; run 27
  is a trial on run 23's routed database only.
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
| `make signoff` | Rebuilds to GDS and runs the full sign-off and the project's own checks (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`; `ECO=0` signs off the routing stage's database without the ECO). From an empty build folder, synthesis to the ECO's repairs took about 4 hours 45 minutes on 15 cores, 3 hours 14 minutes of it in routing (run 23); the ECO's routing of its changed nets takes about 56 minutes and the final stage 10 (run 25); sign-off took about 90 minutes in run 25, and needs the machine's memory to itself while a detailed routing runs |
| `make kit-update` | Writes the updated kit of the ECO under `build/kit_update/` from the installed kit (banned cells, the ECO's dont-use list, layer RC and extraction rules with 10% more M2 to M5 capacitance); `make check-kit-update` compares it with the installed kit |
| `make kit-trial` | A trial of the kit-update ECO on a routed database (`START_DB`, by default the routing stage's): extraction with the updated rules, swaps of the banned cells and their function check, a bounded repair, and the change count against 8% |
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
