====
Runs
====

Each row is one run of the flow from a clean build folder. Timing is at the slow corner (SS,
0.63 V, 100 C) with placement parasitics, 5% derate and the stated uncertainty, before any clock
tree (ideal clocks). Hold, overflow and DRC need later stages and are left empty until run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells
     - WNS core_clk (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Core area (um2)
   * - 01
     - df575a9
     - placement
     - 85,957
     - -1,351
     - -776.7
     - not run
     - not run
     - not run
     - 63,611
