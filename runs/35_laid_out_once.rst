=========================================================
Run 35: every repair since 337063f, routed and repaired
=========================================================

Run 35 lays out the RTL of 9078c54, which holds every repair since 337063f (review table,
section Tests of the frozen RTL at its ports, P1 to P10), from an empty build folder with the
flow of run 34 (the keys of every flow file match). Every stage ran in
``/var/cache/boninite/s14``, at 4 threads and 12 for detailed routing. A first detailed routing
of the global-route stage's database was stopped unfinished during its iteration 12; it was
started again from the same database and ran to its end. The ECO's two rounds followed, as in
run 28. The second round's routing did not finish (run 36), so the final stage and sign-off ran
on the first round's routed database, which is now the flow's default.

.. image:: figures/place_35.png

Synthesis gives 105,853 standard cells, against 105,287 for run 34 (the RTL of 408370f). The
dispatcher grows from 6,446 to 6,798 cells and from 764 to 807 flops with the START's wait for
earlier APPENDs, the send path from 5,662 to 5,823 with the arriving link's wait and the slot
ports that the START's wait reads. Placement has
44.4% density in the hub and 37.6% at the west end.

.. list-table::
   :header-rows: 1

   * - Figure
     - 408370f (run 34)
     - 9078c54 (run 35)
   * - Setup at SS at placement, ideal clocks
     - -1.4 ps (3 endpoints)
     - -11.8 ps (29 endpoints, TNS -0.14 ns): walker 0's state into the dispatcher's follow entries
   * - Tree stage, core_clk register skew and latest register at SS (global routes)
     - 57.2 ps, 488.7 ps
     - 60.3 ps, 492.8 ps (FF 55.8 ps)
   * - Tree stage, after its repairs
     - setup -54.7 ps (36), hold met
     - setup -29.1 ps (54, TNS -1.07 ns), dispatcher's acknowledgment input into its merge value; hold FF -49.8 ps (15), scan inputs into the deadline queues
   * - Global route, before its repairs
     - -141.2 ps (810), hold FF -32.9 ps (95), overflow 0
     - -229.1 ps (1,548, TNS -84.8 ns), hold FF -55.1 ps (65), overflow 0
   * - Global route, after its two repair passes
     - -36.3 ps (12, TNS -0.17 ns), hold met, 60 pins over the slew limit
     - -62.0 ps (139, TNS -1.96 ns), hold met, 138 pins over the slew limit (worst 456.6 ps; walker 1's nets at 430 ps)

From ``7_groute/timing_global_route.rpt``:

.. code-block:: text

   pass 1, before its repairs
   ss  setup  core_clk WNS   -229.1 ps  TNS   -84765.5 ps  failing endpoints 1548
   ff  hold   core_clk WNS    -55.1 ps  TNS     -926.3 ps  failing endpoints 65
   pass 2, before its repairs
   ss  setup  core_clk WNS   -117.1 ps  TNS   -17274.2 ps  failing endpoints 629
   ff  hold   core_clk WNS      0.0 ps  TNS        0.0 ps  failing endpoints 0
   after the repairs
   ss  setup  core_clk WNS    -62.0 ps  TNS    -1959.1 ps  failing endpoints 139
   ff  hold   core_clk WNS      0.0 ps  TNS        0.0 ps  failing endpoints 0

The worst paths after the global-route stage, from ``7_groute/setup_paths.rpt``:

.. code-block:: text

   ack_data[57] -> u_ack_dispatch.start_pick_reg -62.0
   ack_data[57] -> u_ack_dispatch.start_ready_reg -58.2
   g_walker[4].u_walker.visit_record[7]_reg -> g_walker[4].u_walker.srtt_commit[20]_reg -52.0
   u_ack_dispatch.early_valid_reg -> g_walker[5].u_walker.wl_valid_q_reg -40.4

The two worst are the START's wait on the send path's slots (e7e76e2), which run 34 did not
have: the acknowledgment's connection arrives at the port 445 ps after the reference register's
clock and is compared with the connections of the send path's queued slots (``wait_ack``,
``push_held``) through 14 logic levels, behind a buffer of 87 ps that the hold repair put on
that input net. The tree stage took 2,839 s and the global-route stage 6,644 s.

Routing and the ECO rounds
==========================

Detailed routing (12 threads) ran again on the global-route stage's database, from its start,
and ended after its 15 iterations (0 to 14 in the router's numbering) with 679 violations and
no antenna violation. The ECO's two rounds of run 28 followed, and the second round's routing
did not finish.

.. list-table::
   :header-rows: 1

   * - Stage (run time)
     - Run 35
   * - Detailed routing (9,454 s, 12 threads)
     - violations after iterations 0, 3, 8, 11, 13 and 14: 74,917, 9,660, 2,984, 1,244, 814,
       679; peak 29.1 GB
   * - Shift-mode hold repair (200 s)
     - -34.2 ps at SS (124 endpoints) and -42.8 ps at FF (170) to met; 45 hold buffers
   * - Func repair (756 s)
     - setup at SS -200.1 ps (1,094 endpoints, TNS -43.5 ns) to -56.5 ps (61, TNS -0.62 ns);
       hold met before and after; 1,329 cells resized (1,227 of them Vt only), 63 slew buffers,
       77 pin swaps
   * - Routing of 4,013 changed nets and 15,846 scan nets (2,541 s, 12 threads)
     - violations after each iteration 51,385, 4,856, 2,920, 359, 114, 39, 8, 4, 3, 3, 3, 1, 1,
       1; setup at SS -193.7 ps (630 endpoints, TNS -20.5 ns), hold met, on its own extraction
   * - Second round, func repair (1,393 s, SS, TT and FF loaded)
     - setup at SS -193.7 ps to -102.2 ps (50 endpoints, TNS -1.10 ns); hold met at SS, TT and
       FF before and after; 1,504 cells resized (1,261 Vt only), 160 pin swaps, 20 slew buffers,
       4 clones
   * - Second round, shift-mode hold (275 s)
     - met at SS, TT and FF before the repair; 8 hold buffers inside the 10 ps hold margin
   * - Second round, routing of the changed nets and the scan nets (12 threads)
     - 56,564 violations after iteration 0 and 5,138 after iteration 1, then stopped by DRT-1231
       at ``u_core_regs.read_index[0]_reg/D`` at the start of iteration 2, about 40 minutes in.
       The stage removed that net's wires and started again: 61,739 and 10,263, then DRT-1231 at
       ``u_ahb_slave.core_rdata[8]_reg/D`` 30% into iteration 2. The third start reached 65,985
       after iteration 0, and we stopped it for the landing, about 80 minutes into the stage

.. image:: figures/eco_route_35.png

The first round's routed database, cells and macros, west end on the left. The hub with the
state macros is in the middle and the east bank group (banks 8 to 15) on the right.

From ``7_eco/timing_eco.rpt`` and ``7_eco_route/timing_7_eco_route.rpt``:

.. code-block:: text

   before repair
   ss  setup  core_clk WNS   -200.1 ps  TNS   -43494.8 ps  failing endpoints 1094
   after repair (extracted wires, incremental global routes on changed nets)
   ss  setup  core_clk WNS    -56.5 ps  TNS     -615.6 ps  failing endpoints 61
   after routing the changed nets (own extraction)
   ss  setup  core_clk WNS   -193.7 ps  TNS   -20502.4 ps  failing endpoints 630

Detailed routing takes about 140 ps from the global-route stage's -62.0 ps, and again from the
first round's repairs, as in runs 25 and 28. On the first round's routed database (an own
OpenROAD session at SS on its extraction), the worst endpoints are the pins of the state
macros (89 of the 630, the address of macros 0 and 2 the worst), the pins of the record banks' macros (165,
the write data of banks 13 to 15 at the east end the worst), the write buffers' entry flags (61)
and the dispatcher's START queue (``start_pick`` at -100.2 ps). The worst path runs from walker 3's write-lane request through the
write-lane arbiter (an AO32x2 with 31.7 fF and 163.5 ps of slew, then an AND4x2 with 124.9 ps)
into state macro 0's address (-193.7 ps). The second runs from the send path's ``offer`` register
to bank 15's write data through a chain of six buffers over the strip, one of which
(``wire38589``, a BUFx6f driving 26.7 fF) takes 187.3 ps. The repairs count such buffers'
nets on global routes. 1,227 of the first round's 1,329 resized cells only changed Vt, and 4,013
nets had no wires after its repairs; in run 28 the nets of such cells lost their wires as well.

The first round's shift-mode repair now reads the clock-gate Liberty copies, so it times the
gated registers as well, and the second round's shift-mode stage found no hold miss before its
repair (run 28: -73.9 ps at SS at 147 endpoints there).

Each start of the second round's routing costs its pin access and two iterations (25 to 40
minutes) before the next DRT-1231, and the stage allows ten. Both stops were at a register's D
pin. Whether the round had changed those nets, and which of its edits left the wires' ends
without an access point, was not looked into. The first round's routing, on the same kind
of database, met no such stop.

Final stage and sign-off
========================

The final stage (685 s) read the first round's routed database (``make final ECO=1``), and the
views were built and kept from it. ``signoff run signoff/boninite_scb.toml --record`` then ran on
it in ``/var/cache/boninite/s14`` (lines condensed below), and ``make own-checks ECO=1`` beside it.

.. image:: figures/final_35.png

.. code-block:: text

   PASS  lock, rebuilt, design, size, structure, bench (16 of 16), equiv, placement
   FAIL  crossings    7 of 8 items passed
   PASS  coverage, mutants (survivor 12 as before), gatesim (24 of 24), rtl, grid, drc, lvs, macros
   OPEN  electrical   1 of 13 items passed   slew 443 / 152 / 130 pins at SS / TT / FF, capacitance 2 pins
   PASS  parasitics
   OPEN  slack        41 of 42 items passed   setup func SS -0.19367 ns, 630 of 33850 endpoints miss
   PASS  corners, power, constrained
   FAIL  clocks       13 of 14 items passed   nothing fails under the pending row boninite_scb:clocks
   PASS  exceptions, sdc, ir

The run was stopped for the landing while its routing check was still running, after 88
minutes, so it gave no verdict and ``runs/signoff.csv`` was not renewed. Setup at TT and FF,
hold at every corner in both modes, clock-pin slew and the port registers pass. The clocks
check's only failure is run 28's pending row, which is removed.

The crossings check fails on the repair of 9078c54. ``ahb_readyout`` is forced high by
``held``, the inverted first stage of the fabric reset's synchronizer, and that stage may go
metastable when ``fab_rst_n`` is released close to a ``fab_clk`` edge. The output then carries
the first stage's state before the second stage has resolved it:

.. code-block:: text

   fail reset/fab_rst_n: fab_rst_n to u_fab_rst.sync_stage1_reg: stage 1 of 2 (u_fab_rst.sync_stage1_reg)
   must feed one flip-flop of its own clock and nothing else, and feeds ahb_readyout, u_fab_rst.sync_stage2_reg

The project's own checks on the final database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, all eight chains
     - passed (2,121 or 2,122 flops in each core chain, 311 in the fabric chain)
   * - Four-state simulation
     - passed
   * - SLVT share
     - 4.61% (6,516 of 141,357 standard-cell instances), passed
   * - Utilization
     - 48.31% at the floorplan, 54.03% at the final stage, passed
   * - Banned cells of the kit update (exposure)
     - 23,420 (13,124 INVx1, 6,585 AOI22, 2,137 OAI22, 1,474 AOI211, 100 SLVT XOR and XNOR)
   * - Register clock skew and insertion, SS
     - core_clk 75.2 ps and 557.7 ps, fab_clk 19.0 ps and 507.9 ps, failed (targets 50 ps and 400 ps)
   * - Register clock skew and insertion, FF
     - core_clk 87.5 ps and 406.2 ps, failed; fab_clk 10.4 ps and 316.2 ps
   * - Chase and lone-acknowledgment bounds
     - 2 cycles, 10 and 10 cycles, passed

Against run 28's final database (run 23's tree), the designed tree takes the register skew at SS
from 182.8 ps to 75.2 ps and the latest register from 699.2 ps to 557.7 ps.

Not run or not checked: the second round's routing to its end, the kit-update ECO on this layout
and the sign-off of its level. The routed figures in the tables above the final stage are the
flow's own, at SS and FF on its own extraction.
