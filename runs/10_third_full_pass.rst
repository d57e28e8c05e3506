=========================================================
Run 10: third full pass, ack pins and state macros moved
=========================================================

Run 10 takes run 08's RTL (0dda0f2) through every stage on the floorplan of 233ce3f, with the
route stage of 02da099, and signs it off. It was started from an empty build folder in a worktree
of 233ce3f whose ``flow/route.tcl`` was replaced before routing began. It is the first full pass
whose detailed routing nearly converged.

.. image:: figures/place_10.png

Floorplan
---------

Run 06's router left 28,697 violations, 11,172 of them between x 280 and 300 um and y 80 and
120 um. That is the 30 um strip above the west pair of state macros, where the placer had packed
5,361 crossbar cells and through which all traffic between the west of the hub and the east of it
runs on M2 and M4. Global routing inside placement, with a quarter of every layer held back,
showed the same crossing. On run 08's database 5,495 of its 8,548 overflows lay over the west pair
itself (M6 is the only horizontal layer there), on the ack dispatcher's traffic with the walkers:
the ack pins stood between the pairs, and the dispatcher with them.

Four placements of run 08's netlist, each from the same synthesis, compared the changes (global
routing at placement, 0.25 held back on every layer, ten passes)::

    placement                                      overflow   M4     M6    WNS ps   TNS ns   failing
    run 08, ack pins between the state pairs          8,582   2,896  5,222  -125     -67.6    2,244
    ack pins west of the state macros                 9,675   4,441  4,316  -196    -159.6    2,446
    same, state macros 30 um east (run 10)            2,792     516  2,107  -251    -150.1    3,577
    same, state macros 20 um east, pair gap 50 um     4,985   1,709  3,055  -134    -121.5    3,341
    run 10's floorplan, placement density 0.52        5,171   1,711  3,156  -268    -385.6    3,993

We took the third row. The placer leaves the hub's east end empty in every run, so moving the
state assembly east shortens the strip that all of the hub's traffic crosses. Setup at placement
moved by 40 to 80 ps between placements that changed nothing on the paths involved, so we judged
the floorplans by their congestion. A lower density spread the cells but not the crossing, and
raised the overflow again.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Placement
     - 884 s
     - WNS -251.0 ps, TNS -150.1 ns, 3,577 failing endpoints (ideal clocks); hub 44.7% dense
   * - Clock tree
     - 3,008 s
     - setup SS -231.1 ps (TNS -134.2 ns), hold SS -58.0 ps, FF -56.9 ps (341 endpoints); 6,522 hold buffers (run 06: 13,899)
   * - Global route
     - part of 6,666 s
     - no overflow after ten extra passes, 24.5% of the capacity used; setup SS -473.6 ps, hold FF -118.3 ps
   * - Design repair on global routes (new)
     - a few minutes
     - 871 buffers, 11 cells resized; setup SS -464.5 ps, hold FF -96.6 ps
   * - Detailed route
     - part of 6,666 s
     - 84,985, 34,414, 32,015, 9,388, 5,784, 4,840 and 4,285 violations after its seven iterations (run 06: 28,697 left)
   * - Final (fill, extraction, views, GDS)
     - 566 s and views
     - setup SS -628.6 ps (TNS -1,027.5 ns, 9,283 endpoints), hold SS -112.7 ps, FF -125.9 ps (1,866 endpoints)

The whole route stage took 1 h 51 min, against 2 h 50 min in run 06. Wire length fell from
1.65 m to 1.53 m.

The 4,285 violations that are left sit in two places: x 300 to 340 um and x 380 to 400 um, both at
y 80 to 100 um. Those are the north mouths of the two channels between the macros of each state
pair, where the macros' pins, the pipeline's cells and the traffic of the strip above meet. M2 to
M4 hold 88% of them.

The worst clock-pin slew of the final database, 474.5 ps at TT, is at a register of the pipeline's
walker-lane responses between the state pairs (x 349 um). Its leaf buffer stands at x 266 um, west
of the west pair, so the leaf net crosses both of that pair's macros. The tree builder clusters
sinks without regard to the macros between them.

Sign-off
--------

``signoff run signoff/boninite_scb.toml -D build=build --record`` from the worktree, 78 minutes.
The verdict and the lines of the checks that did not pass::

    OPEN  drc          3 of 15 items passed, 1023 s
            fail rule/M4.S.2: 148 of 'Min. horizontal spacing between M4 : 40nm' at (313.91, 92.65) ...
    OPEN  lvs          6 of 7 items passed, 2007 s
            fail shorts: 253 shorts: VDD to VSS to _22595_ to _22599_, ...
    OPEN  electrical   1 of 13 items passed, 2647 s
            fail slew/func/SS: 1338 pins over; worst u_state_pipe.w2_commit[13]_reg/D 3.288 ns (at most 0.32)
    OPEN  slack        34 of 42 items passed, 2652 s
            fail setup/func/SS: -0.62857 ns (at least 0), g_walker[7].u_walker.visit_record[12]_reg/QN to
                 g_walker[7].u_walker.threshold[17]_reg/D; 9268 of 31833 endpoints miss
            fail setup/func/TT: -0.16552 ns (at least 0), ...; 90 of 31833 endpoints miss
            fail hold/func/FF: -0.12586 ns (at least 0), g_walker[6].u_walker.srtt_commit[15]_reg/QN to
                 u_state_pipe.w_rsp_state[69]_reg/SI; 1877 of 31794 endpoints miss
    PASS  ir           2 of 2 items passed, 3340 s
    OPEN  clocks       8 of 13 items passed, 3806 s
            fail port_skew/func/SS/core_clk: 0.091322 ns (at most 0.05555), u_send_path.pick[9]_reg/CLK
                 at 0.6269, mean 0.5356; 255 of 852 port registers over
            fail slew/func/TT: 474.48 ps (at most 60), u_state_pipe.w_rsp_state[69]_reg/CLK; 623 of 14703 pins over
    OPEN  routing      4 of 39 items passed, 4672 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row boninite_scb:record: remove the row
    SIGNOFF FAIL boninite_scb (not signed off): 22 passed; failed: record; open: routing, drc, lvs,
            slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06
     - Run 10
   * - Setup SS / TT (ps)
     - -757 / -443
     - -629 / -166
   * - Hold SS / FF (ps)
     - -288 / -269
     - -113 / -126
   * - Router violations left
     - 28,697
     - 4,285 (4,249 by the sign-off checker)
   * - DRC items failing
     - 18 of 21
     - 12 of 15, 261 markers
   * - LVS shorts
     - 256
     - 253
   * - Pins over the slew limit at SS
     - 3,574
     - 1,338
   * - Port registers from the mean arrival at SS
     - 195 ps
     - 91 ps
   * - Clock-pin slew at TT
     - 316 ps
     - 474 ps
   * - Static IR drop VDD / VSS
     - 1.20% / 1.34%
     - 1.16% / 1.34%
   * - Power at TT, workload
     - not recorded
     - 157.3 mW (133.3 mW of it in the macros)

The record check failed only because ``runs/signoff.csv`` had no row before this run. The run
wrote its 26 figures there, and the pending row that stood for the missing record is removed.

The project's own checks on the final database (``make check-slvt check-utilization check-banned
check-clocks-ss check-clocks-ff``): SLVT 2,977 of 133,581 instances (2.23%), utilization 48.01% at
the floorplan and 53.28% at the end, 22,263 banned-cell instances with hold and repair buffers
included, and port registers up to 95.9 ps from the mean at SS (snd), 71.2 ps at FF. Routed and
extracted, the worst chase return (bank 15 into walker 7's captured record) misses by 79 ps at SS,
174 ps of which is the bank's clock arriving after the walker's.

Not in these figures: the ECO stage (``flow/eco.tcl``), which was written during this run and ran
on its routed database only afterwards, and the RTL changes of runs 11 to 13.

ECO trial on run 10's routed database
-------------------------------------

The ECO stage's own extraction of the routed database gave the sign-off's figures exactly (setup SS
-628.6 ps, hold FF -125.9 ps). Design repair then inserted 149 buffers and resized 6 cells, and hold
repair at FF 10,298 buffers (2.1% of the cell area), after which the extracted hold slack before
rerouting was +10.0 ps, the stage's margin. A first attempt let legalization nudge all 144,028 cells
by a little, which would have rerouted every net, and was stopped; the stage now locks the cells
that the repairs leave alone (28f2555), and legalization moved only the 10,453 new and resized
ones. Its incremental detailed routing never finished its first iteration: the kernel stopped the
process for lack of memory at 25 GB resident, while two CI runs and a placement shared the machine.
There is no routed figure of the ECO, and its routing must be run again alone.
