==============================================
Run 26: clock gate and bank fence trials
==============================================

Run 26 is three trials of the clock tree and the floorplan, each run in a build folder of its own
from copies of run 23's synthesis to scan stages, at 4 threads, beside run 24's routing. None of
the trials reached global route, and their flow changes were not kept, so this record describes
them.

Clock gate copies (trial A)
===========================

The tree builder puts clock gates on its macro tree, apart from the registers ("Clock net core_clk
for macros has 1167 sinks", clustered four to a leaf within 168 um), and a gate that drives
registers spread over the hub gets a tree of its own below it. In run 23 the 272 gates' clock pins
arrived at 346 to 513 ps at SS (mean 459 ps), against 494 to 688 ps (mean 565 ps) at the registers,
read after the tree stage on placement parasitics.

Trial A copies each gate once per cluster of its registers (12 registers within 30 um, the leaf
size), with the copy at the cluster's centre on the same clock, enable and test enable, and an
ICGx3 for each. The tree stage then had 1,192 gates, split 30 wide clock nets instead of 329, and
gave:

.. list-table::
   :header-rows: 1

   * - After the tree, before repair
     - Run 23
     - Trial A
   * - Setup at SS, core_clk
     - -227.9 ps, 1,555 endpoints
     - -284.9 ps, 1,727 endpoints
   * - Hold at FF, core_clk
     - -92.6 ps, 4,912 endpoints
     - -93.0 ps, 3,256 endpoints

During the stage's setup repair the worst endpoint was still ``u_state_pipe.u_w2_gate/ENA`` at
-118.8 ps, so the copies alone do not move the gates' clock towards their registers. The trial was
stopped there, before its repair ended.

Clock gates on the register leaves (trial C)
============================================

Trial C adds to trial A a step after the tree: each gate's clock pin is moved from the macro tree
to the input of the nearest leaf buffer of its clock's register tree, and the 464 macro-tree
buffers left without loads are removed. Before repair it gave setup -357.3 ps (3,719 endpoints)
and hold -354.5 ps at FF (11,119 endpoints), with core_clk latencies from 482.8 to 1,137.8 ps and
up to 1,438 ps of slew at the copies' enable pins. We did not measure the moved gates' clock
nets. The likely cause is that a leaf buffer's input net took several gates, far from its own
loads, and that nothing repairs a clock net after the tree. The trial was stopped.

Bank fences (trial B)
=====================

Trial B fences each bank pair's arbiters and engines (1,848 to 1,907 cells a pair) near the pair.
Three tries stopped the global placer:

- Fences of the channel between the macros and a band of the horizontal channel: GPL-0307, with every
  fence at 165% overflow when it stopped.
- The band alone (636 um2 a fence, 276 um2 of cells), as inclusive and then as exclusive regions:
  GPL-0305. The placer counted 5,536 um2 of fixed cells inside every fence and a utilization of
  -5.6%.

The bands lie inside the soft placement blockages that the floorplan puts over the bank groups'
horizontal channels, to keep the crossbar trunk's channel free of logic (hatched in run 25's
picture). That is the likely reason why the placer saw fixed area inside every fence, and it was
not tried without them.

Open
====

- The designed tree of the plan's Closure section (trunk, regions, gates at their clusters) is not
  built. The trials show that the gates must be placed on the tree at the level of the leaf
  buffers by the tree builder or by the script that builds the tree, with each leaf net sized for
  its loads, and not hung on an existing net afterwards.
- The bank logic stays unfenced. Fences need another form than the placer's regions here, for
  example placement blockages around the bands or a placement of the bank cells before the rest.
