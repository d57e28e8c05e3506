===========================================================
Run 27: a trial of the kit-update ECO on a routed database
===========================================================

Run 27 is ``make kit-trial`` on run 23's routed database (``7_route``, frozen RTL 337063f), with
the updated kit that ``make kit-update`` makes from the installed one. The extraction ran with the
script of 47595e2, the swaps with e92fd4d and the repair with d467e3d, all on two threads. The
start is the routing stage's database, before the shift-mode hold repair and the func ECO, so its
timing was never closed, and the figures show what the swaps and one bounded repair do to it. They
are not a sign-off of the ECO.

Start
=====

The database holds 143,924 instances, of which 134,149 are standard cells once the 9,751 taps and
the 24 macros are left out, so 8% of it is 10,731 instances. It has 22,886 banned instances. No
hold buffer (HB1xp67 to HB4xp67) is among them, since none was placed in this database.

.. list-table::
   :header-rows: 1

   * - Class
     - Masters found
     - Instances
   * - ``inv_buf_below_x2``
     - INVx1 (12,724 LVT, 69 RVT, 238 SLVT)
     - 13,031
   * - ``aoi_oai_four_input``
     - AOI22x1 (6,456), OAI22x1 (2,068), AOI211x1 (1,326)
     - 9,850
   * - ``slvt_xor_xnor``
     - XOR2x2 (3), XNOR2x2 (2)
     - 5

Extraction with the updated rules took 74 s. Total net capacitance rose by about 10% (the first
net of the SPEF goes from 2.177 fF to 2.395 fF). On the updated RC the start has setup at SS of
-238.7 ps (TNS -153.9 ns, 2,791 endpoints) and hold at FF of -76.1 ps (TNS -16.4 ns, 1,467
endpoints), both on core_clk.

Swaps
=====

Every banned instance was swapped. A swap whose cell had more than 50 ps of setup slack (0 ps for
inverters and XORs, which a swap only speeds up) and more than 10 ps of hold slack took the plan's
default untimed: 18,120 did, and 4,766 were timed candidate by candidate. ``check_swaps.py`` proved
all 31 forms used (22,886 swaps) from the Liberty functions.

.. list-table::
   :header-rows: 1

   * - Family
     - Form
     - Swaps
     - Replacements chosen
   * - INVx1
     - same pins
     - 13,031
     - INVx2 12,168, INVx3 333, INVx4 530 (154 moved from LVT to RVT)
   * - AOI22x1
     - joined (AOI32xp33, A3 on A2's net)
     - 6,025
     - 18 to RVT
   * - AOI22x1
     - tied (AOI221x1, C low)
     - 315
     - 20 to RVT
   * - AOI22x1
     - decomposed (AO22x2 and INVx2)
     - 116
     - 3 to RVT
   * - OAI22x1
     - joined (OAI32xp33, A3 on A2's net)
     - 1,806
     - 6 to RVT
   * - OAI22x1
     - tied (OAI221xp5, C high)
     - 193
     - none to RVT
   * - OAI22x1
     - decomposed (OA22x2 and INVx2)
     - 69
     - none to RVT
   * - AOI211x1
     - joined (AOI221x1, B1 and B2 on B's net)
     - 1,326
     - 17 to RVT
   * - XOR2x2, XNOR2x2 (SLVT)
     - same pins
     - 5
     - XOR2x1 and XNOR2x1 LVT 4, XOR2x2 LVT 1

The 508 tied C inputs share 107 tie cells (20 um bins), and the 185 decompositions add 185
inverters, so the swaps add 292 instances. Legalization moved the 23,178 changed and added cells
alone, by at most 3.1 um.

Timing
======

.. list-table::
   :header-rows: 1

   * - Point (core_clk)
     - Setup at SS
     - Hold at FF
   * - Start, updated RC
     - -238.7 ps, TNS -153.9 ns, 2,791 endpoints
     - -76.1 ps, TNS -16.4 ns, 1,467 endpoints
   * - After swaps, as the swap session times them
     - -235.9 ps, TNS -100.5 ns, 1,984 endpoints
     - -76.1 ps, TNS -17.7 ns, 1,620 endpoints
   * - After swaps, SPEF read again (repair session)
     - -372.1 ps, TNS -165.8 ns, 2,818 endpoints
     - -76.1 ps, TNS -17.0 ns, 1,565 endpoints
   * - After repair
     - -230.9 ps, TNS -14.8 ns, 645 endpoints
     - met

fab_clk has no setup violation at any point. Its hold stays at -34.4 ps (3 endpoints) through
the swaps and is met after repair.

The two after-swap rows differ because the swap session times rebuilt cells without their wires.
A swap to a cell with other pins (every AOI and OAI swap) destroys the instance and creates it
again under its name, and the SPEF's RC networks then no longer hold a node for the new pins, so
STA gives the output nets of those 9,850 cells no wire load. The repair session reads the SPEF into
the swapped database, where the pins are found by name again, and that row is the true effect of
the swaps: 133 ps worse WNS and 12 ns worse TNS, mostly from the AOI22x1 and OAI22x1 cells that
became xp33 cells. The same error affected the choice of form, since every AOI and OAI candidate was
timed without its output wire, so tied and decomposed forms were tried on fewer cells than they
should have been. The swap script must give the rebuilt cells their wires back before it times a
candidate (or at least before it reports), and the trial should be run again then.

The SPEF read into the swapped database warned 740 times (``STA-1651``) that a decomposed cell's
output is no longer on its old net, and 1,001 times each (``STA-1647``, ``STA-1652``, where the
messages stop) about pins of the rebuilt AOI211 cells that lost their names. Those nets, the tie
nets and the joined pins have no extracted wire until they are routed.

Repair
======

The first repair attempt stopped on an assertion in the setup repair, with a cap of 1,000 repairs
per pass:

::

    [INFO RSZ-0038] Inserted 314 buffers in 334 nets.
    stl_vector.h:1149: ... Assertion '__n < this->size()' failed.
     7# rsz::RepairSetup::repairEndpoint(sta::Pin*, sta::Delay, float)
     8# rsz::RepairSetup::repairSetup_Legacy(float, int, int, int, bool, int&, float, float&, char)

d467e3d drops the cap, so setup repair is bounded as in the flow's ECO stage (5 passes, 5% of the
violating endpoints), and holds hold buffers to 4% of the instances. The second attempt ran to
its end in 1,778 s:

.. list-table::
   :header-rows: 1

   * - Repair
     - Time
     - Result
   * - ``repair_design``
     - 79 s
     - 252 slew, 75 fanout and 1 capacitance violations, 8 long wires; 314 buffers, 3 resized
   * - ``repair_timing -setup``
     - 989 s
     - 166 of 3,322 endpoints repaired; 2,442 cells resized (2,273 of them Vt swaps), 106 pin swaps,
       5 clones, 3 buffers; WNS -378.4 ps to -230.9 ps
   * - ``repair_timing -hold``
     - 496 s
     - 3,426 endpoints; 5,431 hold buffers (BUFx2 or larger), hold met with the 10 ps margin

Legalization of the 7,931 changed cells moved them by at most 11.5 um. Setup repair also swapped
the Vt of clock-tree buffers (``clkbuf_*``, ``delaybuf_*``), which the ECO must keep as they are,
so the repair needs the clock tree held ``dont_touch`` before it is run again. The repair script
now calls the flow's ``keep_clock_tree`` first, as the func ECO does since run 25; the trial has not
been run again with it.

Changes against the budget
==========================

``count_changes.py`` compares the repaired database with the start by instance name:

::

    no banned instance left
    one-for-one swaps: 22886 (185 decomposed, 9157 joined, 13036 same, 508 tied), 282 of them resized after the swap
    changed beyond the swaps: 7930 of 134149 start instances, 5.91% (budget 8%, 10731 instances)
    moved: 7068 changed or swapped cells, 0 unchanged cells

.. list-table::
   :header-rows: 1

   * - Change
     - Instances
   * - Resizes of cells that were not banned
     - 136
   * - Vt changes of cells that were not banned
     - 1,749
   * - Buffers (5,431 hold, 314 design repair, 3 load splits)
     - 5,748
   * - Tie cells
     - 107
   * - Decomposition inverters
     - 185
   * - Clones
     - 5
   * - Removed
     - 0
   * - Total, against 10,731
     - 7,930 (5.91%)

Hold buffers take most of the budget, and setup is not closed with 2.1 points left. The 106 pin
swaps keep each cell's master, so the count does not see them.

Run time
========

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Extraction
     - 74 s
   * - Swaps
     - 4,506 s, of which 4,316 s for the 4,766 timed swaps
   * - Swap check
     - 1 s
   * - Repair
     - 1,778 s (and the first attempt, which stopped on the assertion)
   * - Change count
     - 9 s

What was not run
================

The changed nets were not routed, and the repaired database was not extracted, so no figure here
rests on wires for the new and rebuilt cells, and setup after repair is optimistic by as much as
those wires cost. The trial was not run again after the timing error of the swap session and the
clock-tree Vt swaps were found, and no sign-off or project check other than the swap check and
the change count was run on its database.
