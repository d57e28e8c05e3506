=======================================================================
Run 23: a clean rebuild, and the ECO's changed nets routed on their own
=======================================================================

Run 23 is ``make final`` on the frozen RTL (337063f) with the flow of adc8f2c, from an empty build
folder on a new machine. Every stage up to the ECO's repairs is the committed flow of run 21, so
the run also shows whether make rebuilds a routed database from the committed files alone.
adc8f2c changes what comes after the repairs: in place of the reroute of every net, the new stage
``7_eco_route`` routes only the nets that the repairs changed and keeps every other wire.

Rebuild
=======

Each stage gave run 20's and run 21's figures exactly, with the thread counts of
``flow/settings.tcl``:

.. list-table::
   :header-rows: 1

   * - Stage (run time)
     - Run 23, same as runs 20 and 21
   * - Synthesis (112 s)
     - 104,149 cells, 23,391 banned by the kit update
   * - Placement (1,221 s)
     - setup at SS -3.2 ps, TNS -18.1 ps, 11 endpoints (ideal clocks)
   * - Clock tree (3,046 s)
     - 329 clock nets split, 643 leaf buffers; 14,197 hold buffers; setup at SS -82.0 ps (38
       endpoints), hold at FF -63.2 ps (253)
   * - Routing (11,652 s, 8 threads)
     - global route: no overflow, setup at SS -137.4 ps (691), hold at FF -56.2 ps (1,186);
       detailed routing violations after each of the 14 iterations: 83,400, 31,535, 29,863,
       8,058, 4,647, 3,267, 2,688, 2,362, 1,897, 1,683, 1,128, 752, 489, 177
   * - Shift-mode hold repair (123 s)
     - hold at SS -48.4 ps (6) and at FF -70.1 ps (31) to met
   * - Func repair (678 s)
     - setup at SS -201.4 ps (1,850, TNS -83.7 ns) to -152.6 ps (164, TNS -2.0 ns); hold at FF
       -71.2 ps (1,392) to met

Why detailed routing could not keep the wires
=============================================

In runs 15 and 21, detailed routing of the ECO database with the old wires kept counted about six
million violations in its first iteration, so the ECO routed the whole design again, which took
two and a half hours and gave back what the repairs had won (run 21). Four causes were found on
run 21's databases, from the databases' contents read with OpenROAD's Python interface and from
the router's messages:

- ``extract_parasitics`` removes the router's patch wires (the small metal pieces that the router
  adds for minimum area and end-of-line rules) from the database of its session. The hold and ECO
  stages extracted their wires and then wrote their databases, so every kept wire lost its
  patches: 13,643 patches in a sample of the routed database's nets, none in the same nets of the
  hold stage's database. The router's own checker on that database reached its cap of 10,000
  markers in each kind (minimum area, end-of-line spacing, shorts among them).
- The incremental global route of the ECO session, started from a database that already has
  wires, left guides that miss a pin on 27,543 nets (the router's "pin not visited" warnings). A
  fresh ``global_route`` on such a database routes only the nets without wires (218,578 um) and
  its guides reach every pin.
- The repairs' new cells came without supply connections (40,976 unconnected supply pins).
- Detailed routing run again on an unchanged routed database stopped with DRT-1231 (a pin without
  access point) at scan flops' SE pins, on kept scan-enable wires.

adc8f2c extracts in a session of its own (``flow/extract.tcl``, a make rule from any stage's
database to its SPEF), so the shift-hold and ECO stages read parasitics from a file and write a
database that keeps its patches (12,565 in the sample after the ECO). The new stage connects the
supplies, removes the wires of the 619 scan-enable nets, runs a fresh global route, and routes in
detailed routing's incremental mode, in which the first three iterations route only the nets
without wires (14,549 after the ECO's repairs) and the later ones repair violations wherever they
are. Where a kept wire still meets a pin without access point, the stage removes that net's wire
and starts the router again, at most ten times.

Detailed routing of the changed nets
====================================

The fresh global route gave guides to 15,168 nets (218,578 um) with no overflow. Detailed
routing (8 threads, about 28 GB) then counted, at the end of each iteration:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Run 23, changed nets routed (violations)
     - Run 21's attempt with kept wires, before adc8f2c
     - Run 23's routing stage, every net
   * - 0
     - 50,448 (12.6 minutes)
     - 5,939,344 at 80% of the iteration, then stopped
     - 83,400 (32 minutes)
   * - 1
     - 5,651 (9.4 minutes)
     - not reached
     - 31,535
   * - 2
     - 4,389 at 60% of the iteration, then stopped by DRT-1231
     - not reached
     - 29,863

So with the patches kept, the supplies connected and fresh guides, the router takes the kept
wires as they are: after two iterations it has a sixth of the violations that routing every net
had at the same point. At 60% of its third iteration the router stopped on a kept wire once
more::

    [ERROR DRT-1231] Pin g_walker\[2\].u_walker.now\[9\]_reg/SI does not have access point

This time the pin is a scan flop's scan input, on the kept wire of the net ``_07958_``. The stage
removed that net's wire as written and started the router again, and the router began again from
pin access and its first iteration, so about 30 minutes of work were lost on this restart. The
restarted first iteration had reached 30% with 19,133 violations when the run was stopped by hand,
to end the working session between runs. Run 23 therefore has no routed ECO database, no timing
on it, no final stage and no sign-off.

Next steps, from what this run showed:

- Find every pin that has no access point before detailed routing, rather than one at a time by
  restarting the router, and remove the kept wires of those nets up front. The scan-enable nets
  were the first such set; scan inputs are the second.
- Then let the stage run to its end and compare its extracted timing with run 21's reroute
  (setup at SS -218.2 ps, hold at FF -53.1 ps on the project's own extraction) and with the
  ECO's -152.6 ps before routing.

What was not run
================

Not run in this run: the end of ``7_eco_route``, the final stage, the GDS, the hand-off views,
sign-off and the project's own checks. No layout picture is added, since no final database was
written. The figures of run 21 stay the latest sign-off figures.
