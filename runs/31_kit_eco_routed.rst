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

The start holds 140,588 standard-cell instances once taps, fillers and the 24 macros are left
out, so 8% of it is 11,247. It has 22,887 banned instances (12,981 INVx1, 9,851 four-input AOI and OAI, 55 SLVT XOR and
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

The pin-end list named 2,107 nets (17 wire ends in a gcell without access point and 2,095 pins
with no stored access point), and 7 of them still had wires after the net choice. Global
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
then 1 in each of the last three, slower than in run 28's own ECO routing, which routed 37% as
many nets. The router's antenna check found no violation, and the wire length is 1,598,001 um with 1,919,253 vias. On the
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
     - 727 s, 34 s and 490 s (SS 179 s, TT 190 s, FF 121 s)

Final step and timing
=====================

The final step placed 910,071 fillers, connected the supplies (every VDD and VSS shape connected),
renamed 69 tie nets apart from their cells and found no antenna violation. On its own extraction
with the updated rules the timing is that of the routing step, with setup at FF and hold at SS
added:

::

    ss  setup  core_clk WNS   -381.9 ps  TNS   -58277.2 ps  failing endpoints 1281
    ff  setup  core_clk WNS    -41.2 ps  TNS      -73.6 ps  failing endpoints 2
    ss  hold   core_clk WNS     -7.3 ps  TNS      -25.7 ps  failing endpoints 7
    ff  hold   core_clk WNS    -46.1 ps  TNS     -685.5 ps  failing endpoints 42

fab_clk has no violation. The worst setup path starts at ``u_send_path.append_entry[71]_reg``,
whose QN drives 37.1 fF at a slew of 485.5 ps into the setup repair's clone ``clone55917``, and
ends at ``addr_in[3]`` of ``u_state_pipe.g_macro[0].u_sram.u_macro``. The worst hold path runs from
``g_walker[1].u_walker.srtt_decay[7]_reg`` into ``u_state_pipe.w_rsp_state[49]_reg``. Neither was
looked into further.

ECO checks
==========

``make eco-checks`` with the run's variables ran on the final files:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Banned cells
     - pass, 0 of 1,061,244 instances
   * - Changes beyond the swaps
     - pass, 1,890 of 140,588 start instances (1.34%, budget 11,247); 22,887 one-for-one swaps,
       225 of them resized after the swap; 7,266 changed or swapped cells moved, no unchanged cell
   * - SLVT share
     - pass, 6,403 of 141,398 standard-cell instances (4.53%, limit 25%)
   * - Clock targets at SS
     - fail: core_clk skew 197.6 ps and insertion 731.1 ps, fab_clk skew 70.3 ps and insertion
       643.2 ps (targets 50 ps and 400 ps)
   * - Clock targets at FF
     - fail: core_clk skew 137.0 ps and insertion 494.7 ps, fab_clk skew 52.0 ps

The changes are 119 resizes, 891 Vt changes, 70 pin swaps, 604 buffers, 69 tie cells, 133
decomposition inverters and 4 other clones. The latest core_clk register at both corners is
``u_state_pipe.w_rsp_state[67]_reg``, and run 28's final database had core_clk from 516.4 to
699.2 ps at SS (skew 182.8 ps). The tree's cells were held, but the 248 leaf nets of the swapped
dummy loads were routed again.

Sign-off
========

The level was run as ``make signoff`` runs it, from the worktree with the build folder linked as
``build`` (the faults name it so) and the signed-off database's folder given apart, since run 28's
copy has no synthesis folder (the final database there is the same file as the copy):

::

    signoff run signoff/boninite_scb_eco.toml -D signed=/var/cache/boninite/w23-build --out /var/cache/boninite/e31/signoff_eco

It started at 18:20 with 32 GB available, beside ``make eco-checks``.

It ended at 19:46 (86 minutes), with exit 1:

::

    FAIL  routing      5 of 6 items passed, 5108 s
            fail rules/Metal_Spacing/M3: 1 in .../routing/violations.txt: VDD and _39846_ at 224.048 65.610 um
    PASS  faults       2 of 2 items passed, 32 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for boninite_scb_eco: run once with --record, and commit it
    SIGNOFF FAIL boninite_scb_eco (not signed off): 26 passed; failed: routing, slack, clocks, electrical, record; not applicable: antenna, rebuilt, levels

Power is 160.1 mW. The frozen check's figures are 810 cells added, none removed, 23,897 resized
(the swaps among them), 7,266 moved and 57,578 nets routed again.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, gatesim
     - pass
   * - size, structure, equiv, rtl, crossings
     - pass; rtl rests on random cycles for 1 of 47,440 compare points
       (``u_send_path.released_total[1]``)
   * - frozen
     - pass, 5 of 5 items (ports, pins, pin order, outline, clock tree)
   * - placement, macros, grid, parasitics, corners, sdc, constrained, exceptions, power
     - pass
   * - ir
     - pass, 1.23% VDD and 1.34% VSS (at most 2%)
   * - drc
     - pass; the deck ran on 154 of the die's 767 windows
   * - lvs
     - pass, metal and vias traced to the cells' pins (asap7 has no LVS deck)
   * - antenna, rebuilt
     - N/A (the kit has no antenna rules; no view is listed)
   * - slack
     - fail, 33 of 42 items: setup func SS -381.9 ps (1,272 of 32,541 endpoints, TNS -58.2 ns), TT
       -120.9 ps (15), FF -41.2 ps (2); hold func -7.3 / -32.1 / -46.1 ps at SS / TT / FF (7, 22,
       42 endpoints) and shift -8.2 / -32.1 / -46.1 ps (13, 22, 42)
   * - electrical
     - fail, 3 of 13 items: slew over 320 ps at 1,208 / 873 / 911 pins at SS / TT / FF (worst
       951.0 ps at ``u_crossbar.c967/A2`` and ``A3``), capacitance at 1 pin at TT and 1 at FF
   * - clocks
     - fail, 10 of 13 items: clock-pin slew at TT 98.9 ps at 36 of 15,001 pins (at most 60 ps, worst
       ``g_walker[3].u_walker.newest_time[0]_reg/CLK``), and ``u_req_fifo.full_reg`` 68.4 ps from
       the core_clk mean at SS (at most 55.6 ps)
   * - routing
     - fail, 5 of 6 items: the router's M3 spacing violation between VDD and ``_39846_``
   * - goals, faults
     - pass; both faults (a planted INVx1, a swap that changes the function) are caught by the
       project's ECO checks
   * - levels
     - N/A (no hardened block)
   * - record
     - error: ``runs/signoff.csv`` has no row for the level, and the run was made without
       ``--record``

The level has no rows in ``signoff/pending``, so every miss fails rather than stays open.

Layout
======

.. image:: figures/eco_31.png
   :alt: Placement of the ECO's final database

The picture is drawn from the final step's DEF by ``flow/image.py``. The cells keep run 28's places
apart from the swapped and added ones, and the macros, pins and outline are run 28's.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 30 (run 25b's database, not routed)
     - Run 31 (run 28's database)
     - Run 28 sign-off (original kit)
   * - Banned instances
     - 0 after the swaps, of 22,876
     - 0, of 22,887
     - 22,887
   * - Changed beyond the swaps
     - 2,720 of 139,761 (1.95%), repaired database
     - 1,890 of 140,588 (1.34%), final database
     - none
   * - SLVT share
     - 3.78%
     - 4.53%
     - 3.72%
   * - Setup func SS
     - -145.8 ps after repair, before routing
     - -381.9 ps, 1,272 endpoints, TNS -58.2 ns
     - -223.9 ps, 800 endpoints, TNS -29.9 ns
   * - Hold func FF
     - met after repair, before routing
     - -46.1 ps, 42 endpoints
     - -27.4 ps, 6 endpoints
   * - Slew at SS
     - not measured
     - 1,208 pins, worst 951.0 ps
     - 534 pins, worst 709.5 ps
   * - Clock-pin slew at TT
     - not measured
     - 98.9 ps, 36 pins over
     - 92.0 ps, 22 pins over
   * - core_clk skew and insertion at SS (project's check)
     - not measured
     - 197.6 ps, 731.1 ps
     - 182.8 ps, 699.2 ps
   * - Router's violations
     - not finished (115,916 after the first iteration)
     - 1 (M3 spacing)
     - 0
   * - IR drop VDD, VSS
     - not measured
     - 1.23%, 1.34%
     - 1.20%, 1.34%
   * - Routing of changed nets
     - stopped by DRT-1231, not finished
     - 6,885 s, 57,727 nets
     - 3,020 s, 21,398 nets (second round)

What failed or was not checked
==============================

- The level does not sign off. Setup, hold and slew miss at every corner, capacitance at TT and
  FF, and clock-pin slew at TT. All but hold at SS (-7.3 ps against -23.6 ps) miss by more than in
  run 28. The repair ran on the start's extracted wires with lumped
  loads, and routing cost 195 ps of setup and 46 ps of hold against its figures. No repair on the
  routed ECO database was run, and the ECO flow has no such step.
- One router violation is left, a metal spacing on M3 between net ``_39846_`` and VDD at
  (224.046, 65.593), and sign-off's routing check fails on it. The DRC deck passed, but it ran on
  154 of the 767 windows. The routing step was not run again for it. Removing that net's wire and
  routing it again under the lock is the next step, before a repair round.
- The record check errs, because ``runs/signoff.csv`` holds no figures of the level and this run
  was not recorded.
- The project's clock check fails at SS and FF. The tree was held, but 248 leaf nets were routed
  again after the swaps of their dummy loads, and the latest register moved from 699.2 to 731.1 ps.
- The pin-end list caught two of the three pins that stopped run 30, and none stopped this run.
  It takes the access points of every class of a pin together, since the database does not say
  which class an instance uses, so it can miss a pin. It has no failing case under
  ``tests/cases``, because it chooses nets for routing and judges nothing.
- The flow's stages ``7_eco_route`` and ``7_eco2_route`` were not run again with the changed
  ``flow/route_changed.tcl``. ``make -n test`` parses. Their key includes the script, so a build
  of those stages will run them again.
- The ECO repairs hold in func mode only. Shift-mode hold misses on the same scan inputs as func
  at TT and FF, and at SS on 13 endpoints, the worst ``u_ahb_slave.dbg_data[84]_reg/D``.

