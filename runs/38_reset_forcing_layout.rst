===========================================================
Run 38: layout of 50bfb34 from an empty build folder, again
===========================================================

Run 37 laid out 50bfb34 (``ahb_readyout`` forced by ``fab_rst_n`` itself) and stopped before its
detailed routing ended. Its build folder was not kept, so run 38 starts the same flow again from
an empty folder (``make final``, first ECO round by default, 4 threads and 12 for detailed
routing). No file of the flow, RTL or constraints changed since run 37.

Placement (``make place-image``), macros in purple, west end on the left:

.. image:: figures/place_38.png

Stage times:

::

    1_synth 116 s
    2_floorplan 20 s
    3_pdn 117 s
    4_place 1141 s
    5_scan 15 s
    6_cts 2108 s
    7_groute 6983 s

Every figure that run 37 reached came out the same in run 38, as expected at fixed thread counts.
Synthesis gives 105,854 standard cells by unit (``cells_by_unit.rpt``), one more than 9078c54; run
37's record counted the 24 macros in its 105,878.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 37
     - Run 38
   * - Setup at SS, placement (ideal clocks)
     - -7.4 ps, TNS -0.04 ns, 9 endpoints
     - -7.4 ps, TNS -36.7 ps, 9 endpoints
   * - Setup at SS after the tree stage
     - -11.8 ps, 5 endpoints
     - -11.8 ps, TNS -30.8 ps, 5 endpoints (before its repairs -397.5 ps, 1,378 endpoints)
   * - Hold after the tree stage
     - FF -40.5 ps, 10 endpoints
     - FF -40.5 ps (10 endpoints), SS -1.0 ps (3)
   * - Setup at SS at global route, before its repairs
     - -247.5 ps, TNS -60.1 ns, 1,466 endpoints
     - -247.5 ps, TNS -60.1 ns, 1,466 endpoints; hold FF -41.4 ps (50)
   * - Global-route overflow
     - 0
     - 0
   * - Setup at SS at global route, after its two repair passes
     - not reached
     - -92.7 ps, TNS -2.15 ns, 94 endpoints (pass 2 started at -183.7 ps, 604 endpoints); hold met
       at SS and FF; 72 pins over the slew limit (worst 403.0 ps at ``u_wlane_arb.c1160/A``)

After the global-route stage the worst setup paths run from walker 7's state register into the
enable of the acknowledgment dispatcher's input clock gate and its copies (-92.7 ps to -66.1 ps).
Run 35 ended that stage at -62.0 ps with 139 endpoints and 138 pins over the slew limit, so this
netlist starts detailed routing 31 ps worse at the worst endpoint with fewer endpoints and pins
failing. The design area at the end of the stage is 36,976 um2 (54% utilization).

Detailed routing (12 threads) began at 09:24. It ran slower than run 35's and left more
violations at each point, and the landing ended it during iteration 13 of 14, about 2 hours 40
minutes in, so run 38 has no routed database:

::

    iteration  0      1      2      3      4     5     6     7     8     9     10    11    12
    run 38  89,423 37,010 35,485 11,986 8,040 6,245 5,312 4,796 4,146 3,392 2,331 1,707 1,404
    run 35  74,917 (0), 9,660 (3), 2,984 (8), 1,244 (11), 814 (13), 679 (14)

Not run: the end of detailed routing, the ECO round, the final stage, the hand-off views and
sign-off.
