==========================================
Run 32: the designed tree on global routes
==========================================

Run 32 takes run 29's designed clock tree (variant G) from the placement estimate to global
routes. It starts from copies of run 29's synthesis to scan stages (frozen RTL, 337063f) and
reruns only the tree stage at 4 threads. Each variant was then judged in a session of its own on
the stage's database, with the routing stage's layers, adjustments and 50 congestion iterations,
and timed on placement and on global-route parasitics with no repair. The branch holds variant H.

H and I ran in ``/var/cache/boninite/t31/h`` and ``/var/cache/boninite/t31/i``, each with its
judging session's reports in ``judge``. The scripts of the variants and of the sessions are kept
in ``/var/cache/boninite/t31/scratch``, and the stage-by-stage timing of G in
``/var/cache/boninite/t31/measure_g``.

Where the balance went
======================

We timed G's database stage by stage, first on the placement estimate and then on its global
routes, in one session. The extra delay lies almost entirely on the branches east of the tree's
centre, which run along the core's middle across the four state macros:

.. list-table::
   :header-rows: 1

   * - Region
     - Branch end at SS, placement (ps)
     - Branch end at SS, global route (ps)
     - Branch end moved (ps)
     - Register mean moved (ps)
   * - West end
     - 323.8
     - 332.3
     - 8.5
     - 13.7
   * - West bank group
     - 350.9
     - 354.4
     - 3.5
     - 7.9
   * - Hub, part 1
     - 315.2
     - 319.2
     - 4.0
     - 9.6
   * - Hub, part 2
     - 316.1
     - 321.5
     - 5.4
     - 22.4
   * - Hub, part 3
     - 317.5
     - 340.9
     - 23.4
     - 35.9
   * - Hub, part 4
     - 329.1
     - 391.2
     - 62.1
     - 62.1
   * - East bank group (SRAMs only)
     - 393.1
     - 487.2
     - 94.1
     - no registers

The wire delay along the east bank group's branch grew from 102 to 174 ps, and along the hub's
fourth part from 51 to 92 ps. Its segment across the first pair of macros
(``core_clk_hub4_branch_1``) has 58.8 um between its pins and 161.9 um of route, and takes 47.0 ps
of wire against 13.5 ps estimated. The inverter after it switches 13 ps slower because of
the slower slew at its input.

The hub's second part loses its balance inside the region tree instead. Its groups were formed by
distance alone, so some of them join cells on both sides of the first state macro below its top.
``core_clk_hub2_level3_1`` has 88.5 um between its pins and 206.9 um of route, and the level-2
buffer below it (``core_clk_hub2_level2_12``) arrives 33 ps later than estimated.

The leaf nets cost little. Leaf buffers and gate copies take 0.8 to 1.7 ps more on average in
every region on the global routes, cell and wire together. The router applies the clock layers
(``set_routing_layers -clock``) only to clock nets that drive no register clock pin, and
``estimate_parasitics -placement`` applies the clock wire RC only to the same nets. Leaf nets are
therefore routed from M2 like signal nets and estimated with the signal wire RC, not with M5's.
They are short, so the layers hardly matter.

What the leaves do carry is a spread of their own, on both parasitics. On G's global routes an
ICGx1 copy with one register takes 20.9 ps and a full leaf (BUFx5 or ICGx4 with 11 or 12
registers) about 42 ps, and 195 copies have one register.

The changes
===========

Variant H changes the tree script in four places:

- A branch that would cross the state macros along the core's middle climbs 6 um before the first
  macro into a lane midway between the macros' top and the core's top edge, runs along it, and
  comes back to the middle 6 um past the last macro, or goes straight down to its region's end.
  The repeaters stand in the lane's rows.
- Below the macros' top the spaces between them are bays. No leaf, gate-copy cluster or group of
  a region tree joins two bays. A region end cell whose loads stand in more than one bay is placed
  in the lane.
- The tree's centre is the point on the middle from which the farthest register region is nearest
  along its branch, since the climb lengthens every branch east of the macros. It moved from
  228.9 to 259.7 um.
- The whole design is globally routed in the stage after the tree is legalized, with the routing
  stage's layers, adjustments and iterations, and every timing update of the balance first routes
  the nets that the last round changed (``global_route -start_incremental`` and
  ``-end_incremental``). The balance buffers are legalized and their nets routed once more at
  the end. The repairs that follow still run on the placement estimate.

Variant I adds two steps to H:

- Before the levels are balanced, leaves below one parent are brought to the mean arrival of the
  parent's registers. A leaf off by more than 6 ps is resized one step a round, and one that is
  early by more than 11 ps gets one BUFx2 ahead of it.
- A region end cell at the end of its size ladder passes the balance's fine step to the branch
  inverter above it.

Results
=======

Clock arrivals are read midway between the early and late edge at each corner, as in run 29.
The global-route columns come from the judging session, which routes the stage's final database
after its repairs.

.. list-table::
   :header-rows: 1

   * - Tree stage
     - G (run 29)
     - H
     - I
   * - Tree cells built (core_clk gate copies)
     - 1,854 (1,506)
     - 1,723 (1,380)
     - 1,723 (1,380)
   * - Balance delay buffers in the final database
     - 30
     - 38
     - 226
   * - core_clk skew at SS on the stage's own global routes, before the repairs (ps)
     - not measured
     - 58.0
     - 48.1
   * - core_clk latest register at SS, same (ps)
     - not measured
     - 493.0
     - 494.2
   * - core_clk registers at SS on placement parasitics, before the repairs (ps)
     - 395.0 to 449.5
     - 422.0 to 484.5
     - 432.8 to 483.7
   * - Setup at SS before the stage's repair (ps; endpoints)
     - -365.4; 870
     - -274.5; 1,071
     - -274.7; 1,002
   * - Hold at FF before the stage's repair (ps; endpoints)
     - -76.9; 742
     - -83.8; 676
     - -82.7; 630
   * - Setup at SS after the stage (ps; endpoints; TNS ns)
     - -41.3; 21; -0.23
     - -44.9; 87; -1.19
     - -38.7; 28; -0.26
   * - Hold at FF after the stage
     - met
     - met
     - met
   * - Hold buffers
     - 3,524
     - 2,998
     - 3,039
   * - Design area (um2)
     - 34,925
     - 34,865
     - 34,878
   * - Stage time at 4 threads (s)
     - 1,650
     - 3,193
     - 2,615

.. list-table::
   :header-rows: 1

   * - Global route of the stage's database
     - G (run 29)
     - H
     - I
   * - Overflow
     - 0
     - 0
     - 0
   * - Wire length (um); usage
     - 1,741,699; 23.99%
     - 1,744,021; 23.99%
     - 1,740,161; 23.98%
   * - core_clk registers at SS (ps); skew at SS
     - 406.1 to 507.8; 101.8
     - 435.3 to 497.7; 62.5
     - 443.2 to 507.6; 64.4
   * - core_clk skew at FF (ps)
     - 89.9
     - 50.3
     - 64.6
   * - Spread of the region means at SS (ps)
     - 56.4
     - 23.0
     - 32.4
   * - Clock gates' clock pins ahead of the registers' mean at SS (ps)
     - not measured
     - 37.0
     - 34.8
   * - SRAM clock pins from the registers' mean at SS; at FF (ps)
     - up to 64.8; up to 89.2
     - -55.8 to 16.0; -25.9 to 46.6
     - -55.9 to 2.7; -28.2 to 34.6
   * - Setup at SS (ps; endpoints; TNS ns)
     - -103.5; 1,271; -37.6
     - -146.0; 1,137; -32.5
     - -136.0; 1,606; -46.3
   * - Hold at FF (ps; endpoints)
     - -69.5; 261
     - -30.1; 14
     - -16.0; 35
   * - Worst clock-pin slew at TT (register and SRAM pins)
     - 51.1 ps on placement parasitics
     - 52.4 ps, none of 15,053 over 60 ps
     - not measured

H's regions on its global routes:

.. list-table::
   :header-rows: 1

   * - Region
     - Mean at SS (ps)
     - Skew at SS (ps)
     - Mean at FF (ps)
     - Skew at FF (ps)
   * - West end
     - 458.1
     - 52.6
     - 326.8
     - 22.5
   * - West bank group
     - 475.2
     - 33.5
     - 324.6
     - 20.2
   * - Hub, part 1
     - 480.1
     - 38.8
     - 316.2
     - 27.7
   * - Hub, part 2
     - 478.2
     - 36.7
     - 320.8
     - 23.3
   * - Hub, part 3
     - 481.1
     - 37.2
     - 332.7
     - 34.0
   * - Hub, part 4
     - 477.0
     - 35.6
     - 345.0
     - 24.8

The branches now move by 10 to 25 ps between the placement estimate and the global routes, where
G's moved by 4 to 94 ps, and the hub's fourth part by 25 ps instead of 62. The skew at SS falls
from 101.8 to 62.5 ps and at FF from 89.9 to 50.3 ps, and the latest register comes 10 ps sooner.
Hold at FF on the global routes improves from 261 failing endpoints to 14. The worst setup path
is a walker register into another walker register through 1,163 ps of logic and wire. On the
placement estimate of the same database the worst setup slack is -44.0 ps. TNS improves by 5 ns.

We recommend H. I's leaf balance took the skew on the stage's own routes from 58.0 to 48.1 ps,
but on the judging session's routes I comes out at 64.4 ps at SS and 64.6 ps at FF. Its fourth
hub part arrives 35 ps later on those routes than on placement, against 25 ps for H, and the lane
segment ``core_clk_hub4_branch_1`` (77.1 um between its pins) was routed over 133.4 um in I's
judging session and 110.6 um in H's. The global routes of two nearly equal netlists differ that
much on the lane, and between the stage's routes and the judging session's the repairs add about
3,000 hold buffers, so a balance finer than about 10 ps on one route does not carry to the next.
I also has 469 more failing setup endpoints on the global routes.

What is left
============

- Skew at SS on the global routes is 62.5 ps against 50 ps, and the latest register arrives at
  497.7 ps against 400 ps. The climb over the state macros adds 75 to 85 um to each branch east
  of them, and the trunk and branches run about 560 um from the clock pin to the farthest
  region.
- The routes in the lane above the state macros and along the trunk vary by 10 to 20 ps between
  two global routes. Routing the trunk and branches before the other nets, or on a non-default
  rule, was not tried.
- The region balance stops with the region means 16 to 17 ps apart, once its delay changes have
  turned and the end cells' size ladders have ended. On the judging routes the means spread over
  23 ps at SS.
- The SRAM clock pins arrive up to 46.6 ps after the registers' mean at FF, against 30 ps. The
  balance aims them 60 ps ahead at SS only.
- Every net of the tree's buffers, inverters and delay buffers has its driver's instance name.
  A SPEF reader then takes the nodes of such a net (``clock_delay_41:5``) for pins of that instance
  and drops them (STA-1652, on the global-route SPEF of H's judging session). Read through that
  SPEF, H's worst clock-pin slew at TT was 51.4 ps, against 52.4 ps on the global routes in a
  session of their own. The routing stage's extracted SPEF names these nets the same way, which
  was not checked. A copy of H whose nets get a suffix was started after H and is not part of
  this record.
- The stage's repairs run on the placement estimate, where H's registers spread over 65.7 ps at
  SS, so its hold repair acts on arrivals that differ from the global routes' by up to 18 ps a
  region. The stage takes 53 minutes at 4 threads, 26 more than G.
- Not run: detailed routing, extraction, the ECO stages and sign-off on this tree.
