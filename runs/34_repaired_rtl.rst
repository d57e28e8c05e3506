================================================
Run 34: the repaired RTL through the tree stage
================================================

Run 34 lays out the RTL of 408370f, an intermediate state of the repairs (review table, section
Tests of the frozen RTL at its ports): its synthesis key matches that commit's RTL files, so it
has neither the send path's wait for an arriving link (48abee9) nor the START's wait for earlier
APPENDs (e7e76e2) of df27a72. It was laid out from an empty build folder, with the flow of this commit, in which every session that
times or repairs reads its parasitics before the SDC. It was run to judge the repairs at
placement, at the tree stage and at global route. Synthesis to the global-route stage ran at 6
and 4 threads in ``/var/cache/boninite/s13``; detailed routing, the ECO rounds, the final stage and
sign-off were not run.

.. image:: figures/place_34.png

Synthesis gives 105,287 standard cells against 104,128 on 337063f (state pipeline 17,798, send
path 5,662, dispatcher 6,446, deadlines 11,788). Placement has 44.1% density in the hub and
37.0% at the west end, as before.

.. list-table::
   :header-rows: 1

   * - Figure
     - 337063f (runs 17, 32, 33)
     - 408370f (run 34)
   * - Setup at SS at placement, ideal clocks
     - -3.2 ps (11 endpoints)
     - -1.4 ps (3 endpoints), core-to-fabric debug data
   * - Tree stage, core_clk skew and latest register at SS (global routes)
     - 62.5 ps, 497.7 ps
     - 57.2 ps, 488.7 ps
   * - Tree stage, setup at SS after its repairs
     - -44.9 ps (87 endpoints)
     - -54.7 ps (36 endpoints, TNS -0.55 ns), hold met
   * - Global route, before its repairs
     - -146.0 ps (1,137), hold FF -30.1 ps (14), overflow 0
     - -141.2 ps (810, TNS -18.5 ns), hold FF -32.9 ps (95), overflow 0
   * - Global route, after its two repair passes
     - -67.2 ps (78, TNS -2.5 ns), hold met, 101 pins over the slew limit (run 33)
     - -36.3 ps (12, TNS -0.17 ns), hold met, 60 pins over the slew limit (worst 455.1 ps in walker 2), 2 over the fanout limit

From ``6_cts/timing_summary.rpt`` and ``7_groute/timing_global_route.rpt``:

.. code-block:: text

   ss  setup  core_clk WNS    -54.7 ps  TNS     -554.2 ps  failing endpoints 36
   ff  hold   core_clk WNS      0.0 ps  TNS        0.0 ps  failing endpoints 0
   pass 1, before its repairs
   ss  setup  core_clk WNS   -141.2 ps  TNS   -18509.5 ps  failing endpoints 810
   ff  hold   core_clk WNS    -32.9 ps  TNS     -900.3 ps  failing endpoints 95
   after the repairs
   ss  setup  core_clk WNS    -36.3 ps  TNS     -168.0 ps  failing endpoints 12
   ff  hold   core_clk WNS      0.0 ps  TNS        0.0 ps  failing endpoints 0

The repairs add no path that limits placed timing. The new paths that were named for a check
(the allocator's pick from the arriving link's bank, the direct link's hold, the walker's tail
compare and the START's wait on the send path's slots) are not among the failing endpoints at
placement. The tree stage took 3,468 s, against about 2,100 s for run 32 at the same thread
count.

The global-route stage took 6,268 s. Not run or not checked: detailed routing, the routed timing
and everything after it, so the loss from global route to the extracted wires is not measured. Skew and insertion are still over the specification's
targets.
