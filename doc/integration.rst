================
Chip integration
================

Boninite-SCB is a flat hard block for one 400 Gb/s port of the NIC's transmit path. The NIC places two of them, one per port, each between its port's packet builder to the north and its receive parser to the south, with the fabric on the west. The ports and registers are specified in the interface specification, and these notes give what chip integration needs beyond them.

The block is handed off as the signed-off database on the installed kit, and later as the ECO database on the updated kit. Every figure below names the database it was read from. Run 25b is the routed database of run 25 with the final stage of ced326b. It has passed the grid, power and IR checks of sign-off but not a full sign-off, so its figures stand only until the signed-off database replaces them.

Outline and pins
================

The block is 587.520 x 120.960 um, with a core of 583.200 x 116.640 um, and the outline is fixed at RTL freeze. Signals and clocks use M1 to M7, and M8 and M9 carry the power mesh. The LEF obstructs M1 to M9 from x 0 to 586.0 um over the full height, and the chip must route nothing over the block, the last 1.5 um at the east edge included.

The pins below are read from the LEF abstract of run 25b. Positions run from the block's origin, along x on the north and south edges and along y on the west edge. The east edge has no pins.

.. list-table::
   :header-rows: 1
   :widths: 30 10 34 26

   * - Ports
     - Edge
     - Layers (pins)
     - Span (um)
   * - ``snd_valid``, ``snd_data``, ``snd_ready``
     - north
     - M7 (41), M5 (9)
     - x 291.1 to 313.7
   * - ``lrq_valid``, ``lrq_data``, ``lrq_ready``
     - north
     - M5 (33), M7 (9)
     - x 323.8 to 326.9
   * - ``ack_valid``, ``ack_data``, ``ack_ready``
     - south
     - M7 (49), M5 (17)
     - x 260.0 to 266.3
   * - ``ahb_*``
     - west
     - M6 (69), M4 (17)
     - y 55.2 to 65.4 (M6), 118.6 to 120.2 (M4)
   * - ``fab_clk``, ``core_rst_n``, ``fab_rst_n``, ``scan_en``, ``test_mode``
     - west
     - M6 (5)
     - y 55.7 to 65.1
   * - ``scan_out``
     - west
     - M6 (8)
     - y 55.5 to 65.6
   * - ``core_clk``, ``scan_in``
     - west
     - M4 (9)
     - y 117.7 to 118.5

That makes 92 pins on the north edge, 66 on the south edge and 108 on the west edge. The M5 pins of ``snd_data`` are the nine reserved descriptor bits ``snd_data[13:5]``, and the M4 pins of ``ahb_*`` are the inputs that the block does not read (``ahb_addr[1:0]``, ``ahb_size``, ``ahb_trans[0]``, ``ahb_wdata[31:21]``). These and ``core_clk`` and ``scan_in`` stand at the north end of the west edge, apart from the other west pins. M4 and M5 pins are 0.024 um wide and M6 and M7 pins 0.032 um.

The packet builder and the receive parser should stand close to the middle of their edges, because the port budgets assume a short wire outside the block.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 20 14 14 14

   * - Clock
     - Period
     - Mode
     - Ports
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``core_clk``
     - 1.111 ns
     - func
     - ``core_clk``
     - 560.8
     - 439.4
     - 372.0
   * - ``fab_clk``
     - 2.000 ns
     - func
     - ``fab_clk``
     - 556.3
     - 420.8
     - 341.0
   * - ``shift_clk``
     - 10.000 ns
     - shift
     - ``core_clk``, ``fab_clk``
     - 560.7
     - 439.1
     - 371.3

The corner columns give the mean arrival of each clock at the registers of run 25b, measured from the clock's edge at its pin, in one timing session for each mode and corner on the database's own SPEF. The port budgets count from this mean. ``core_clk`` and ``fab_clk`` are asynchronous to each other, and the block synchronizes every crossing internally. In scan shift the tester drives the shift clock on both clock pins.

The budgets assume that the chip clocks its registers on an interface when the block's registers are clocked. The chip's tree must therefore bring each clock to the block's pin earlier than to those registers by the mean arrival above, at each corner. The Liberty views carry the block's tree in their arcs (the clock tree path of ``core_clk`` at SS runs from 429.1 to 645.5 ps in run 25b), so chip timing with them shows any offset that is left. The spread of the block's own registers (516.4 to 697.5 ps for ``core_clk`` at SS in run 25) is inside the block's timing.

Port budgets
============

The chip must deliver the block's inputs and take its outputs within the external delays below, counted from the mean clock arrival of the mode's clock. The outside driver is BUFx4 (LVT) on every port. The specification, section Port budgets, derives these figures.

.. list-table::
   :header-rows: 1
   :widths: 34 14 16 16 20

   * - Ports
     - Clock
     - Outside, max (ps)
     - Outside, min (ps)
     - Output load (fF)
   * - ``snd_*``, ``ack_*``
     - ``core_clk``
     - 445
     - 0
     - 4
   * - ``lrq_*``
     - ``core_clk``
     - 555
     - 0
     - 10
   * - ``ahb_*``
     - ``fab_clk``
     - 900
     - 0
     - 5
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``core_clk``
     - 556
     - 0
     - 5
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``fab_clk``
     - 1,000
     - 0
     - 5
   * - ``scan_*`` in shift
     - ``shift_clk``
     - 5,000
     - 0
     - 5

In run 25b at SS, for example, a ``snd_data`` bit must reach its pin within about 560.8 + 445 = 1,005.8 ps of a ``core_clk`` edge at the block's clock pin, and must not change until about 560.8 ps after that edge. At FF the second figure is about 372.0 ps. The SDC view names the register nearest the mean as the reference of each clock, so the exact figures are that register's arrival.

``snd_ready``, ``ack_ready`` and ``lrq_valid`` have a path from ``core_rst_n``, and ``ahb_resp`` from ``fab_rst_n``, through the asynchronous clear of the reset synchronizer, because they drop as soon as their reset is asserted. ``ahb_readyout`` has a combinational path from ``fab_rst_n``, which holds it high while the reset is low. Chip timing must treat these as asynchronous paths from the reset pins. The block bounds each reset's paths by one period of its domain and checks no hold on them.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 34

   * - Reset
     - Domain
     - Assertion and release
     - Minimum low time
   * - ``core_rst_n``
     - ``core_clk``
     - asynchronous, released through a two-stage synchronizer
     - 8 ``core_clk`` and 4 ``fab_clk`` cycles
   * - ``fab_rst_n``
     - ``fab_clk``
     - asynchronous, released through a two-stage synchronizer
     - 8 ``core_clk`` and 4 ``fab_clk`` cycles

Both minimums hold together, and at the nominal clocks the core figure binds (8.9 ns). The specification, section Minimum length, derives them. The chip may drive either reset from any source and may use either alone.

- A core reset forgets every outstanding packet and empties the request FIFO. The scheduler must treat the packets that it had sent on this port as unknown to the block, and the block sends no request for them.
- A fabric reset returns REORDER_WINDOW, PROBE_MULT and INIT_TIMEOUT to their reset values, and the core then takes those values. Software must write the configuration again after a fabric reset.
- After either reset, the core is active again when STATUS.core_active reads 1, about 270 core cycles after a core reset is released. The streams signal it by their ready and valid outputs.

Power
=====

The block has one supply pair, VDD and VSS, whose pins are its M9 straps, 58 of each. The straps are 2 um wide and run from y 2.151 to 118.809 um, VDD centred at x = 10, 20, ... 580 um and VSS at x = 15, 25, ... 585 um. The M9 mesh feeds the M1 and M2 rails through the M8, M7, M6 and M5 straps.

IR drop is analysed as the chip's bump array would feed the block. Each rail has a 16 um bump every 50 um in x and y, the VDD bumps centred at (25 + 50i, 25 + 50j) um from the block's origin and the VSS bumps offset by 25 um in both. Every M9 strap under a bump is a source, at points 4 um apart, which gives 207 VDD and 198 VSS points with the bumps that overlap the north (VDD) and south (VSS) edges. The points are the ``[power]`` section of the sign-off configuration, generated by ``scripts/bumps.py`` (``make bumps``), and they must be generated again if the die changes. The chip's bump array over the block must be at least this dense.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Rail
     - Static drop
     - Worst point
   * - VDD
     - 1.19% (8.35 mV)
     - ``delaybuf_7_core_clk`` at (383.4, 86.1) um
   * - VSS
     - 1.34% (9.40 mV)
     - ``u_deadline.g_queue[1].u_sram.u_macro`` at (25.7, 16.1) um

The figures are sign-off's grid, power and IR checks on run 25b, at 159.3 mW from the workload at TT, with ideal supplies at the source points. The limit is 2% on each rail, 14 mV of the typical corner's 0.7 V. The macros' power is the specification's estimate, so the drop is an estimate too.

The chip adds the drop of its own grid, bumps and package down to those points, and its IR budget must leave the block its 2%. With the 1.34% of run 25b, 0.66% of the block's share is unused, but the chip should budget the full 2%, because the signed-off and ECO databases will have their own figures.

Test
====

- The block has eight scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, seven in the core domain and chain 7 in the fabric domain. The chain lengths come with the netlist.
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

Views
=====

``make views`` builds the hand-off set of each level's final database under ``build/views/LEVEL/``, where the level is the name of its sign-off configuration (``boninite_scb`` for the signed-off database).

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - View
     - File
     - Made by
   * - GDS
     - ``boninite_scb.gds``
     - the final stage's stream, copied
   * - LEF
     - ``boninite_scb.lef``
     - ``write_abstract_lef`` in the final stage, copied
   * - Netlist
     - ``boninite_scb.v``
     - the final stage, with scan inserted and the physical cells left out, copied
   * - SPEF
     - ``boninite_scb_SS.spef``, ``_TT``, ``_FF``
     - the final stage's extraction, one file for each corner from the kit's single set of rules, copied
   * - Liberty
     - ``boninite_scb_SS.lib``, ``_TT``, ``_FF``
     - ``write_timing_model`` in a session of its own for each corner, with only that corner's Liberty loaded, on the ``func`` SDC without its driving cells and on the corner's SPEF. Their arcs through the SRAM macros are estimates, from the macros' typical-only timing derated by 10%
   * - SDC
     - ``boninite_scb_func.sdc``, ``_shift.sdc``
     - ``write_sdc`` in a session of its own for each mode at SS, with the SPEF read before the SDC so that the port budgets take their reference registers on the extracted tree

Each Liberty view has its own session because with several corners loaded the fast view takes the slow clock-to-output, which hides hold at the chip. The driving cells are left out because ``write_timing_model`` would count the clock port's driver into every arc. The sessions read the kit's sequential Liberty through run-time copies without the condition on the clock gates' falling output arc. With that condition, OpenSTA passes no edge through a clock gate whose enable or test enable is held at 1, so the shift mode's constraints and timing would leave every gated register out.

The LEF, the Liberty views and the SDC are kept in the repository under ``views/boninite_scb/``, copied by ``make keep-views``, and the sign-off check ``rebuilt`` holds each kept file to the one just built, Liberty figures within 1%. The files kept now were built from run 28's final database, which is not signed off, and must be built again from the signed-off database.

``make reports`` writes under ``build/reports/LEVEL/`` the timing of each mode and corner with its worst paths, the cell use by master and Vt with the SLVT share and the banned cells of the kit update, an excerpt of sign-off's grid, power and IR checks, and the pin table. The IR excerpt reads the folder of a ``signoff run ... --only grid,power,ir`` (``IR_OUT_LEVEL``, by default ``build/signoff/LEVEL``) and fails unless that run judged the same database.

Timing at hand-off
==================

Worst slack of run 28 as its sign-off read it, with the failing endpoints in parentheses. Every figure is an estimate, because the SRAM macros' timing is typical only, derated by 10% at every corner, and the TT and FF setup misses are SRAM paths (bank 15's read data into its own write data):

.. list-table::
   :header-rows: 1
   :widths: 14 12 44 30

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
   * - func
     - SS
     - -223.9 (800, TNS -29.9 ns)
     - -23.6 (2)
   * - func
     - TT
     - -89.3 (6)
     - -27.4 (2)
   * - func
     - FF
     - -14.5 (1)
     - -27.4 (6)
   * - shift
     - SS
     - met
     - -23.6 (2)
   * - shift
     - TT
     - met
     - -27.4 (2)
   * - shift
     - FF
     - met
     - -27.4 (6)

The misses are on the sign-off's pending list. They lie on paths inside the block, and the Liberty views model only the paths to and from the pins, so chip timing with the views does not show them. The other figures of this document come from run 25b, whose clock tree and pins run 28 keeps.

ECO database
============

The ECO re-closes the signed-off database on the updated kit, and its hand-off set is built by the same rules from its own final database, as the level ``boninite_scb_eco``. For integration the ECO keeps the pins, the outline and the clock tree, so the LEF and the pin table stay the same and the chip's tree needs no new branch. The Liberty views and the SPEF are built again on the updated RC (10% more wire capacitance on M2 to M5), which moves the clock arrivals and the port timing, so the mean arrivals, the Liberty views and the IR drop must be read again from the ECO database before the chip signs off with it.

The first ECO database comes from run 31, which ran the ECO on run 28's final database. It has no banned cell and changes 1.34% of the instances beyond the one-for-one swaps, and its frozen checks confirm that ports, pins, pin order, outline and clock tree are those of run 28. Its timing on the updated kit is worse than run 28's, so it is not a hand-off candidate yet.

.. list-table::
   :header-rows: 1

   * - Figure (run 31, updated kit; estimates, since the macros' timing is typical only)
     - SS
     - TT
     - FF
   * - Setup func, WNS ps (failing endpoints)
     - -381.9 (1,272)
     - -120.9 (15)
     - -41.2 (2)
   * - Hold func, WNS ps (failing endpoints)
     - -7.3 (7)
     - -32.1 (22)
     - -46.1 (42)
   * - Pins over the slew limit
     - 1,208
     - 873
     - 911

Its static IR drop is 1.23% on VDD and 1.34% on VSS, and its power 160.1 mW. Its Liberty views, SPEF and GDS are built under ``build/eco/5_final/`` by ``make eco-kit`` and are not kept in ``views/``.
