=====================================================
Run 35: every repair since 337063f, to global route
=====================================================

Run 35 lays out the RTL of 9078c54, which holds every repair since 337063f (review table,
section Tests of the frozen RTL at its ports, P1 to P10), from an empty build folder with the
flow of run 34 (the keys of every flow file match). Synthesis to the global-route stage ran at 4
threads in ``/var/cache/boninite/s14``. Detailed routing of the global-route stage's database (12
threads) was stopped unfinished before the landing, 2 h into the stage, during iteration 12 in
the router's numbering: 87,636 violations after iteration 0, 2,997 after iteration 8 and 1,268
after iteration 11. There is no routed database. The ECO rounds, the final stage and sign-off
were not run.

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

Not run or not checked: the routed timing and everything after it, so what the extracted wires
take from these figures is not measured; skew and insertion are still over the specification's
targets.
