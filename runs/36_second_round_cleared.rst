==============================================================
Run 36: the second ECO round's routing with cleared wires
==============================================================

Run 35's second ECO round stopped twice on DRT-1231, at ``u_core_regs.read_index[0]_reg/D`` and
``u_ahb_slave.core_rdata[8]_reg/D``. Both registers kept their place, master and nets through the
round, and ``eco/pin_ends.py`` listed neither net, either from the access points stored in the
database or after a fresh ``pin_access`` on it: their wires end in a gcell that holds an access
point. The nearest cell that the round changed was a hold buffer that it added, 1.8 um and 2.7 um
away (``hold55700``, one of the eight of the shift-mode hold repair).

We tried removing, before the routing, every kept wire on a cell within 3 um of a cell that the
round added (commit 9a2956c, stage ``7_eco2_clear``, 13 s). Run 35's second-round database was
routed again with that stage in front, in ``/var/cache/boninite/s14`` at 12 threads.

::

    32 cells added since build/7_eco_route/7_eco_route.odb
    6012 cells within 3 um of them, 8391 kept wires on their pins removed
    11792 nets without wires
    14979 nets on scan pins routed again
    pin g_walker\[4\].u_walker.range_length\[5\]_reg/D without access point: wire of net22384 removed
    detailed route DRC count 7237
    ss  setup  core_clk WNS   -162.0 ps  TNS   -23872.3 ps  failing endpoints 769
    ff  hold   core_clk WNS     -7.4 ps  TNS     -200.1 ps  failing endpoints 78

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 35, second round as committed
     - Run 36, kept wires cleared near added cells
   * - Nets without wires before routing
     - 3,401
     - 11,792
   * - Violations after iterations 0 and 1
     - 56,564 and 5,138
     - 88,572 and 10,291
   * - DRT-1231 stops
     - two, then stopped by hand
     - one, at ``g_walker[4].u_walker.range_length[5]_reg/D``, also near no changed net
   * - Violations after the last iteration
     - not reached
     - 7,237 after 15 iterations (6,880 s in all, peak 30.6 GB)

The restart fell from 95,720 violations to 7,237 and then by less than 100 an iteration. 3,374 of
them lie between x = 260 and 310 um and y = 85 and 116 um, in the north of the hub, and 790 more
around x = 360 to 380 um. The round's slew buffers stand there (``load_slew55679``, ``55687``,
``55686`` and ``55680`` between 271 and 293 um at y = 90 to 93 um, ``load_slew55683`` at 361 um and
``load_slew55677`` at 372 um). Clearing every wire within 3 um of them opened holes in the
densest part of the hub that the incremental router could not close, and it did not avoid a
DRT-1231 either. 1,010 of the violations involve VDD or VSS.

The stage was reverted (6f661e7), and the flow's default routed database is now the first
round's (``ECO ?= 1``), whose routing ended with one violation. Run 35's final stage and sign-off
were run on that database.

Not checked: whether the second round's routing without the stage would finish after more
DRT-1231 restarts, and the setup that a converged second round would give. The timing above is
the flow's own extraction of a database with 7,237 violations.
