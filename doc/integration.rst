================
Chip integration
================

Boninite-SCB is a flat hard block for one 400 Gb/s port of the NIC's transmit path. The NIC places two of them, one per port, each between its port's packet builder to the north and its receive parser to the south, with the fabric on the west. The block is delivered as a routed database on the original kit and as an ECO database on the updated kit. This document gives what chip integration needs beyond the ports and registers, which are specified in the interface specification.

Views
=====

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - GDS
     - The routed layout of ``boninite_scb``.
   * - LEF
     - The abstract, with pins on their edges and obstructions on M1 to M7.
   * - Liberty
     - Timing model of the block, written from the routed database.
   * - Netlist
     - The final Verilog netlist with scan inserted.
   * - SPEF
     - Extracted parasitics of the routed block.
   * - SDC
     - The constraints for the ``func`` and ``shift`` modes.

The SRAM macros have typical-only Liberty views, which sign-off derates by 10%. Every timing figure that passes through an SRAM, in the block's own reports and in its Liberty view, is therefore an estimate.

Outline and pins
================

The outline is a 5:1 strip, estimated in the specification, section Outline. It is fixed at RTL freeze from the first synthesis, and the LEF gives the final size.

- The north edge carries ``snd_*`` and ``lrq_*``, over the send path and request FIFO in the middle of the strip.
- The south edge carries ``ack_*``, under the acknowledgment dispatcher.
- The west edge carries ``ahb_*``, both clocks, both resets, ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out``.
- The east edge has no pins.

The packet builder and the receive parser should stand close to the middle of their edges, because the port budgets assume a short wire outside the block.

Routing over the block is not planned. The block uses M1 to M7 for its own signals and clocks, and M8 and M9 carry its power mesh.

Clocks
======

- ``core_clk`` runs at 900 MHz and ``fab_clk`` at 500 MHz. They are asynchronous to each other, and the block synchronizes every crossing internally.
- Both clocks enter on the west edge. The core clock tree spans the whole strip, and its insertion delay is in the Liberty view.
- In scan shift the tester drives the 100 MHz shift clock on both ``core_clk`` and ``fab_clk``.

Port timing
===========

The chip must deliver the block's inputs and take its outputs within the external delays, drivers and loads given in the specification, section Port budgets, counted against the clock of the mode.

``snd_ready``, ``ack_ready`` and ``lrq_valid`` have a path from ``core_rst_n``, and ``ahb_readyout`` and ``ahb_resp`` from ``fab_rst_n``, through the asynchronous clear of the reset synchronizer, because they drop as soon as their reset is asserted. Chip timing must treat these as asynchronous paths from the reset pins. The reset inputs themselves have a maximum delay and no port budget.

Resets
======

Each reset is asserted asynchronously and released through a synchronizer inside the block, so the chip may drive them from any source. Each must stay low for at least the minimum length in the specification, section Minimum length, and either may be used alone.

- A core reset forgets every outstanding packet and empties the request FIFO. The scheduler must treat the packets that it had sent on this port as unknown to the block, and the block sends no request for them.
- A fabric reset returns REORDER_WINDOW, PROBE_MULT and INIT_TIMEOUT to their reset values, and the core then takes those values. Software must write the configuration again after a fabric reset.
- After either reset, the core is active again when STATUS.core_active reads 1. The streams signal it by their ready and valid outputs.

Power
=====

The block has one supply pair, VDD and VSS, on an M8 and M9 mesh that feeds M1 rails through M5 and M6 straps. Its static drop is analysed with the bump pattern given in the specification, section Power grid and IR, and the chip's bump array over the block should be at least that dense.

The chip's own drop above the block adds to the block's, so the chip's IR budget must leave the block its limit from that section. The block's power report gives the macros' and the cells' power from the workload's activity.

Test
====

- The block has eight scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, split between the domains as the specification gives in section Scan. The chain lengths come with the netlist.
- Scan flops are SDFH, whose output is inverting, so each chain inverts.
- ``scan_en`` enables shift and is the clock gates' test enable. ``test_mode`` bypasses the reset synchronizers so that the tester controls both resets. Both must be held at 0 in functional mode.

Software
========

A driver brings the block up as follows.

- Wait until STATUS.core_active reads 1.
- Write REORDER_WINDOW, PROBE_MULT and INIT_TIMEOUT, then wait until STATUS.cfg_busy reads 0.
- Keep INIT_TIMEOUT, and PROBE_MULT times the largest expected smoothed RTT, below the interval limit in the specification, section Rearm.

Accesses to FREE_COUNT, the counters and DBG_ADDR take wait states while the core answers, and get ERROR while the core is not active.

Expectations of the neighbours
==============================

- The packet builder sends a retransmission, whether from a loss or a probe request, as a new descriptor with the retransmission flag set, because the request freed the old record.
- Every packet must be acknowledged, declared lost or probed within the time limit given in the interface specification, section Time and order.
- A send stream that keeps to the connections of one state macro can be limited to one send every two cycles, as the specification states in section Write buffer depth. Streams spread over connections run at one send a cycle.
- ``ack_ready`` can fall briefly for all connections when one connection receives acknowledgments whose selective ranges cannot be merged. The specification, section Merge rule, bounds this to one walk.
- ``lrq_ready`` may be held low for any time. The block keeps retiring records, and declares held-back losses on later walks.
