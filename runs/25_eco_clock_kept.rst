====================================================================
Run 25: the ECO with the clock tree kept, through final and sign-off
====================================================================

Run 25 repeats run 24's ECO from run 23's routed database (frozen RTL 337063f) with the flow of
237ec18, in which the repairs on the routed database leave the clock tree alone. The stages from
the shift-mode hold repair on ran again, the earlier ones were kept by their content keys. The final
stage followed, and then ``make signoff SIGNOFF_ARGS=--record``.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage (run time)
     - Run 25
   * - Shift-mode hold repair (181 s)
     - clock tree kept: 3,146 nets, 2,872 buffers; hold at SS -48.4 ps and at FF -70.1 ps to met
   * - Func repair (876 s)
     - setup at SS -201.4 ps (1,850 endpoints) to -116.7 ps (166, TNS -1.6 ns); hold at FF -71.2
       ps (1,392) to met (run 23, with clock buffers swapped: -152.6 ps and met)
   * - ECO routing (3,376 s, 12 threads)
     - 15,014 nets without wires and 14,364 nets on scan pins; violations after each iteration
       63,964, 6,714, 4,510, 454, 81, 28, 27, 27, 2, 2, 2, 2; setup at SS -257.5 ps (1,416), hold at
       FF -17.6 ps (5) on its own extraction
   * - Final (606 s)
     - the same timing; 2.55% SLVT (3,564 of 139,761 standard-cell instances), 22,876 banned
       instances

Keeping the tree brought hold at FF after routing from -149.0 ps at 3,692 endpoints (run 24) to
-17.6 ps at 5. The func repair also ended 36 ps better than in run 23 (-116.7 against -152.6 ps),
which we have not looked into.

The ECO's global route of the 29,378 nets without wires had no overflow (304,545 um):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              959435         86577            9.02%             0 /  0 /  0
   M3             1205041         96844            8.04%             0 /  0 /  0
   M4             1167677         62093            5.32%             0 /  0 /  0
   M5             1558771         70549            4.53%             0 /  0 /  0
   M6             1233226         53286            4.32%             0 /  0 /  0
   M7             1590395         29435            1.85%             0 /  0 /  0

Clock arrivals by region
========================

Read on the final database with its SS extraction (OpenSTA through OpenROAD's Python interface),
for the registers of both clocks, the reset synchronizers left out, by the x of the register:

.. list-table::
   :header-rows: 1

   * - Region (x, um)
     - Registers
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
   * - West end (0 to 50)
     - 1,232
     - 539.2
     - 587.7
     - 656.9
   * - West bank group (50 to 150)
     - 95
     - 553.0
     - 598.2
     - 661.0
   * - Hub, west (150 to 250)
     - 4,532
     - 516.4
     - 571.2
     - 665.3
   * - Hub, centre (250 to 330)
     - 2,853
     - 520.0
     - 586.2
     - 683.8
   * - Hub, east (330 to 420)
     - 4,073
     - 554.9
     - 622.6
     - 697.5
   * - East of 420
     - 2,212
     - 570.3
     - 630.3
     - 664.3

The 272 clock gates' clock pins arrive between 362.0 and 571.8 ps (mean 494.8 ps), about 100 ps
ahead of the registers' mean of 598.2 ps, and the macros' clock pins between 480.0 and 668.5 ps.

Setup lost in the ECO's routing
===============================

Setup went from -116.7 ps after the repairs to -257.5 ps after the routing. Comparing the routed
lengths of every net in the routing stage's database and in this one, 20,350 nets changed length.
Together they grew by 3% (312,937 to 322,498 um), but 471 of them grew to two or more times their
earlier length, among them nets on the walkers' critical paths:

.. list-table::
   :header-rows: 1

   * - Net
     - Routing stage (um)
     - Run 25 (um)
   * - _11173_ (``g_walker[3].u_walker.visit_record[9]_reg/QN``)
     - 71.8
     - 255.4
   * - net25895
     - 135.7
     - 289.8
   * - u_state_pipe.wb_drain_data[453]
     - 89.3
     - 236.2

The first of them, whose pins lie within 34 by 10 um, now loads its SDFHx1 driver with 55.5 fF
(720 ps of slew, 306 ps of delay at SS), and it carries the worst slew and capacitance of the
sign-off. The worst setup path is still the enable of ``u_state_pipe.u_w2_gate``, whose clock
arrives at 471 ps at SS while the launching walker register is clocked at 610 ps.

Sign-off
========

The verdict is SIGNOFF FAIL: 20 checks passed, 4 failed (grid, IR, DRC and LVS) and 4 are open
(routing, slack, clocks, electrical). DRC and LVS fail only on their pending rows, which had nothing
left under them:

.. code-block:: text

   FAIL  drc          3 of 4 items passed    deck: ran 258 rules
   FAIL  lvs          7 of 8 items passed    0 shorts, 0 of 140913 nets open
   FAIL  grid         6 of 7 items passed    26 supply pins are on no net of their kind
   ERROR ir           0 of 1 items passed
   OPEN  routing      5 of 6 items passed    rules/Metal_Spacing/M3: 2
   OPEN  slack        34 of 42 items passed
   OPEN  clocks       10 of 13 items passed
   OPEN  electrical   1 of 13 items passed

.. list-table::
   :header-rows: 1

   * - Class
     - Run 21 (full reroute)
     - Run 25
     - Cause found
   * - Setup, func SS
     - -218.2 ps, 1,364 endpoints
     - -257.5 ps, 1,400 (TT -2.7 ps, 1; FF met)
     - clock gate enables; rerouted nets lengthened by the ECO's routing
   * - Hold, func
     - -48.7 / -48.2 / -47.2 ps at SS / TT / FF
     - -4.5 / -14.0 / -17.6 ps (2, 3, 24 endpoints)
     - clock nets no longer rerouted
   * - Hold, shift
     - -69.6 ps at SS, -53.0 ps at FF
     - -73.9 ps at SS (149), -44.6 at TT, -50.3 at FF (131)
     - the func repair resizes cells on the paths that the shift-mode repair had fixed
   * - Slew, SS
     - 639 pins
     - 711 pins, worst 815 ps
     - long rerouted nets; repair buffers' nets over about 80 um
   * - Clock-pin slew, TT
     - 99.8 ps, 34 pins
     - 91.9 ps, 22 pins
     - walker leaves
   * - Port registers, SS
     - 85.0 ps, 156 over
     - 67.7 ps, 1 over (u_req_fifo.full_reg)
     - clock nets no longer rerouted
   * - Router checker markers
     - 233
     - 2 (M3 spacing beside VSS)
     - the ECO routes only its changed and scan nets
   * - DRC deck, LVS
     - M4.S.2 (2 markers); 45 shorts
     - pass; 0 shorts, 0 opens
     - as above
   * - Supply pins
     - pass
     - 26 open, on the 13 fabric clock delay buffers
     - global_connect skips dont-touch cells (ODB-0383)
   * - Static IR drop
     - 1.20% VDD, 1.34% VSS
     - not measured (error on the unconnected buffers)
     - as above

Power was 159.3 mW and ``runs/signoff.csv`` holds the recorded figures of this run.

The 26 open supply pins belong to the fabric clock's delay buffers, which the tree stage inserts
after its last ``global_connect``. The later stages used to connect them, but with the clock tree
marked dont-touch ``global_connect`` skips them (``ODB-0383 ... is marked do not touch and will be
skipped in global connections``, read on the final database). 1f31a4b connects the supplies before
the tree is kept. It has not been run yet, so IR drop was not measured in this run.

The project's own checks on the final database: scan shift passed in all eight chains, four-state
passed, SLVT 2.55%, utilization 48.00% at the floorplan and 53.68% in the final database, 22,876
banned instances (a report), and the chase and lone bounds at 2, 10 and 10 cycles. The clock
check fails, as it should on this tree:

.. code-block:: text

   corner SS  core_clk  14690 registers  516.4 to 697.5 ps  skew 181.1 ps  (target 50, insertion 400)
              fab_clk     311 registers  566.3 to 632.7 ps  skew  66.4 ps
   corner FF  core_clk  14690 registers  347.6 to 471.5 ps  skew 123.9 ps
              fab_clk     311 registers  343.0 to 391.8 ps  skew  48.8 ps

Supplies connected (run 25b)
============================

The final stage was then run again by hand with ced326b, which clears the ECO's dont-touch flags
before ``global_connect``, on run 25's routed database and in a build folder of its own, and
``signoff run --only grid,power,ir`` judged it. The grid passes (every supply pin on its net) and
the static IR drop is 1.19% on VDD (8.35 mV at ``delaybuf_7_core_clk``) and 1.34% on VSS (9.40 mV
at a deadline macro) against 2%, with 159.3 mW. Both checks failed only on their pending rows,
which are now removed. The full sign-off of this flow is still to be run.

Next
====

- A full sign-off with the supply fix (1f31a4b, ced326b).
- A second shift-mode hold pass after the func repair.
- Keep the ECO's routing from lengthening rerouted nets, or repair on its extraction in a second
  ECO round, for setup, slew and capacitance.
- The clock tree targets (run 26).
