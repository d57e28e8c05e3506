=====================================
Run 01: first synthesis and placement
=====================================

The first full-size synthesis of commit df575a9 (six walkers) gave 85,957 standard cells and
14,547 flops, against about 48,000 planned. The floorplan sized a 5:1 strip of 570.7 by 116.6 um
(core 566.4 by 112.3 um) at 47.99% utilization from the synthesized area with scan flops
(12,741 um2) and the macros (17,790 um2).

Cells by unit, from the synthesis report:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Plan
   * - Walkers (6)
     - 21,898
     - 9,000
   * - Bank crossbar
     - 16,601
     - 17,000
   * - State pipeline with write buffers
     - 18,061
     - 10,800
   * - Deadlines and probe sweep
     - 16,846
     - 1,800
   * - Request FIFO and arbiter
     - 3,212
     - 1,500
   * - Send path
     - 2,416
     - 2,000
   * - Dispatcher
     - 3,224
     - not planned
   * - AHB slave, core registers, counters
     - 2,993
     - 2,500

Placed timing at SS was far off::

    core_clk WNS  -1350.9 ps  TNS  -776650.6 ps  failing endpoints 2131
    fab_clk  WNS      0.0 ps  TNS        0.0 ps  failing endpoints 0

The worst path (2,400 ps of arrival) ran from a walker's state register through the walker-lane
arbiter into the state pipeline's ``w_ready``, back through the arbiter's grant into the dispatcher,
and on through ``job_load`` into another walker's selective-range adder. Four units were chained
combinationally at their interfaces.

Fixes that followed (commits f4a4731 and after): the pipeline's ``w_ready`` and the send path's
allocator pick come from flops, the dispatcher issues START from a registered queue and the walker
forms the range end after its START answer, and the dispatcher's merge takes one more cycle.
Unplaced WNS fell to -106 ps. The deadline write queues were cut to one lane an entry, which halved
that unit (16,846 to 8,864 cells).

Not run: clock tree, routing, hold and congestion; the image of this run was not kept.
