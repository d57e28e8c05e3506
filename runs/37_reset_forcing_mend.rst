=====================================================================
Run 37: the fabric reset's forcing term taken from the pin (50bfb34)
=====================================================================

Run 35's sign-off failed the crossings check on the repair of 9078c54, which forced
``ahb_readyout`` high from ``held``, the inverted first stage of the fabric reset's synchronizer:

::

    fail reset/fab_rst_n: fab_rst_n to u_fab_rst.sync_stage1_reg: stage 1 of 2
    (u_fab_rst.sync_stage1_reg) must feed one flip-flop of its own clock and nothing else,
    and feeds ahb_readyout, u_fab_rst.sync_stage2_reg

After a release of ``fab_rst_n`` inside the setup and hold window of a ``fab_clk`` edge, that stage
can be metastable for part of the next cycle, and the port showed it. In 50bfb34 the synchronizer
exports the inverted pin (``asserted``) instead of its first stage, and the slave ORs that into
``ahb_readyout``. The core synchronizer's export was unconnected and is now the same signal.

Checks on the synthesized netlist, each in the database of its floorplan stage, since the crossings
check reads a database (``signoff run --only crossings -D build=...``):

.. list-table::
   :header-rows: 1

   * - Check
     - 337bffc (RTL of 9078c54)
     - 50bfb34
   * - Crossings
     - fails reset/fab_rst_n, 7 of 8 items
     - passes every crossing item (reset/fab_rst_n: 2 crossings); the pending row has nothing left under it
   * - Four-state, including ``ahb_readyout`` and ``ahb_resp`` at every fabric edge under ``fab_rst_n``
     - passes
     - passes
   * - Bench, 12 runs
     - 12 pass
     - 12 pass, ``sends_per_kcycle`` 997

A simulation of the slave and its synchronizer alone, outside the repository, released the reset
between two edges and put one address phase (a STATUS read or a REORDER_WINDOW write) at one edge
around the release. Both RTLs gave the same ``ahb_readyout`` at every edge for address phases at
the first, second and third edges after the release. For an address phase at the last edge before
the release, with ``fab_rst_n`` still low, the port is now low at the first two edges after the
release, where 9078c54 forced it high at the first and let it fall at the second. AHB-Lite forbids
that transfer, and the interface specification (Resets) gives the new behaviour.

Layout
======

The mend changes the synthesized netlist, so run 37 lays it out from an empty build folder with the
flow of run 35 (``make final``, first ECO round by default), at the flow's fixed thread counts.

::

    1_synth 94 s
    2_floorplan 14 s
    3_pdn 110 s
    4_place 966 s
    5_scan 17 s
    6_cts 1805 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 35 (9078c54)
     - Run 37 (50bfb34)
   * - Cells at synthesis
     - 105,853
     - 105,878
   * - Setup at SS, placement (ideal clocks)
     - -11.8 ps
     - -7.4 ps, TNS -0.04 ns, 9 endpoints
   * - Setup at SS after the tree stage
     - -29.1 ps
     - -11.8 ps, TNS -0.03 ns, 5 endpoints
   * - Hold at FF after the tree stage
     - -49.8 ps
     - -40.5 ps, 10 endpoints
   * - Setup at SS at global route, before its repairs
     - -229.1 ps
     - -247.5 ps, TNS -60.1 ns, 1,466 endpoints
   * - Global-route overflow
     - 0
     - 0

The run stopped before detailed routing ended, and its build folder was not kept. Run 38 repeats
it with the same flow.
