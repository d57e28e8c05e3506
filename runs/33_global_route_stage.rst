=============================================
Run 33: repairs on global-route parasitics
=============================================

Run 33 tries the global-route stage of its own that review finding F3 asks for. Setup lost about
64 ps between global route and the extracted routed wires in run 23, with no repair in between,
and every ECO round since has had to win it back on routed wires. The new stage (``make groute``,
``flow/global_route.tcl``) routes globally, repairs slew, setup and hold on the global routes'
parasitics with margins, and writes a database with its guides, which the routing stage
(``flow/route.tcl``) now only routes in detail.

The stage ran on a copy of run 29's tree-stage database (variant G, frozen RTL 337063f) in
``/var/cache/boninite/g32``, at 4 threads. Its tree nets were renamed first (see below). The
committed stage then ran on run 32's tree (variant H), last section.

Settings
========

- Setup margin 65 ps and hold margin 20 ps, from run 23's losses between global route and the
  extracted wires (64 ps of setup, 17 ps of hold).
- The design repair takes an 80 um wire length instead of placement's 150 um. On run 24's final
  database no buffer-driven net under 80 um of routed wire missed the slew limit and 81 longer
  ones did (finding F4).
- The setup repair stops at the worst 30% of the endpoints that miss the margin.

Attempts
========

With global routing as the parasitics' source, ``repair_design`` stayed in its first iteration for
25 minutes. A stack sample showed why: every repeater it placed routed its net again before the
next timing query::

    grt::FastRouteCore::getOverflow2Dmaze
    grt::GlobalRouter::updateDirtyRoutes
    est::EstimateParasitics::ensureWireParasitic
    rsz::Resizer::resizeToTargetSlew
    rsz::RepairDesign::makeRepeater

The stage now writes the global routes' parasitics as SPEF (``estimate_parasitics
-global_routing -spef_file``), reads them back, and repairs with the placement estimate standing in
for the nets that it changes. An incremental global route at the end gives those nets their
routes.

Reading that SPEF back printed STA-1652 on 625 nets of the tree, such as::

    [WARNING STA-1652] .../global_route_ss.spef line 2780466, pin core_clk_hub4_branch_1:12 not found.

The tree stage named each net after the cell that drives it, so a reader takes the net's inner
nodes for pins of that cell and drops them. Whether an extracted SPEF of such a net reads back
the same way was not checked, since no tree of this kind has been routed. The tree nets now take
the suffix ``_out`` (e1b4435); for this run the nets of the copied database
were renamed in place.

With all 3,477 endpoints that miss the 65 ps margin, the setup repair had reached 1,130 of them
after 30 minutes. It was stopped, and the stage now stops at the worst 30%.

Results
=======

The first pass ran as the stage has it. The second pass was run in a session of its own on the
first pass's database, after a fresh global route, and repaired slew and setup only.

.. list-table::
   :header-rows: 1

   * - Point, global-route parasitics
     - Setup at SS (WNS ps; endpoints; TNS ns)
     - Hold at FF (WNS ps; endpoints; TNS ns)
   * - Tree stage's database, global route (5 min 49 s, 1,741,699 um)
     - -103.5; 1,271; -37.6
     - -69.5; 261; -4.7
   * - After pass 1, incremental global route
     - -166.6; 501; -28.5
     - -30.2; 23; -0.2
   * - Pass 1's database, fresh global route (7 min 40 s, 1,833,641 um)
     - -116.5; 407; -10.9
     - -52.9; 370; -3.7
   * - After pass 2 (slew and setup only), incremental global route
     - -75.9; 54; -0.8
     - -52.6; 377; -3.9

Overflow was 0 on every global route.

.. list-table::
   :header-rows: 1

   * - Repair
     - Pass 1
     - Pass 2
   * - ``repair_design`` (80 um)
     - 4,545 buffers in 4,275 nets (4,251 long wires, 103 slew, 3 fanout, 1 capacitance), 7
       resized, area +2.6%
     - 234 buffers in 244 nets (208 long wires, 35 slew, 2 fanout), 5 resized
   * - ``repair_timing -setup`` (65 ps margin, worst 30%)
     - 1,043 of 3,477 endpoints; 2,256 resized (1,915 of them Vt swaps), 156 buffers, 87 pin
       swaps, 8 clones
     - 594 of 1,983 endpoints; 1,937 resized (1,780 Vt swaps), 154 buffers, 87 pin swaps, 1 clone
   * - ``repair_timing -hold`` (20 ps margin)
     - 11,286 endpoints under the margin; 9,267 hold buffers, area +2.3%, not all within the
       margin (RSZ-0064), the worst at SRAM write-data inputs
     - not run
   * - Time
     - 91 minutes
     - 34 minutes

After the first pass the worst path ran through an INVx1 whose net had grown to 46 fF once
routed, at 598.8 ps of slew, and 297 pins were over the slew limit. The repair had judged that
net on the placement estimate. Its worst SS path after the second pass is bank 15's read data into
its own write data through the hub, an SRAM estimate::

    551.6 ^ core_clk_macro_17/Y (BUFx24_ASAP7_75t_L)
    798.1 v u_crossbar.g_bank[15].u_bank.u_sram.u_macro/rd_out[55] (fakeram_256x64)
           ... twelve repeaters of 26 to 49 ps each, out to the hub and back ...
    -75.9   slack (VIOLATED)

136 pins are still over the slew limit after the second pass. The design area is 36,751 um2,
against 34,925 um2 after the tree stage, most of it hold buffers (15,606 BUFx2 in RVT in all).

The two passes together reached setup -75.9 ps and 54 failing endpoints, where the tree stage's
database was at -103.5 ps and 1,271 on its global routes, but hold at FF moved from -30.2 to
-52.6 ps with a fresh global route of the same cells. The stage now runs both passes with hold
repair in each (d4b9a43), so that the second pass also repairs hold on its routes.

The committed stage on run 32's tree
====================================

The stage as committed (d4b9a43) then ran under make in ``/var/cache/boninite/f32``, a build from an
empty folder of the same flow with run 32's tree (variant H), whose tree stage it reproduced
exactly (setup -44.9 ps at 87 endpoints after the stage, hold met). It took 4,537 s at 4
threads and wrote ``7_groute.odb`` with its guides.

.. list-table::
   :header-rows: 1

   * - Point, global-route parasitics
     - Setup at SS (WNS ps; endpoints; TNS ns)
     - Hold at FF (WNS ps; endpoints)
   * - Tree stage's database, global route
     - -146.0; 1,137; -32.5
     - -30.1; 14
   * - After pass 1 (4,552 long-wire buffers, 2,756 resized, 10,459 hold buffers)
     - -101.0; 205; -5.7
     - -1.8; 1
   * - After pass 2 (245 long-wire buffers, 1,369 resized, 501 hold buffers)
     - -67.2; 78; -2.5
     - met

101 pins are over the slew limit at the end.

What was not run
================

- Detailed routing from the stage's database, the ECO rounds and sign-off. The routing-stage
  figures of F3's margin (how much setup and hold the stage's database loses to the extracted
  wires) are therefore not measured yet.
- Stage time: 76 minutes at 4 threads for both passes on run 32's tree, most of it in hold repair.
- Twelve repeaters on a 260 um crossbar path cost about 450 ps. The resizer warns that a wire
  length under 151 um slows wires (RSZ-0065). Whether 80 um is the right length for these nets
  was not judged.
