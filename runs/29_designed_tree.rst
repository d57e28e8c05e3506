=============================
Run 29: a designed clock tree
=============================

Run 29 replaces the tree builder in the clock tree stage with a tree of our own for each clock.
It starts from copies of run 23's synthesis to scan stages (frozen RTL, 337063f) and reruns only
the tree stage, at 4 threads, with the script of this branch.

The tree
========

The tree stage no longer calls ``clock_tree_synthesis``. In run 23 the builder put the 272 clock
gates on its macro tree, away from their registers, so a gate's clock pin arrived about 100 ps
before its registers and every gate enable lost that much of its cycle. The patches around the
builder (leaf splits, SRAM feeds, raised macro buffers) are gone with it.

The script builds each clock's tree from the leaves up, finding registers, gates and SRAMs by
their masters and places:

- Free registers are clustered by halving across the longer side into leaves of at most 12
  registers within 30 um (the settings' leaf size and diameter), each driven by a BUFx5 at its
  centre.
- Each clock gate is copied once for each such cluster of its own registers. The copy sits at the
  cluster's centre on the gate's enable and test enable and is sized for its cluster (ICGx1 up to
  2 registers, ICGx2 up to 5, ICGx4 above). Its clock pin is then a sink at the level of a leaf
  buffer's input, so a gated register sees as many levels as a free one. The 265 gates of
  ``core_clk`` became 1,506 copies and the 7 of ``fab_clk`` 25.
- Each SRAM gets a BUFx24 beside its clock pins, which joins the tree one level above the leaves.
- The strip is cut into regions at the bank groups' edges: the west end, the west bank group, the
  hub in four equal parts and the east bank group. Each region gets a tree built bottom-up from
  groups of at most 12 cells within 60 um, then 120 um, until at most 8 remain, which an end cell
  drives.
- The trunk runs from a BUFx24 at the clock pin down the west edge to the core's middle and along
  it to the tree's centre, midway between the outermost register regions (x = 228.9 um), and a
  branch goes from there to each region's end cell. Trunk and branches are INVx13 every 100 um or
  less; each branch has as many inverters as leave its registers upright. Inverters were chosen
  because a BUFx24 repeater costs about 15 ps more a stage.
- The levels are then balanced from the bottom up by measured arrival at SS: each cell's mean
  register arrival against its siblings', then the regions against each other. A cell further off
  than half a delay step gets BUFx4 delay buffers ahead of it (about 25 ps each), and one further
  off than 6 ps is resized a step, or the delay buffer next to it is. SRAM-only cells aim 60 ps
  ahead of their siblings.
- The fabric tree gets delay buffers at its root until its mean arrival is within half a buffer of
  the core tree's, as before. The tree's buffers and clock nets are set dont-touch for the stage's
  repairs; the gate copies stay free.

The tree's centre lies west of the strip's centre (291.6 um), because the farthest registers are
those of the west end and of the hub's east part, and a centre midway between them gives both the
same wire. From the stage's log::

    core_clk: 3654 free registers in 341 leaves, 265 clock gates as 1506 copies, 24 SRAM clock buffers
    core_clk: trunk from (0.0, 118.4) to the centre at (228.9, 60.5) um, 7 region trees
    fab_clk: 45 free registers in 6 leaves, 7 clock gates as 25 copies, 0 SRAM clock buffers
    region balance, round 2: widest register spread in a group 11.5 ps, 0 delay buffers changed, 0 cells resized
    fab_clk delayed by 9 buffers, core_clk mean arrival 10.9 ps after fab_clk's

Results
=======

Clock arrivals are read midway between the early and late edge at each corner, as the sign-off
measures them, with propagated clocks on placement parasitics. Both columns come from the same
report, run on each stage's final database after its repairs and detailed placement.

.. list-table::
   :header-rows: 1

   * - Tree stage, placement parasitics
     - Run 23
     - Run 29 (variant G)
   * - core_clk registers at SS, earliest / mean / latest (ps)
     - 462.4 / 528.9 / 646.6
     - 391.2 / 423.0 / 449.3
   * - core_clk register skew at SS; at FF (ps)
     - 184.1; 116.6
     - 58.1; 40.3
   * - fab_clk register skew at SS; at FF (ps)
     - 57.2; 37.9
     - 16.5; 9.4
   * - Clock gates' clock pins ahead of the registers' mean at SS (ps)
     - 99.0 (265 gates)
     - 34.9 (1,506 copies)
   * - SRAM clock pins from the registers' mean at SS; at FF (ps)
     - -74.8 to 54.2; -53.7 to 45.1
     - -47.2 to 0.9; -26.9 to 31.5
   * - Levels from the clock pin to a register
     - 12 to 17
     - 11 to 13
   * - Worst clock-pin slew at TT (register and SRAM pins)
     - not measured
     - 51.1 ps, none of 15,053 over 60 ps
   * - Setup at SS before the stage's repair (ps; endpoints)
     - -227.9; 1,555
     - -365.4; 870
   * - Hold at FF before the stage's repair (ps; endpoints)
     - -92.6; 4,912
     - -76.9; 742
   * - Setup at SS after the stage (ps; endpoints; TNS ns)
     - -82.0; 38; -0.41
     - -41.3; 21; -0.23
   * - Hold at FF after the stage (ps; endpoints)
     - -63.2; 253
     - met
   * - Hold buffers
     - 14,197
     - 3,524
   * - Design area (um2)
     - 36,120
     - 34,925
   * - Stage time at 4 threads (s)
     - 3,046
     - 1,650

Right after the tree, before the repairs moved cells, G's ``core_clk`` registers lay between 395.0
and 449.5 ps at SS (54.5 ps of skew) and 39.9 ps apart at FF.

Setup before the repair is worse than run 23's because each gate's enable net now reaches every
copy of the gate, up to 22 of them across 170 um, and the repair's buffering of those nets comes
after this report (``u_state_pipe.u_w_out_gate_copy_2/ENA`` had 1,781 ps of slew). Hold before the
repair is better on a sixth of the endpoints, so the repair inserted a quarter of the buffers.
The worst path after the repair is a walker register into a copy of ``u_w2_gate``::

    473.3 ^ g_walker[7].u_walker.wl_valid_q_reg/CLK (SDFHx1_ASAP7_75t_L)
   1442.7 ^ u_state_pipe.u_w2_gate_copy_1/ENA (ICGx4_ASAP7_75t_L)
   1451.2 ^ u_state_pipe.u_w2_gate_copy_1/CLK (ICGx4_ASAP7_75t_L)
     38.9   clock reconvergence pessimism
    -41.3   slack (VIOLATED)

Global route
============

The stage's database was routed globally in a session of its own with the routing stage's
layers, adjustments and 50 congestion iterations, and timed on the global-route parasitics with no
repair. Run 23's figures are the routing stage's, read before its design repair.

.. list-table::
   :header-rows: 1

   * - Global route
     - Run 23
     - Run 29 (variant G)
   * - Overflow
     - 0
     - 0
   * - Wire length (um); usage
     - 1,785,304; 24.50%
     - 1,741,699; 23.99%
   * - Setup at SS (ps; endpoints; TNS ns)
     - -127.4; 649; -18.5
     - -103.5; 1,271; -37.6
   * - Hold at FF (ps; endpoints)
     - -85.3; 2,381
     - -69.5; 261
   * - core_clk registers at SS, earliest to latest (ps); skew at SS; at FF
     - not measured
     - 406.1 to 507.8; 101.8; 89.9

Routing undoes much of the balance. On the global-route parasitics the region means move by
different amounts, more the further east the region lies, and the skew at SS grows from 58.1 to
101.8 ps:

.. list-table::
   :header-rows: 1

   * - Region
     - Mean at SS, placement (ps)
     - Mean at SS, global route (ps)
     - Skew at SS, global route (ps)
   * - West end
     - 412.4
     - 426.1
     - 34.8
   * - West bank group
     - 422.5
     - 430.4
     - 18.5
   * - Hub, part 1
     - 419.8
     - 429.4
     - 45.2
   * - Hub, part 2
     - 428.1
     - 450.5
     - 89.1
   * - Hub, part 3
     - 425.9
     - 461.8
     - 59.4
   * - Hub, part 4
     - 420.4
     - 482.5
     - 43.9

The latest register of the hub's second part shows where it goes. Its level-2 buffer takes
99.7 ps on the global routes against about 55 ps estimated, and the ICGx1 copy below it
76.5 ps for two registers::

    core_clk_hub2_level3_1      BUFx24_ASAP7_75t_L   out 372.8
    core_clk_hub2_level2_12     BUFx12_ASAP7_75t_L   out 472.5
    g_walker[2].u_walker.u_rtt_gate_copy_4  ICGx1_ASAP7_75t_L  out 549.0

The global routes of a few of these nets show two causes (``report_wire_length -global_route``
in the same session):

.. list-table::
   :header-rows: 1

   * - Net
     - Pins' span (um)
     - Routed (um)
     - Layers
   * - core_clk_hub4_branch_1 (branch segment across the state macros)
     - 58.8
     - 161.9
     - M5 88.4, M6 41.6, M4 27.4, M7 4.6
   * - core_clk_hub2_level2_12 (12 loads)
     - 51.9
     - 97.5
     - M5 66.1, M6 21.1, M4 10.3
   * - g_walker[2].u_walker.rtt_clock_copy_4 (ICGx1 copy, 2 registers)
     - 24.2
     - 42.8
     - M2 23.9, M3 18.8
   * - core_clk_west_end_branch_1
     - 49.8
     - 50.7
     - M4 50.7

The branches east of the centre run along the core's middle across the four state macros, and
their routes leave the straight line to get round them, while the west end's branch runs
straight. The leaf nets are routed on M2 and M3, about twice M5's resistance, which the
placement estimate on M5 does not see and which slows the weak ICGx1 copies most. The
SRAM clock pins move as well, to 64.8 ps after the mean at SS and 89.2 ps at FF. With this skew,
setup at global route has twice run 23's failing endpoints, although its worst path is 24 ps
better, and hold is much better, with a tenth of run 23's failing endpoints.

Variants
========

Variants A to E ran the tree part of the stage alone in ``/var/cache/boninite/h-tree/dev``, each
over the last. F and G ran the whole stage in ``/var/cache/boninite/h-tree``, where G's results
stand (F's reports are kept in ``variant_f``). Figures are ``core_clk`` right after the tree,
before the repairs.

.. list-table::
   :header-rows: 1

   * - Variant
     - Change
     - Latest (ps, SS)
     - Skew SS (ps)
     - Skew FF (ps)
   * - A
     - BUFx24 trunk every 120 um, seven branch heads at the centre; the regions balanced against the
       SRAM-only region, which lagged by the lead and delayed every other region
     - 589.1
     - 59.5
     - 42.9
   * - B
     - INVx13 trunk every 100 um; the regions' target taken from register regions only
     - 488.4
     - 61.9
     - 45.1
   * - C
     - end cells at the centre and at each region; every level balanced, the leaves too
     - 484.1
     - 76.1
     - 45.3
   * - D
     - leaf drivers sized for their loads and not balanced; SRAM buffers one level up
     - 457.8
     - 62.7
     - 48.1
   * - E
     - D with a spine of inverters each way from the centre, the regions hung on it
     - 483.1
     - 80.0
     - 34.6
   * - F
     - D with a delay change turning back once at most, and SRAMs 60 ps ahead
     - 456.3
     - 61.3
     - 45.0
   * - G
     - F with the delay buffer next to a cell resized as a fine step, and 8 cells on an end cell
     - 449.5
     - 54.5
     - 39.9

The balance of the leaves themselves (C) added 500 delay buffers in its first round and did not
settle, probably because a delay buffer (about 25 ps) is coarser than a leaf's spread and each
change also moved the load on its siblings' parent. Sizing the leaf drivers for their loads (D)
did better. A spine from the centre with the regions hung on it (E) cut the centre's fanout from
seven heads to two, but the region spread stayed at 28 ps, likely because a delay buffer ahead of
one region's end also changes the load on the spine that the other regions share.

F's whole stage ran to its reports, but its database was not written: the script was edited while
the stage ran, and OpenROAD read the rest of the changed file (``invalid command name "RTS"`` at the
last line). F's figures come from its reports. G adds fine steps to the balance and lets a
region's end cell drive up to 8 cells, which takes a level out of the east bank group.

What is left
============

- The balance holds on placement parasitics only. On the global routes the skew is 101.8 ps at
  SS and the SRAM clock pins reach 89.2 ps after the mean at FF. The balance should be measured
  on routed clock nets, for example with the clock nets routed globally in the tree stage and
  the balance run on their parasitics, and the branches east of the centre should run in the
  strip above the state macros. A variant with such branches was written but not run, because
  the machine had less than 16 GB free for the rest of the time, and it is not kept.
- Insertion is 449.3 ps at SS, against about 400 ps. The farthest registers lie about 490 um of
  trunk and branch from the clock pin at the north end of the west edge, which costs about 230 ps
  on the M5 wire estimate, and the region trees add about 120 ps.
- Skew at SS is 58.1 ps against about 50 ps (54.5 ps right after the tree). The region trees keep
  21 to 47 ps each, mostly in the leaves (an ICGx1 with one register switches about 15 ps sooner
  than a full leaf), which the balance does not reach.
- The worst setup path after the repair is still a walker register into a copy of
  ``u_state_pipe.u_w2_gate``. The gate's clock now comes a leaf's delay (35 ps) before its
  registers, but the enable net reaches every copy of the gate, and the 5% derate on the clock
  paths that the two registers do not share costs about 40 ps.
- The SRAM clock pins reach 31.5 ps after the registers' mean at FF, against 30 ps.
- The balance's delay buffers stand in piles at the cells they delay, and legalization spreads
  them.
- Clock-pin slew at TT was read by a scratch script with the TT Liberty on placement parasitics.
  It is no project check, and it was not read on the global routes.
- Not run: the routing stage's detailed routing, the ECO stages and sign-off on this tree.
