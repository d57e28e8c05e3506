=====================================================================
Run 19: run 15 through the ECO and reroute stages, final and sign-off
=====================================================================

Run 19 takes run 15's routed database (frozen RTL 337063f; flow of eb21d96 with the clock tree of
2697c0d) through the ECO stages of 6bb577d and the final stage, and runs ``make signoff
SIGNOFF_ARGS="--record -j 8"`` on the result.

The ECO is now two stages. ``7_eco`` repairs slew, capacitance, setup at SS and hold at FF on the
extracted routed wires, legalizes the new and resized cells with the others locked, and saves the
database. ``7_reroute`` removes every signal and clock wire (122,827 nets), routes the design
again from a fresh global route, repairs antennas and runs the 14 detailed-routing iterations of
the routing stage. Run 15's single ECO stage had kept the incremental global router's guides and
removed only the wires of nets on new, moved or resized cells; its detailed routing counted 6.1
million violations in the first iteration and stopped (run 15's record).

.. image:: figures/final_19.png

The picture is the final database (cells and macros; wires and fillers not drawn).

Stages
======

The repair stage's first attempt ran with the reroute inside it, and the machine's memory ran out
during detailed routing while run 18's sign-off ran beside it. The repaired database had been
saved (as ``7_eco_repaired.odb``, renamed to the split stage's ``7_eco.odb``), so the reroute
stage started from it, with the stage split as committed in 6bb577d. The
repair stage's figures below are from that attempt's log and report.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Design repair
     - 123 buffers on 195 nets, 16 cells resized
   * - Setup repair at SS (bounded: 5 passes, 5% of the failing endpoints)
     - 1,851 cells resized (1,688 of them to a faster Vt), 33 pin swaps, 3 clones, 1 buffer
   * - Hold repair at FF (10 ps margin)
     - 8,449 hold buffers
   * - Legalization
     - 10,260 cells legalized, moved at most 11.1 um
   * - Global route after removing every wire
     - no overflow, 1,808,631 um
   * - Detailed routing, violations after each iteration
     - 81,793, 30,034, 27,072, 7,262, 3,804, 2,559, 2,087, 1,695, 1,419, 1,215, 860, 611, 263,
       185, 147
   * - Reroute stage time
     - 7,543 s (8 threads)
   * - Final stage time
     - 515 s

Timing on the project's own extraction (worst slack in ps, TNS in ns, failing endpoints):

.. list-table::
   :header-rows: 1

   * - Database
     - Setup, SS
     - Hold, FF
   * - Routed (run 15)
     - -207.3, -149.2, 2,655
     - -81.7, -35.1, 2,194
   * - Repaired, old wires and incremental routes on the changed nets
     - -157.9, -7.0, 436
     - met
   * - Rerouted
     - -224.6, -27.8, 908
     - -51.4, -5.6, 739

Rerouting from scratch gave back part of what the repair had won: the worst setup path is now a
walker's ``wl_valid_q`` register into the enable of the state pipeline's ``u_w2_gate`` clock gate
(-224.6 ps). At SS the gate's clock arrives at 436 ps and the walker register's at 601 ps, since
the register tree starts behind four delay buffers (120 ps) that the tree builder's latency
balancing inserted; the enable then has 1,095 ps of logic and wire, one wire of 91 ps among it. Then
the state pipeline's ``s2_valid`` into a response register (-175.9 ps), a walker's visit record
into its RTT commit (-166.4 ps), and a record bank's read data into the debug read register
(-163.8 ps). The hold misses left are state-pipeline registers into walker registers, up to
-51.4 ps.

Sign-off
========

The command's verdict::

    SIGNOFF OPEN boninite_scb (not signed off): 22 passed; open: routing, drc, lvs, slack, clocks,
    electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every failing item stands under a pending row, so the run exits 0, and its figures are in
``runs/signoff.csv``. It took 77 minutes with 8 cores. The open items, as the command printed
them (shortened)::

    OPEN  slack        35 of 42 items passed
            fail setup/func/SS: -0.22455 ns, g_walker[6].u_walker.wl_valid_q_reg/QN to
                 u_state_pipe.u_w2_gate/ENA; 847 of 32541 endpoints miss, by 24.56 ns in all
            fail hold/func/SS: -0.053332 ns, u_state_pipe.dl_send_srtt[20]_reg/QN to
                 g_walker[1].u_walker.srtt_commit[13]_reg/SI; 27 endpoints miss
            fail hold/func/TT: -0.054515 ns; 156 endpoints     fail hold/func/FF: -0.051367 ns; 902
            fail hold/shift/SS: -0.087356 ns, u_ahb_slave.cfg_req_q_reg/QN to
                 u_core_regs.u_cfg_req_sync.sync_stage1_reg/D; 184 endpoints miss
            fail hold/shift/TT: -0.087947 ns; 273 endpoints    fail hold/shift/FF: -0.095351 ns; 966
    OPEN  clocks       10 of 13 items passed
            fail port_skew/func/SS/core_clk: 0.056943 ns (at most 0.05555), u_req_fifo.full_reg/CLK
                 at 0.6343, mean 0.5774; 1 of 945 port registers over
            fail slew/func/TT: 276.66 ps (at most 60), g_walker[7].u_walker.srtt_start[3]_reg/CLK;
                 570 of 15001 pins over (shift the same)
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 424 pins over; worst u_crossbar.c2585/A2 0.5977 ns (at most 0.32)
            fail slew/func/TT: 223 pins over    fail slew/func/FF: 238 pins over (shift the same)
    OPEN  drc          3 of 5 items passed
            fail rule/M4.S.1: 2 of 'Min. vertical spacing between M4 : 24nm' at (321.25, 92.04) ...
            fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (283.66, 98.02) ...
            note: the deck ran on 154 of the die's 767 windows; --seed draws others
    OPEN  lvs          6 of 7 items passed
            fail shorts: 20 shorts: VDD to _12435_ to _21126_ to _46111_, VSS to _12689_ ...
    OPEN  routing      4 of 22 items passed
            138 markers in 18 failing items (52 shorts and cut shorts: Short/M2 20, Short/M3 27,
            Short/M4 3, Short/M5 1, Cut_Short/V2 1; spacing and end-of-line the rest), no open net
            of 142,707, nothing above M7

Worst setup and hold slack by mode and corner, from the command's report (ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - -224.6
     - +2.2
     - +95.9
     - -53.3
     - -54.5
     - -51.4
   * - shift
     - +4,623.8
     - +4,709.8
     - +4,752.5
     - -87.4
     - -87.9
     - -95.4

Passed: lock, design, size, structure, equiv, bench, coverage, crossings, rtl, grid, gatesim,
mutants, placement, parasitics, corners, macros, power (158.4 mW), ir (1.17% on VDD and 1.34% on
VSS, with the plan's bump feed), constrained, exceptions, sdc, goals.

The ECO repaired hold in ``func`` mode only. The worst hold miss in ``shift`` mode, where one
clock drives both trees, is now a fabric register into a core synchronizer's first stage, and it
grew from -82 ps (run 18, the same as ``func``) to -95 ps; the ECO stage does not load that
mode.

The project's own checks, run by ``make signoff`` after the command, all passed: scan shift in
all eight chains, the four-state simulation, SLVT 3,314 of 141,557 standard-cell instances
(2.34%), utilization 48.00% at the floorplan and 53.71% at the final stage, banned cells 22,868
(13,005 INVx1, 6,456 AOI22, 2,068 OAI22, 1,326 AOI211, 13 SL XOR and XNOR; the 8,449 hold
buffers are BUFx2, which stays allowed), the port registers' clock arrivals, and the chase and
lone bounds.

Against run 18, the same routed database without the ECO:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 18
     - Run 19
   * - Setup, func SS (ps; endpoints; TNS ns)
     - -207; 2,614; -144.6
     - -225; 847; -24.6
   * - Hold, func FF (ps; endpoints)
     - -82; 2,231
     - -51; 902
   * - Hold, shift FF (ps; endpoints)
     - -82; 2,302
     - -95; 966
   * - Pins over the slew limit at SS
     - 971
     - 424
   * - Deck DRC, sampled (failing items; markers)
     - 3 of 6; 11
     - 2 of 5; 4
   * - LVS shorts
     - 29
     - 20
   * - Router checker markers (failing items)
     - not reached
     - 138 (18)
   * - Clock-pin slew at TT (ps; pins over 60)
     - 279; 590
     - 277; 570
   * - Port registers from the mean at SS (ps)
     - 56.7
     - 56.9

What it decided
===============

- Rerouting the whole design after the repairs works: the ECO stage reaches a final database and
  a sign-off run, and the router converges as in the routing stage (147 violations against 169).
- A full reroute costs two hours and gives back part of the repair's setup gain, since every
  wire moves. The setup misses left are a walker's write-lane request into the state pipeline's
  clock gate, whose clock comes 165 ps before the register's, and chase returns from banks
  clocked late: bank 14 into walker 3 misses by 136 ps with the bank's clock 199 ps after the
  walker's (698 against 499 ps at SS, from the final stage's path report).
- Hold in ``shift`` mode needs the ECO to load that mode too.
- Clock-pin slew comes from the tree's wide leaves, which the clock tree stage now splits (41d2dcc;
  not yet in a routed run).
