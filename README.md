# Boninite-SCB

Boninite-SCB is the loss-detection scoreboard of one 400 Gb/s port of an RDMA NIC's transmit path.
It keeps a record of every packet sent and not yet acknowledged (up to 4,096 records over 1,024
connections) on per-connection linked lists, walks a list on each acknowledgment to retire,
mark and declare lost, and runs a tail-loss probe timer per connection. It is built flat in ASAP7
for 900 MHz with 24 SRAM macros. The specification is in `doc/spec.rst`, the port and register
behaviour in `doc/interface.rst`.

![Final layout, run 35](runs/figures/final_35.png)

**Status: not signed off. The last RTL change (50bfb34) is laid out in run 38 into detailed routing, which the landing ended in its iteration 13 of 14; its routing, ECO round, final stage, hand-off views and sign-off have not run. The last finished layout is run 35 (RTL 9078c54), whose sign-off run was stopped before its verdict.**
The RTL was frozen at 337063f and then repaired for the faults that the review table lists under
Tests of the frozen RTL at its ports (P1 to P10). 50bfb34 takes the forcing of `ahb_readyout`
under a fabric reset from `fab_rst_n` itself, where 9078c54 took it from the first stage of the
reset's synchronizer, which fails sign-off's crossings check. The crossings check passes on the
synthesized netlist of 50bfb34, and the bench, coverage and mutants pass on its RTL. Run 38 lays
50bfb34 out from an empty build folder with the flow of run 35, and its figures up to the tree
stage equal those of run 37, which was lost before detailed routing ended. The figures below are
of run 35 (RTL 9078c54, which differs from 50bfb34 only in that forcing term) unless they name
another run. `runs/signoff.csv` still holds run 28's figures. The outline is fixed at
583.200 x 116.640 um (die 587.520 x 120.960 um, 48% utilization, 5:1). The runs are described in
`runs/runs.rst`.

The kit-update ECO has been run, routed and signed off as its own level only on run 28's final
database (frozen RTL 337063f; run 31, SIGNOFF FAIL with 26 checks passed; its misses are listed).
It has not run on run 35.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup at SS at placement, 5% OCV, core_clk 1.111 ns | within 5% of the period (WNS >= -56 ps) | -7.4 ps, TNS -0.04 ns, 9 endpoints, ideal clocks (met); run 35 on 9078c54: -11.8 ps | run 38, 50bfb34 |
| Setup at SS, routed, extracted | WNS >= 0 | -193.7 ps, TNS -20.5 ns, 630 of 33,850 endpoints; TT and FF met (sign-off; missed, listed; estimates, since the macros' timing is typical only with a 10% derate). Run 28 on 337063f: -223.9 ps | run 35, 9078c54 |
| Hold at SS, TT and FF | met | met in func and shift at every corner (sign-off; estimates, as for setup). Run 28: -27.4 ps | run 35, 9078c54 |
| Static IR drop per rail | <= 2% | passes at sign-off with the plan's bump feed (the per-rail figures were not read before the run was stopped); run 28: 1.20% VDD, 1.34% VSS | run 35, 9078c54 |
| DRC and LVS | clean | deck passes on 154 of the die's 767 windows; LVS passes (metal and vias traced to the cells' pins, no devices); sign-off, met | run 35, 9078c54 |
| Slew and capacitance | kit limits (320 ps at SS) | 443 pins over at SS (worst 594.8 ps), 152 at TT, 130 at FF; 2 pins over their capacitance (sign-off; missed, listed). Run 28: 534 at SS | run 35, 9078c54 |
| Clock-pin slew at TT | <= 60 ps | met at every clock pin (sign-off clocks check; its only failure was the run 28 pending row, now removed). Run 28: 92.0 ps at 22 pins | run 35, 9078c54 |
| Port registers from the mean clock arrival | <= 55.6 ps | met; 42.5 ps at FF on `lrq_*` by the project's clock check (sign-off clocks check). Run 28: 68.0 ps | run 35, 9078c54 |
| Register clock skew and insertion at SS (specification, section Clocks and modes) | <= 50 ps, <= 400 ps | core_clk 75.2 ps and 557.7 ps, fab_clk 19.0 ps and 507.9 ps; at FF core_clk 87.5 ps and 406.2 ps (project's clock check; missed, listed). Run 28 with run 23's tree: 182.8 ps and 699.2 ps | run 35, 9078c54 |
| Sends accepted per 1,000 cycles, workload over all 1,024 connections | >= 990 | 997 (the same run gives 987 on 337063f) | bench, 3e71e96 (RTL of 9078c54) |
| Lone acknowledgment, state update and release | <= 10 cycles | 10 cycles for a record alone and 10 for a record with a successor (met, at the bound) | `make check-bench-bounds`, run 35 |
| Next record read of a walker | <= 2 cycles | 2 cycles at most over the workload's reads, and an RTL assertion held in all twelve runs | `make check-bench-bounds`, run 35 |
| SLVT share of instances | <= 25% | 4.61% (6,516 of 141,357 standard-cell instances) in the final database | run 35, 9078c54 |
| Utilization at floorplan | 48% | 48.31% at the floorplan by the project's check (core 583.2 x 116.6 um, fixed at freeze); 54.03% in the final database | run 35, 9078c54 |
| Standard cells | about 48,000 | 105,854 at synthesis, eight walkers (plan corrected in the specification, section Size); 105,853 on 9078c54 | run 38, 50bfb34 |
| Banned cells of the kit update (exposure) | counted | 23,420 on the final database (13,124 INVx1, 6,585 AOI22, 2,137 OAI22, 1,474 AOI211, 100 SLVT XOR and XNOR); 22,887 on run 28's | run 35, 9078c54 |
| Kit-update ECO: banned cells | 0 | 0 of 22,887 banned instances left (project's check; met) | run 31, 9696d65 and 76044fe, on run 28's final database |
| Kit-update ECO: changes beyond the one-for-one swaps | <= 8% | 1.34% (1,890 of 140,588 start instances; project's check; met) | run 31 |
| Kit-update ECO: every target above, on the updated kit | met | not met, SIGNOFF FAIL of the level `boninite_scb_eco`: setup SS -381.9 ps (1,272 endpoints), TT -120.9 ps, FF -41.2 ps; hold -7.3 / -32.1 / -46.1 ps at SS / TT / FF (timing figures are estimates, as above); slew at 1,208 pins at SS; clock-pin slew 98.9 ps at TT; one router violation (M3 spacing); IR 1.23% and 1.34%, DRC, LVS, equivalence, frozen ports, pins, outline and clock tree pass (listed) | run 31 |
| Testbench coverage | >= 90% | lines 99.1%, branches 97.9% (sign-off coverage check passes) | sign-off's coverage check on the RTL of 50bfb34 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 (survivor: mutant 12, listed below) | sign-off's mutants check on the RTL of 50bfb34 |

## What is closed and what is open

Closed:
- Specification, interface, review table and integration notes (`doc/`).
- Protocol models of the messages and of the connection-state pipeline (`make model`).
- RTL of every unit at full size, frozen at 337063f, and the self-checking testbench with its
  reference model. Bench, coverage, mutants, gate-level simulation and equivalence pass at
  sign-off on the RTL of 9078c54 (run 35). Crossings failed there and pass on the synthesized
  netlist of 50bfb34, on which the four-state check also passes; sign-off's bench, coverage and
  mutants pass on the RTL of 50bfb34.
- The workload's send rate over all 1,024 connections (997 per 1,000 cycles against 990, RTL of 9078c54).
- The chase and lone-acknowledgment bounds, measured by a harness outside the sign-off bench
  (`make check-bench-bounds`).
- Placed timing at SS (run 17).
- Constraints for `func` and `shift`; synthesis, floorplan, power grid, placement, scan stitching,
  clock tree, routing, ECO and final stages under make, each keyed on the content of its inputs.
- Power grid, static IR drop, DRC and LVS at sign-off (run 35); the router's checker at sign-off in run 28, not finished in run 35.
- The project's own checks, each with a failing case that CI runs: scan shift in all eight chains,
  four-state (known outputs after the resets, and `ahb_readyout` high and `ahb_resp` low at every
  fabric edge under `fab_rst_n`), SLVT share, utilization, banned cells, register clock skew and
  insertion against the specification's targets, and the chase and lone bounds. In run 35 all
  pass except the clock check, which fails on the tree's skew and insertion. The four-state
  check's test under `fab_rst_n` fails on the synthesized netlist of 21a821c and passes on that of
  9078c54.
- Hand-off views of run 35's final database (`make views`; LEF, Liberty at SS, TT and FF and the SDC
  of each mode kept in `views/`, which sign-off's rebuilt check compares), and reports by database
  (`make reports`: timing by mode and corner, cell use, sign-off's IR excerpt, pins).
- The kit update, made at build time from the installed kit and checked against it with failing
  cases (`make kit-update check-kit-update`); the kit-update ECO as a make flow (`make eco-kit`),
  its sign-off level `signoff/boninite_scb_eco.toml` and its own checks with failing cases
  (`make eco-checks`).

Open (the misses that sign-off or the project's own checks measure are also in `signoff/pending`):
- The RTL of 50bfb34 has no final database and no sign-off. Run 38 (`make final` from an empty
  build folder) was in detailed routing (1,404 violations after iteration 12 of 14, global-route
  stage at -92.7 ps) when this work landed, and the landing ends it. Run 35's
  database carries 9078c54, whose forcing of `ahb_readyout` from the fabric reset synchronizer's
  first stage fails crossings, and the hand-off views in `views/` are built from it.
- The second ECO round's routing on 9078c54 did not finish: it stopped on DRT-1231 at register D
  pins twice (run 35), and with the wires near its added cells cleared it ended with 7,237
  violations in the north of the hub (run 36). The final database is the first round's.
- The kit-update ECO has not run on run 35's final database.
- Run 35's sign-off run was stopped before its routing check ended, so the router's checker and
  the verdict on this database are not known, and `runs/signoff.csv` still holds run 28's figures.
- One part of a new bench case does not fail on 337063f: a four-connection stream with
  back-to-back state reads runs at 1,000 sends per 1,000 cycles on both RTLs; the lower rate that
  the case was written for was not reproduced.
- The pipeline model has not been extended with the walker turn, the START's wait for earlier
  APPENDs or the walker's tail test against its START's tail; it still models the earlier rules.
- A debug read's wait has no bound under sends that keep its state macro's port busy, and the AHB
  bus is held meanwhile (interface specification, Requests that meet).
- An AHB transfer whose address phase is at the last edge before a fabric reset's release, while
  `fab_rst_n` is low (which AHB-Lite forbids a master), is held with `ahb_readyout` low at the first
  two edges after the release (interface specification, Resets).
- Setup at SS misses by 193.7 ps at 630 of 33,850 endpoints, TNS -20.5 ns (sign-off, run 35). The
  worst path is walker 3's write-lane request through the write-lane arbiter into state macro 0's
  address. Setup at TT and FF and hold at every corner are met.
- Clock tree: register skew 75.2 ps and insertion 557.7 ps at SS against 50 ps and 400 ps (project's
  clock check, run 35). Clock-pin slew and the port registers meet their limits at sign-off.
- Detailed routing takes about 140 ps of setup from each stage before it (run 35: -62.0 ps at
  global route to -200.1 ps routed, and -56.5 ps after the first ECO round's repairs to -193.7 ps
  after its routing). The worst paths run over the strip into the state macros' addresses and the
  east banks' write data, through buffers whose nets the repairs count on global routes, and
  each round routes some thousands of nets again (4,013 in run 35's first round), among them
  those of cells that only changed Vt (run 28).
- Floorplan: each bank's arbiter and engine cells are placed in the hub, 100 to 250 um from their
  macro. Fences for them stopped the global placer (run 26).
- Slew at 443 pins at SS (worst 594.8 ps at `place26898/A`), 152 at TT and 130 at FF, and
  capacitance at 2 pins (sign-off, run 35).
- The kit-update ECO (run 31, on run 28's final database, which is not signed off): no banned cell
  and 1.34% changed, but setup, hold, slew, clock-pin slew and one router violation miss on the
  updated kit, each worse than run 28 except hold at SS. Its repair runs before routing on lumped
  loads, and routing cost 195 ps of setup against its figures; the ECO has no repair on its routed
  database yet. The hand-off views of the ECO database are built (`make eco-kit`) but not kept in
  `views/`.
- Size: 105,853 cells (run 35; 104,128 on 337063f) against the requirements' estimate of 48,000. The specification (section
  Size) corrects the plan to about 104,000 with eight walkers; the size limit of 96,000 is a
  ceiling, which the size check allows 1.5 times.
- One mutant of the 30 survives (mutants check of run 35's sign-off, 29 of 30 and 20 of 20): deadline macro 1's
  read enable stuck on, so that it is read whenever another deadline macro is. Its data is selected
  only in the cycle after its own read, and a read of another macro moves that select away, so no
  output can show it; we wrote no test for it. The tool sets such reads aside only when its
  analysis ends, which it does not on this design.
- The deadline run's merge check expects no send to wait while a commit's rearm merges into a
  queued rearm beside a send stream. The specification gives the queue's free entries, not that
  figure; the check rests on our reading that the queue then keeps its six free entries and that
  no walker operation waits for a turn, so a later change of the pipeline's timing could fail it
  without a fault.
- A send stream that cycles over more than 7 connections of one state macro can be limited to one
  send every two cycles. The specification (section Write buffer depth) states this limit and its cause,
  and the queue model follows the RTL's rules. The bench checks four and sixteen connections.

## Building

The flow needs Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`, plus the `signoff` command, which is the
project's sign-off. `make` rebuilds everything from the committed files into `build/`. Each stage
is keyed on the content of its inputs (`build/keys/`), so a new checkout keeps a build folder's
results, and `make -n` shows what a run would redo.

| Command | What it does |
|---|---|
| `make ci` | The test command: `make test`, the flow through placement and scan stitching, the early sign-off checks of both levels on the placed database, the floorplan check, and the failing cases of the project's own checks |
| `make test` | `signoff run signoff/boninite_scb.toml --only lock,design,bench,coverage,mutants` |
| `make bench` | The testbench runs alone (Verilator) |
| `make synth floorplan pdn place scan cts groute route shift-hold eco eco-route eco2 eco2-shift eco2-route final` | The flow stages, each saving a checkpoint under `build/` (`groute` is global routing with its repairs, `route` the detailed routing) |
| `make signoff` | Rebuilds to GDS, runs the kit-update ECO, builds the views and runs the full sign-off of both levels (`boninite_scb`, `boninite_scb_eco`) and the project's own checks; the ECO part has not yet run to its end in one `make signoff` (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`; the first ECO round's database by default, `ECO=2` after the second round and `ECO=0` the routing stage's database). From an empty build folder, synthesis to the ECO's first repairs took about 4 hours 45 minutes on 15 cores, 3 hours 14 minutes of it in routing (run 23), before the global-route stage, whose two repair passes took about two hours at 4 threads (run 33); each ECO round's routing takes 50 to 60 minutes and the final stage 12 (run 28); sign-off took about 80 minutes in run 28 and needs the machine's memory to itself while a detailed routing runs |
| `make kit-update` | Writes the updated kit of the ECO under `build/kit_update/` from the installed kit (banned cells, the ECO's dont-use list, layer RC and extraction rules with 10% more M2 to M5 capacitance); `make check-kit-update` compares it with the installed kit |
| `make views` | The hand-off set of the final database under `build/views/boninite_scb/`: GDS, LEF, netlist, SPEF and Liberty at SS, TT and FF, SDC of `func` and `shift`; `make keep-views` copies LEF, Liberty and SDC to `views/` |
| `make reports` | Timing by mode and corner, cell use, sign-off's IR excerpt and the pins, under `build/reports/LEVEL/` |
| `make eco-kit` | The kit-update ECO on the final database (`ECO_START_DB` names another): extraction with the updated rules, swaps and their check, repair, routing of the changed and scan nets, final step with views and GDS, under `build/eco/` |
| `make eco-checks` | No banned cell, changes beyond the swaps against 8% with pin swaps counted, SLVT share and clock targets, on the ECO's final files |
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
| `views/` | Kept hand-off views (LEF, Liberty, SDC) of each sign-off level, held to the rebuilt ones by sign-off |
| `eco/` | The kit-update ECO's scripts and checks |
| `runs/` | Table of runs and a record of each run that decided something |
