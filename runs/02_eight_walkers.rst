=========================================
Runs 02 and 03: eight walkers, link issue
=========================================

Run 02 placed commit 39ccdf5 (eight walkers, registered lane readies, dispatcher deciding from
registers). Run 03 is the continuous-integration flow on commit ee45d58, which adds the send
path's out-of-order link issue. Both start from an empty build folder.

.. image:: figures/place.png

The picture is run 03. Bank groups sit at both ends, the four state macros stand in the hub, and
the deadline macros at the west end.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 01 (df575a9)
     - Run 02 (39ccdf5)
     - Run 03 (ee45d58)
   * - Synthesized cells
     - 85,957
     - 90,904
     - 93,269
   * - WNS core_clk at SS (ps)
     - -1,351
     - -593
     - -1,441
   * - TNS (ns)
     - -776.7
     - -173.0
     - -488.3
   * - Failing endpoints
     - 2,131
     - 1,595
     - 3,492
   * - Hub density
     - not kept
     - 43.3%
     - 43.7%

In run 02 the worst paths were the chase returns from the east bank group (SRAM output of banks
10, 11 and 15 into walker registers), about 300 um from the walkers, which the placer put in the
west half of the hub. Run 03's worst paths are all in the send path's new link selection::

    Startpoint: u_send_path.link_count[1]_reg
    Endpoint: u_send_path.pick[11]_reg
                                -1440.7   slack (VIOLATED)

The selection of the next link among eight queue entries, with the bank exclusions, is about
seventy cells deep. It raised the workload from 925 to 986 sends per 1,000 cycles, so we kept it,
and it must now be pipelined or split.

Global routing of run 03 (a congestion estimate inside the placement step)::

    M4             1338384        504913           37.73%             3 /  0 / 2550
    M6             1215444        461707           37.99%             4 /  0 / 2883
    Total          8270203       2445876           29.57%            12 / 10 / 5945

The overflow sits in the hub around the state macros (R10). The east quarter of the hub is almost
empty, while the bank logic was pulled into the hub away from its macro channels.

Banned-cell exposure at synthesis (run 03): 11,296 cells, 9,250 of them INVx1 and 2,046
four-input AOI and OAI cells. SLVT share after placement: 0 of 103,779 instances (all LVT but 298
RVT repair buffers).

Next: pipeline the link selection, fence each bank's arbiter and engine into its macro channel,
move the walkers toward the middle of the hub, and widen the gap between the state-macro pairs.
Not run: clock tree, detailed routing, hold, IR.
