# Boninite-SCB

Boninite-SCB is the loss-detection scoreboard of one 400 Gb/s port of an RDMA NIC's transmit path.
It keeps a record of every packet sent and not yet acknowledged (up to 4,096 records over 1,024
connections) on per-connection linked lists, walks a list on each acknowledgment to retire,
mark and declare lost, and runs a tail-loss probe timer per connection. It is built flat in ASAP7
for 900 MHz with 24 SRAM macros. The specification is in `doc/spec.rst`, the port and register
behaviour in `doc/interface.rst`.

![Final layout, run 10](runs/figures/final_10.png)

**Status: not signed off.** The third full pass (run 10, RTL 0dda0f2) took the design to a routed
database and GDS on a floorplan that moves the ack pins beside the walkers and the state macros
into the hub's east end, and ran the full sign-off on it with `--record`: SIGNOFF FAIL, with 22 checks passing (static IR
and power among them) and timing, slew, clocks, routing, DRC and LVS open. The one failure off the
pending list was the record check, which asked for its pending row to go once `runs/signoff.csv`
had run 10's figures; that row is removed. Detailed routing now nearly converges (4,285 violations against
28,697 in run 06). The RTL placed since (run 13, ba3c126) misses setup by 152 ps at placement,
with TNS -22.2 ns, and has not been through the later stages. Each figure below names its run and
commit; the runs are described in `runs/runs.rst`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, 5% OCV, core_clk 1.111 ns | WNS >= 0 | -152 ps, TNS -22.2 ns, 466 endpoints at placement, ideal clocks (missed, listed) | run 13, ba3c126 |
| Setup at SS, routed, extracted | WNS >= 0 | -629 ps, 9,268 of 31,833 endpoints; TT -166 ps, FF met (sign-off; missed, listed) | run 10, RTL 0dda0f2 |
| Hold at SS and FF | met | -113 ps at SS, -126 ps at FF (1,877 endpoints) after routing (sign-off; missed, listed) | run 10, RTL 0dda0f2 |
| Static IR drop per rail | <= 2% | 1.16% VDD, 1.34% VSS (sign-off, met) | run 10, RTL 0dda0f2 |
| DRC and LVS | clean | 4,285 router violations after seven iterations; the deck fails 12 of its 15 judged items, all at the north mouths of the state pairs' channels; 253 shorts at LVS (missed, listed) | run 10, RTL 0dda0f2 |
| Clock-pin slew at TT | <= 60 ps | 474 ps, 623 of 14,703 pins over (missed, listed) | run 10, RTL 0dda0f2 |
| Port registers from the mean clock arrival | <= 55.6 ps | 91 ps at SS, 255 of 852 over (missed, listed) | run 10, RTL 0dda0f2 |
| Sends accepted per 1,000 cycles, workload | >= 990 | 995 | bench `workload`, ba3c126 |
| Lone acknowledgment, state update and release | <= 10 cycles | 10 cycles for a record alone and 10 for a record with a successor (met, at the bound) | `make check-bench-bounds`, ba3c126 |
| Next record read of a walker | <= 2 cycles | 2 cycles at most over the workload's reads, and an RTL assertion held in all twelve runs | `make check-bench-bounds`, ba3c126 |
| SLVT share of instances | <= 25% | 2.23% in the final database | run 10, RTL 0dda0f2 |
| Utilization at floorplan | 48% | 48.01% (core 582.3 x 116.6 um) | run 13, ba3c126 |
| Standard cells | about 48,000 | 103,939 at synthesis, eight walkers (plan corrected, listed) | run 13, ba3c126 |
| Banned cells of the kit update (exposure) | counted | 22,263 on the routed database, hold and repair buffers included (12,420 INVx1, 9,755 four-input AOI and OAI, 88 SLVT XOR and XNOR) | run 10, RTL 0dda0f2 |
| Testbench coverage | >= 90% | lines and branches above 90% (sign-off coverage check passes) | `make test`, 9cf04f4 |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | `make test`, ba3c126 |

## What is closed and what is open

Closed:
- Specification, interface, review table and integration notes (`doc/`).
- Protocol models of the messages and of the connection-state pipeline (`make model`).
- RTL of every unit at full size, the self-checking testbench with its reference model. Bench,
  coverage and mutants pass (`make test`).
- The workload's send rate (995 per 1,000 cycles against 990).
- The chase and lone-acknowledgment bounds, measured by a harness outside the sign-off bench
  (`make check-bench-bounds`).
- Constraints for `func` and `shift`; synthesis, floorplan, power grid, placement, scan stitching,
  clock tree, routing, ECO and final stages under make; the project's own checks (scan shift and
  four-state simulations, SLVT share, utilization, banned cells, clock skew and insertion at the
  port registers, chase and lone bounds), each with a failing case that CI runs.

Open (each also in `signoff/pending`):
- Placed timing misses by 152 ps at SS (run 13). The write buffers, the walker's write queue and
  RTT update, and the ack dispatcher's follow-on entries no longer fail; what is left is the send
  path into the state macros and write buffers, with about 220 ps of buffering between the send
  path under its pins and the state assembly east of it. Moving the send pins over the state
  assembly (run 14, a trial kept out of the flow until it is routed) gave -92 ps and TNS -5.7 ns.
- Routed timing of run 10 (RTL of run 08): setup -629 ps at SS, hold -126 ps at FF. The ECO stage
  (`flow/eco.tcl`), which repairs slew and hold on the extracted wires, was first run on run 10's
  database after its sign-off: its hold repair reached +10 ps at FF before rerouting with 10,298
  buffers, but its incremental routing was stopped by the kernel for lack of memory (25 GB
  resident, beside other runs), so there is no routed ECO figure yet.
- Detailed routing leaves 4,285 violations after seven iterations (run 10), at the north mouths of
  the channels inside the two state pairs. The deck's DRC and the 253 LVS shorts come from them.
- Slew: 1,338 pins over at SS in run 10, the worst on a tie cell that drove loads 400 um away
  (each load gets its own tie since 0f2b2b9).
- Clocks (run 10): port registers up to 91 ps from the mean arrival against 55.6 ps, and clock-pin
  slew at TT up to 474 ps against the kit's 60 ps. The worst leaf net crosses the west state pair,
  and the tree is not yet built against a clock slew limit.
- Size: 103,939 cells against the plan's 48,000. The locked limits give a planned size of 96,000,
  which does not match the requirements.
- Three mutants of the 30 survive, none of which changes anything the specification defines at
  the ports: a lost merge in a deadline queue (the newer value still lands last), a read enable
  whose extra reads no output uses, and in the walker a hold value of `reread` in a branch where it
  is always 1. One of the 20 control mutants survives for the same reason as the last.
- The specification's section Write buffer depth gives one send a cycle for a stream over up to
  eight connections of one state macro; the RTL keeps that rate only up to seven, and eight get one
  send every two cycles. The bench checks four and sixteen. Which of the two is to change is open.
- RTL is not frozen: the send path's timing at placement still calls for a change.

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
| `make signoff` | Rebuilds to GDS and runs the full sign-off and the project's own checks (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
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
