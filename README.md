# Boninite-SCB

Boninite-SCB is the loss-detection scoreboard of one 400 Gb/s port of an RDMA NIC's transmit path.
It keeps a record of every packet sent and not yet acknowledged (up to 4,096 records over 1,024
connections) on per-connection linked lists, walks a list on each acknowledgment to retire,
mark and declare lost, and runs a tail-loss probe timer per connection. It is built flat in ASAP7
for 900 MHz with 24 SRAM macros. The specification is in `doc/spec.rst`, the port and register
behaviour in `doc/interface.rst`.

![Final layout, run 10](runs/figures/final_10.png)

**Status: not signed off.** The RTL is frozen at 337063f, with the outline fixed at 583.200 x
116.640 um (die 587.520 x 120.960 um, 48.00% utilization, 5:1). Placed setup at SS now misses by 3.2
ps (run 17), inside the 56 ps allowed at placement. The last full sign-off is still that of the
third full pass (run 10, RTL 0dda0f2): SIGNOFF FAIL, with 22 checks passing (static IR and power
among them) and timing, slew, clocks, routing, DRC and LVS open, its figures in `runs/signoff.csv`.
The fourth full pass (run 15, the frozen RTL) reached a routed database with no global-routing
overflow and 169 router violations (run 10: 4,285), and setup at SS of -207 ps on its extracted
wires (run 10: -629 ps). Its ECO stage repaired hold to +10 ps at FF and setup to -162 ps, and then
failed in detailed routing on guides that no longer reach 26,694 nets, so run 15 has no final
database and no sign-off run. Each figure below names its run and commit; the runs are described in
`runs/runs.rst`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup at SS at placement, 5% OCV, core_clk 1.111 ns | within 5% of the period (WNS >= -56 ps) | -3.2 ps, TNS -18 ps, 11 endpoints, ideal clocks (met) | run 17, 337063f (RTL), 5944f27 |
| Setup at SS, routed, extracted | WNS >= 0 | -207 ps, TNS -149 ns, 2,655 endpoints before the ECO; -162 ps after the ECO's repair, whose rerouting failed (own extraction; missed, listed). Run 10 at sign-off: -629 ps | run 15, 337063f; run 10 |
| Hold at SS and FF | met | -82 ps at FF before the ECO, +10 ps after the ECO's repair with 8,449 buffers, whose rerouting failed (own extraction). Run 10 at sign-off: -113 ps at SS, -126 ps at FF (missed, listed) | run 15, 337063f; run 10 |
| Static IR drop per rail | <= 2% | 1.16% VDD, 1.34% VSS (sign-off, met) | run 10, RTL 0dda0f2 |
| DRC and LVS | clean | 169 router violations after 14 iterations (run 15), at the north mouths of the state pairs' channels. Deck results are run 10's: 12 of 15 judged DRC items fail there, 253 shorts at LVS (missed, listed) | run 15, 337063f; run 10 |
| Clock-pin slew at TT | <= 60 ps | 474 ps, 623 of 14,703 pins over (sign-off; missed, listed) | run 10, RTL 0dda0f2 |
| Port registers from the mean clock arrival | <= 55.6 ps | 91 ps at SS, 255 of 852 over (sign-off; missed, listed) | run 10, RTL 0dda0f2 |
| Sends accepted per 1,000 cycles, workload | >= 990 | 995 | bench `workload`, 337063f |
| Lone acknowledgment, state update and release | <= 10 cycles | 10 cycles for a record alone and 10 for a record with a successor (met, at the bound) | `make check-bench-bounds`, 337063f |
| Next record read of a walker | <= 2 cycles | 2 cycles at most over the workload's reads, and an RTL assertion held in all twelve runs | `make check-bench-bounds`, 337063f |
| SLVT share of instances | <= 25% | 2.23% in the final database of run 10; 25 of 125,113 instances after placement in run 17 | run 10, RTL 0dda0f2; run 17 |
| Utilization at floorplan | 48% | 48.00% (core 583.2 x 116.6 um, fixed at freeze) | run 17, 337063f |
| Standard cells | about 48,000 | 104,149 at synthesis, eight walkers (plan corrected, listed) | run 15, 337063f |
| Banned cells of the kit update (exposure) | counted | 23,391 at synthesis (13,541 INVx1, 9,850 four-input AOI and OAI); 22,263 on run 10's routed database, hold and repair buffers included | run 15, 337063f; run 10 |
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
  clock tree, routing, ECO and final stages under make (the ECO stage's rerouting fails, listed
  under open); the project's own checks (scan shift and
  four-state simulations, SLVT share, utilization, banned cells, clock skew and insertion at the
  port registers, chase and lone bounds), each with a failing case that CI runs.

Open (each also in `signoff/pending`):
- Routed timing. Run 15 misses setup at SS by 207 ps on its extracted wires before the ECO
  (162 ps after the ECO's repair), and the worst paths lose up to 137 ps to clock skew: the
  core_clk tree spans 444 to 687 ps at SS, with the west end latest. Hold at FF is repaired to
  +10 ps by the ECO before rerouting.
- The ECO stage's detailed routing stops after its first iteration (run 15): 26,694 nets have
  guides that miss their pins, while the stage destroyed the wires of only the nets of new, moved
  or resized cells. The final stage and a sign-off run of the frozen RTL wait for it.
- Detailed routing leaves 169 violations (run 15), at the north mouths of the channels inside the
  two state pairs. Soft placement blockages there (run 16) cost 125 ps of placed slack and half
  again the overflow, so they were not kept. Run 10's deck DRC and 253 LVS shorts come from the
  same place.
- Slew: 1,338 pins over at SS in run 10's sign-off.
- Clocks (run 10's sign-off): port registers up to 91 ps from the mean arrival against 55.6 ps,
  and clock-pin slew at TT up to 474 ps against the kit's 60 ps. Run 15's tree uses smaller
  leaves and has not been signed off. Moving late port registers up the tree was tried and
  dropped (run 15's record).
- Size: 104,149 cells against the plan's 48,000. The locked limits give a planned size of 96,000,
  which does not match the requirements.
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
project's sign-off. `make` rebuilds everything from the committed files into `build/`. Stages are
redone by file date.

| Command | What it does |
|---|---|
| `make ci` | The test command: `make test`, the flow through placement and scan stitching, the early sign-off checks on the placed database, the floorplan check, and the failing cases of the project's own checks |
| `make test` | `signoff run signoff/boninite_scb.toml --only lock,design,bench,coverage,mutants` |
| `make bench` | The testbench runs alone (Verilator) |
| `make synth floorplan pdn place scan cts route eco final` | The flow stages, each saving a checkpoint under `build/` |
| `make signoff` | Rebuilds to GDS and runs the full sign-off and the project's own checks (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`); it stops at the ECO stage until that stage's rerouting is mended |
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
