=================================================================
Run 31: the kit-update ECO on run 28's final database, routed
=================================================================

Run 31 is ``make eco-kit`` with ``ECO_START_DB`` set to run 28's final database (frozen RTL
337063f, flow 6443ce4), the routed database of the original kit with the best sign-off figures.
The ECO scripts are those of 9696d65 up to the repair and of 76044fe from the routing on. Extraction,
swaps and repair ran on three threads, and the routing on eight under the machine's routing lock.
Run 30 is the same ECO on run 25b's database, whose routing did not finish.

Start
=====

The start has 22,887 banned instances (12,981 INVx1, 9,851 four-input AOI and OAI, 55 SLVT XOR and
XNOR), none of them on a clock net and 248 of them dummy loads of the clock tree with no output
net. On the updated RC (extraction 98 s) setup at SS is -258.0 ps (TNS -68.8 ns, 1,857
endpoints) and hold at FF -28.2 ps (8 endpoints), both on core_clk.

Swaps and repair
================

Every banned instance was swapped, 20,174 to the plan's default untimed and 2,713 timed candidate
by candidate, and ``check_swaps.py`` proved the 30 forms used (22,887 swaps) from the Liberty
functions.

.. list-table::
   :header-rows: 1

   * - Family
     - Form
     - Swaps
   * - INVx1
     - same pins
     - 12,981
   * - AOI22x1
     - joined (AOI32xp33), tied (AOI221x1), decomposed (AO22x2 and INVx2)
     - 6,111, 285, 60
   * - OAI22x1
     - joined (OAI32xp33), tied (OAI221xp5), decomposed (OA22x2 and INVx2)
     - 1,949, 46, 73
   * - AOI211x1
     - joined (AOI221x1)
     - 1,327
   * - XOR2x2, XNOR2x2 (SLVT)
     - same pins, to LVT
     - 40, 15

The 331 tied inputs share 69 tie cells. Legalization moved the 23,089 changed and added cells
alone, by at most 3.8 um.

.. list-table::
   :header-rows: 1

   * - Repair
     - Time
     - Result
   * - ``repair_design``
     - 78 s
     - 217 slew, 76 fanout and 1 capacitance violations, 3 long wires; 230 buffers, 1 resized
   * - ``repair_timing -setup``
     - 981 s
     - 99 of 1,984 endpoints repaired; 1,405 cells resized (1,251 of them Vt swaps), 146 pin
       swaps, 7 clones, 1 buffer; WNS -287.6 ps to -187.0 ps
   * - ``repair_timing -hold``
     - 58 s
     - 393 endpoints; 370 hold buffers, hold met with the 10 ps margin

Legalization of the 1,860 changed cells moved them by at most 10.9 um.

Routing
=======

Run 30's routing failed on restarts, not on its violation count. Its first detailed iteration
left 115,916 violations on 47,230 nets without wires, 2.45 a net. Run 28's own ECO routing
(``7_eco2_route``) left 57,593 on 21,398 nets (2.69 a net) after the same iteration, with the same
mix of shorts and end-of-line keep-outs on M2 to M4, and cleared them in seven more iterations
(4,400, 2,559, 186, 36, 30, 30, 0). What stopped run 30 was DRT-1231, a pin without access point,
on three pins at kept wires, and each stop cost pin access and the first iteration again.

The second attempt of run 30 did not hang in global routing. Both runs print only the start of
each extra congestion iteration and the final report, and no congestion report is written while
the route ends without overflow. Run 28's ``7_eco2_route`` needed 37 of the 50 extra iterations
(6 min 18 s), and run 30's log ends at the fifteenth, three minutes after the session started,
because the session was stopped. The head of the new routing script, global routing included,
was run on run 30's repaired database on three threads: it routed 58,065 nets with no overflow
after 19 extra iterations in 7 min 51 s (695,967 um in run 30's first attempt, which did not
route the scan nets again, and 770,085 um here).

The router raises DRT-1231 when a worker holds a wire end on a pin but none of the pin's access
points, and every worker covers whole gcells. The routing step now lists, before the route, every
net whose kept wire ends on a pin in a gcell that holds none of the pin's access points
(``eco/pin_ends.py``, from the access points that run 28's router stored in the database), and
removes those wires with the others. On run 30's repaired database the list names the nets of
``read_rec[8]_reg/SE`` and ``value_q[9]_reg/D``, two of the three pins that stopped run 30. The
third, ``srtt_decay[13]_reg/SI``, is not listed, and its net is routed again as a scan net. A stop
that still comes now removes the wires of every pin it names at once.

The ECO's routing step is now the flow's script, ``flow/route_changed.tcl``, with the start's cell
list, the pin-end list, the updated kit's RC and eight threads given as options, and
``eco/eco_route.tcl`` is removed. Without the options the script routes as before, except that a
stop naming several pins removes all of their wires.

::

    23812 changed, added or moved cells, 0 removed, 2133 with pins on other nets, 895 Vt swaps in place
    45931 wires removed, 248 of them on clock nets
    46741 nets without wires
    10979 nets on scan pins routed again
    7 kept wires ending on a pin in a gcell without access point routed again

The pin-end list named 2,107 nets (17 wire ends in a gcell without access point, 2,095 pins of
masters that run 28 did not use), and 7 of them still had wires after the net choice. Global
routing took 28 of the 50 extra iterations (10 min 47 s) and ended without overflow on 57,727 nets
and 767,995 um. Pin access took 6 min 40 s and found an access point for every pin.

No stop came. The detailed route ran its 15 iterations in 1 h 31 min, pin access included, at up
to 30.6 GB and ended with one violation, a metal spacing between a signal wire and VDD on M3:

::

    [INFO DRT-0199]   Number of violations = 128949.
    [INFO DRT-0267] cpu time = 03:18:33, elapsed time = 00:26:15, memory = 29238.57 (MB), peak = 29853.79 (MB)
    ...
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0198] Complete detail routing.

    violation type: Metal Spacing
        srcs: net:_39846_ net:VDD
        bbox = (224.0460, 65.5930) - (224.0490, 65.6270) on Layer M3

The count fell by iteration as 128,949, 17,792, 11,803, 2,005, 763, 313, 182, 98, 31, 29, 8, 8 and
then 1 in each of the last three, slower than in run 28's own ECO routing, which routed 37% as many nets. The router's
antenna check found no violation, and the wire length is 1,598,001 um with 1,919,253 vias. On the
step's own extraction with the updated rules:

::

    detailed route DRC count 1
    ss  setup  core_clk WNS   -381.9 ps  TNS   -58277.2 ps  failing endpoints 1281
    ss  setup  fab_clk  WNS      0.0 ps  TNS        0.0 ps  failing endpoints 0
    ff  hold   core_clk WNS    -46.1 ps  TNS     -685.5 ps  failing endpoints 42
    ff  hold   fab_clk  WNS      0.0 ps  TNS        0.0 ps  failing endpoints 0

The step's slew report lists 1,246 pins over the 320 ps limit, the worst 951.0 ps at the joined
inputs A2 and A3 of ``u_crossbar.c967``. The repair saw the rebuilt cells' nets as lumped loads
without resistance, and the joined and tied pins without wires, so routing cost 195 ps of setup
and 46 ps of hold against the repair's figures.

Run time
========

.. list-table::
   :header-rows: 1

   * - Step
     - Run 30
     - Run 31
   * - Extraction
     - 103 s
     - 98 s
   * - Swaps
     - 3,269 s (3,574 timed)
     - 3,120 s (2,713 timed)
   * - Swap check
     - 2 s
     - 1 s
   * - Repair
     - 822 s
     - 1,326 s
   * - Pin-end list
     - not run
     - 287 s
   * - Routing
     - not finished
     - 6,885 s (global route 10 min 47 s, pin access 6 min 40 s, detailed route 1 h 24 min)
   * - Final step, stream and views
     - not run
     - {{FINAL_TIME}}

{{RESULTS}}
