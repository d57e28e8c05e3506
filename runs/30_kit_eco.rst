======================================================
Run 30: the kit-update ECO on run 25b's final database
======================================================

Run 30 is ``make eco-kit`` with ``ECO_START_DB`` set to run 25b's final database (frozen RTL
337063f, flow of ced326b, fillers and supplies in place), the best final database there is. The ECO
scripts are those of fda9379 up to the repair, de69c4d for the routing and 237dbaa for the final
step, with the updated kit that ``make kit-update`` makes from the installed one. Extraction, swaps
and repair ran on three threads, and the routing on eight under the machine's routing
lock.

Start
=====

The start holds 139,761 standard-cell instances once taps, fillers and the 24 macros are left out,
so 8% of it is 11,180. It has 22,876 banned instances. 248 of them are dummy loads of the clock
tree (``clkload*``, INVx1 in RVT and SLVT), whose input is on a leaf net and whose output drives
nothing. The swap step looked for banned cells only at their outputs, so it reported none on a clock
net.

.. list-table::
   :header-rows: 1

   * - Class
     - Masters found
     - Instances
   * - ``inv_buf_below_x2``
     - INVx1 (12,593 LVT, 69 RVT, 340 SLVT)
     - 13,002
   * - ``aoi_oai_four_input``
     - AOI22x1 (6,456), OAI22x1 (2,068), AOI211x1 (1,327)
     - 9,851
   * - ``slvt_xor_xnor``
     - XOR2x2 (18), XNOR2x2 (5)
     - 23

On the updated RC (extraction 103 s) the start has setup at SS of -292.3 ps (TNS -118.2 ns, 2,607
endpoints) and hold at FF of -17.4 ps (5 endpoints), both on core_clk.

Swaps
=====

Every banned instance was swapped, 19,302 to the plan's default untimed and 3,574 timed candidate by
candidate. ``check_swaps.py`` proved all 28 forms used (22,876 swaps) from the Liberty functions.

.. list-table::
   :header-rows: 1

   * - Family
     - Form
     - Swaps
     - Replacements chosen
   * - INVx1
     - same pins
     - 13,002
     - INVx2 12,469, INVx3 204, INVx4 329 (3 moved from LVT to RVT)
   * - AOI22x1
     - joined (AOI32xp33, A3 on A2's net)
     - 5,975
     - none to another Vt
   * - AOI22x1
     - tied (AOI221x1, C low)
     - 349
     - none to another Vt
   * - AOI22x1
     - decomposed (AO22x2 and INVx2)
     - 132
     - 15 of them SLVT, as the cells were
   * - OAI22x1
     - joined (OAI32xp33, A3 on A2's net)
     - 1,873
     - none to another Vt
   * - OAI22x1
     - tied (OAI221xp5, C high)
     - 79
     - none to another Vt
   * - OAI22x1
     - decomposed (OA22x2 and INVx2)
     - 116
     - 9 of them SLVT, as the cells were
   * - AOI211x1
     - joined (AOI221x1, B1 and B2 on B's net)
     - 1,327
     - 2 from LVT to RVT, 1 from RVT to LVT
   * - XOR2x2, XNOR2x2 (SLVT)
     - same pins
     - 23
     - XOR2x1 and XNOR2x1 LVT 19, XOR2x2 LVT 4

The 428 tied inputs share 91 tie cells, and the 248 decompositions add 248 inverters. Legalization
moved the 23,215 changed and added cells alone, by at most 4.6 um.

Run 27's swap session timed every rebuilt AOI and OAI without its output wire, because a rebuilt
cell is no node of its net's extracted network. The swap step now gives each such net its
extracted wire capacitance as a lumped load (``set_load``), and the repair step reads the same
loads for the decomposed cells' output nets, whose new driver the SPEF does not name. The two
after-swap rows below now differ by 7 ps of WNS and 21 ns of TNS, where run 27's differed by 136 ps
and 65 ns. The lumped load leaves out the wire's resistance, and the joined and tied pins have no
wire of their own until they are routed.

The swap step took 3,269 s, 3,099 s of it for the timed swaps, where run 27's took 4,506 s. Each
timed cell tries up to six candidates, and each try is an edit and an incremental timing update of
the cell's cones. Timed alone, a rebuild of an AOI22 took about 1 ms and its slack query 20 to
130 ms; the timed cells are the most critical ones, with the largest cones, and averaged 0.87 s
each (run 27: 0.91 s on two threads, so a third thread did not help). The step is shorter because
fewer cells were near the setup threshold on this repaired start (3,574 timed against 4,766). No
change that would leave every choice as it is was found to shorten it.

Repair
======

.. list-table::
   :header-rows: 1

   * - Repair
     - Time
     - Result
   * - ``repair_design``
     - 51 s
     - 211 slew, 75 fanout and 2 capacitance violations, 2 long wires; 227 buffers, 8 resized
   * - ``repair_timing -setup``
     - 581 s
     - 143 of 2,861 endpoints repaired; 2,117 cells resized (1,853 of them Vt swaps), 144 pin swaps,
       12 clones, 1 buffer; WNS -317.4 ps to -145.8 ps
   * - ``repair_timing -hold``
     - 46 s
     - 514 endpoints; 483 hold buffers, hold met with the 10 ps margin

The clock tree was held dont-touch (3,146 nets, 2,872 buffers), so no clock buffer changed.
Legalization of the 2,575 changed cells moved them by at most 10.0 um.

Timing
======

.. list-table::
   :header-rows: 1

   * - Point (core_clk)
     - Setup at SS
     - Hold at FF
   * - Start, updated RC
     - -292.3 ps, TNS -118.2 ns, 2,607 endpoints
     - -17.4 ps, TNS -0.05 ns, 5 endpoints
   * - After swaps, as the swap session times them
     - -310.5 ps, TNS -82.8 ns, 1,784 endpoints
     - -17.4 ps, TNS -0.16 ns, 31 endpoints
   * - After swaps, SPEF read again (repair session)
     - -317.4 ps, TNS -104.2 ns, 2,163 endpoints
     - -17.4 ps, TNS -0.15 ns, 26 endpoints
   * - After repair
     - -145.8 ps, TNS -6.6 ns, 479 endpoints
     - met

fab_clk has no setup or hold violation at any point.

Changes against the budget
==========================

``count_changes.py`` compares the repaired database with the start by instance name
(``make eco-check-changes`` on the repaired database):

::

    no banned instance left
    one-for-one swaps: 22876 (248 decomposed, 9175 joined, 13025 same, 428 tied), 234 of them resized after the swap
    changed beyond the swaps: 2720 of 139761 start instances, 1.95% (budget 8%, 11180 instances)
    moved: 7340 changed or swapped cells, 0 unchanged cells

.. list-table::
   :header-rows: 1

   * - Change
     - Instances
   * - Resizes of cells that were not banned
     - 196
   * - Vt changes of cells that were not banned
     - 1,405
   * - Pin swaps (same master, nets exchanged between pins)
     - 57
   * - Buffers (483 hold, 227 design repair, 1 load split, 5 clones of buffers)
     - 716
   * - Tie cells
     - 91
   * - Decomposition inverters
     - 248
   * - Clones of other cells
     - 7
   * - Removed
     - 0
   * - Total, against 11,180
     - 2,720 (1.95%)

Of the 144 pin swaps that the setup repair reported, 126 instances end with a permutation of their
nets against the swapped database: 57 unbanned cells that kept their master, 7 swapped banned cells
and 62 cells that were also resized, which count as resizes. The other 18 leave no permutation.
The SLVT share rose from 2.55% to 3.78% (5,329 of 140,823), against 25%.

Routing
=======

The routing step started from the repaired database at 10:56, after the routing lock had been
held by another session since 08:15, and compared every cell with the start's list:

::

    24160 changed, added or moved cells, 0 removed, 2258 with pins on other nets, 1379 Vt swaps in place
    46168 wires removed, 248 of them on clock nets, 47230 nets without wires

The 1,379 Vt swaps in place kept their wires, since the flavours' pin shapes are the same. The 248
clock nets are the leaf nets of the 248 dummy loads, which the swaps made INVx2 of their own Vt
(untimed, since they drive nothing), so those leaves carry a larger load and were routed again,
although the tree's buffers were held. No register changed its master or its place. Pin access took
9.6 minutes and the global route reported 695,967 um. The first iteration of the detailed route
took 23.9 minutes at 29.6 GB and left 115,916 violations, most of them shorts and end-of-line
keep-outs on M2 to M4:

::

    [INFO DRT-0199]   Number of violations = 115916.
    Short                0      3  11793    689  10865    162   9509    402   3745    119   4222     45    570
    eolKeepOut           0      0  17706      0   7166      0  10207      0   2436      0   1777      0    156

The router stopped three times on DRT-1231, a pin without access point at a kept wire:

::

    [ERROR DRT-1231] Pin g_walker\[3\].u_walker.read_rec\[8\]_reg/SE does not have access point
    [ERROR DRT-1231] Pin u_deadline.g_queue\[0\].u_queue.g_entry\[3\].value_q\[9\]_reg/D does not have access point
    [ERROR DRT-1231] Pin g_walker\[6\].u_walker.srtt_decay\[13\]_reg/SI does not have access point

The first came at the start of the first iteration. The other two came together at the start of the
third, after about 40 minutes of detailed routing, and the step removed only the first pin's wire,
so each restart cost pin access and the first iteration again, while the SI pin's wire was still in
place. That attempt was stopped by hand at 12:47, in the second iteration after its last restart.
de69c4d routes every net on an SE or SI pin again from the start, as the flow's ECO routing does
since run 24, and removes the wires of every pin that a stop names. The second attempt started at
12:48 and had not finished when this record was written.

Sign-off
========

The whole level was not run while this record was written, since the routing had not finished.
A partial run (``--only logic`` and ``--only gatesim``, each with its own ``--out``) was made on the
repaired database after the final step's filler placement and supply connection, before its changed
nets were routed. It judges only what routing does not change:

::

    PASS  size         2 of 2 items passed, 29 s
    PASS  structure    7 of 7 items passed, 42 s
    PASS  equiv        6 of 6 items passed, 122 s
    PASS  crossings    8 of 8 items passed, 134 s
    PASS  frozen       5 of 5 items passed, 289 s
    PASS  rtl          7 of 7 items passed, 592 s
    PASS  gatesim      24 of 24 items passed, 417 s

The frozen table's figures were 1,062 cells added, none removed, 24,477 resized (the swaps among
them) and 7,340 moved. The first attempt of that run stopped in Yosys on the netlist, because each
tie cell of the swaps and its net had the same name (``kit_tie_high_15``). The final step now
renames such nets (237dbaa). The same renaming, of 91 nets, was applied to the trial database by
hand, and the second attempt passed.

Run time
========

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Extraction
     - 103 s
   * - Swaps
     - 3,269 s, of which 3,099 s for the 3,574 timed swaps
   * - Swap check
     - 2 s
   * - Repair
     - 822 s
   * - Routing
     - first attempt 10:56 to 12:47, stopped by hand; second attempt from 12:48, not finished

What failed or was not checked
==============================

- The routing had not finished when this record was written (its second attempt started at
  12:48), so there is no routed timing, no count of the router's violations, no final database
  and so no SPEF, GDS or Liberty view of the ECO, no run of ``make eco-checks`` on its final
  files, and no verdict of the level ``boninite_scb_eco``. The build goes on: ``make eco-kit``,
  then the level's whole sign-off under the routing lock and ``make eco-checks``, with their logs
  in ``eco`` in the build folder (``make_kit.log``, ``signoff_eco.log``, ``eco_checks.log``).
- Setup after repair (-145.8 ps) rests on the start's extracted wires, with lumped loads for the
  rebuilt and decomposed outputs and no wire for ties, joined pins and the decompositions' inner
  nets, so it is optimistic by what those wires and the routing will cost. Setup is not met at
  SS.
- The ECO repairs hold in ``func`` only. The flow's shift-mode hold stage has no ECO step, and
  shift-mode hold missed by 73.9 ps at sign-off in run 25.
- The 248 dummy loads of the clock tree were swapped untimed. Their larger input capacitance on
  248 leaf nets was not measured against the clock targets before routing.
- The two faults of the level were not run by sign-off. Their builds and commands were tried by
  hand: the planted INVx1 fails ``make eco-check-banned`` (``FAIL 1 banned instances, at most 0
  allowed``), and the changed pin map fails ``make eco-check-swaps`` (``check_swaps FAILED: 1
  failures``).
- ``runs/signoff.csv`` holds no figures of the level ``boninite_scb_eco`` yet, and what its record
  check does then has not been seen.
