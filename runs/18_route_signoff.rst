==============================================================
Run 18: run 15's routed database signed off without its ECO
==============================================================

Run 18 takes run 15's routed database (frozen RTL 337063f, flow of eb21d96 with the clock tree of
2697c0d) through the final stage as it is, with ``make final ECO=0`` (f5c3404), and runs
``make signoff ECO=0 SIGNOFF_ARGS="--record -j 6"`` on it. The final stage took 8 minutes.

The sign-off command did not finish. After 60 minutes and 28 of its checks, the machine ran out
of memory while the reroute stage of run 19 was routing beside it (30 GB), and the kernel ended
the sign-off process. Its last checks (ir, routing, levels, goals, faults, record) did not run, it
gave no verdict, and ``runs/signoff.csv`` was not renewed; it still holds run 10's figures. The
project's own checks, which ``make signoff`` runs after the command, all ran and passed. What
follows is what the command printed for the checks that it finished.

Sign-off checks that ran
========================

Passed: lock, design, size, structure, equiv, bench, coverage, crossings, rtl, grid, gatesim,
mutants, placement, parasitics, corners, macros, power, constrained, exceptions, sdc. N/A: rebuilt,
frozen, antenna (the kit has no antenna rules).

Open (each under its pending row)::

    OPEN  drc          3 of 6 items passed, 1628 s
            fail rule/M4.AUX.3: 2 of 'M4 may not bend' at (320.95, 92.33) ...
            fail rule/M4.S.2: 8 of 'Min. horizontal spacing between M4 : 40nm' at (381.35, 92.32) ...
            fail rule/V4.S.1-2-3: 1 of 'Min. spacing between V4 : 33nm' at (377.60, 96.20) ...
            note: the deck ran on 154 of the die's 767 windows; --seed draws others
    OPEN  lvs          6 of 7 items passed, 1901 s
            fail shorts: 29 shorts: VDD to _11477_ to _44272_ to clknet_3_4__leaf_u_send_path..., VSS to ...
    OPEN  electrical   1 of 13 items passed, 2573 s
            fail slew/func/SS: 971 pins over; worst place27906/A 0.6604 ns (at most 0.32) ...
            fail capacitance/func/SS: 2 pins over; worst u_time.c32/Y 25.12 fF (at most 23.04) ...
            fail slew/func/TT: 400 pins over ...   fail slew/func/FF: 383 pins over ...
    OPEN  slack        35 of 42 items passed, 2574 s
            fail setup/func/SS: -0.20725 ns (at least 0), u_req_fifo.full_reg/QN to
                 g_walker[3].u_walker.newest_psn[13]_reg/D; 2614 of 32541 endpoints miss, by 144.6 ns in all
            fail hold/func/SS: -0.076681 ns, 447 of 32502 endpoints miss
            fail hold/func/TT: -0.081952 ns, 1235 endpoints    fail hold/func/FF: -0.081725 ns, 2231 endpoints
            fail hold/shift/SS: -0.076681 ns, 588 endpoints    fail hold/shift/TT: -0.081952 ns, 1303
            fail hold/shift/FF: -0.081725 ns, 2302 endpoints
    OPEN  clocks       10 of 13 items passed, 3615 s
            fail port_skew/func/SS/core_clk: 0.056695 ns (at most 0.05555), u_req_fifo.full_reg/CLK
                 at 0.6383, mean 0.5816; 2 of 945 port registers over
            fail slew/func/TT: 279.14 ps (at most 60), g_walker[7].u_walker.srtt_start[3]_reg/CLK;
                 590 of 15001 pins over

The hold misses are all on paths that the ECO stage repairs (run 15's ECO reached +10 ps at FF
before rerouting). Setup in ``func`` at TT and FF, and ``shift`` setup, passed.

Against run 10 (0dda0f2), the last complete sign-off run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 18
   * - Setup, func SS (ps; endpoints)
     - -629 (9,268)
     - -207 (2,614)
   * - Hold, func FF (ps; endpoints)
     - -126 (1,877)
     - -82 (2,231)
   * - DRC, failing items of those judged; markers
     - 12 of 15; up to 148 an item
     - 3 of 6; 11
   * - LVS shorts
     - 253
     - 29
   * - Pins over the slew limit at SS
     - 1,338
     - 971
   * - Port registers' distance from the mean clock arrival at SS (ps; over 55.6)
     - 91 (255 of 852)
     - 56.7 (2 of 945)
   * - Clock-pin slew at TT (ps; pins over 60 ps)
     - 474 (623)
     - 279 (590)

The DRC figures come from a sample of 154 of the die's 767 windows, drawn by the command; run
10's were drawn the same way, so the two are samples, not full counts.

The project's own checks
========================

All ran on the final database and passed: the scan shift simulation (all eight chains, 4,268
shift cycles), the four-state simulation, SLVT share (1,703 of 132,981 standard-cell instances,
1.28%), utilization (48.00% at the floorplan, 52.78% at the final stage), banned cells (22,895
instances, hold and repair buffers included: 13,041 INVx1, 6,456 AOI22, 2,068 OAI22, 1,326 AOI211,
4 SL XOR/XNOR), the port registers' clock arrivals at SS and FF, and the chase and lone bounds.
The own clock report at SS puts the `lrq_*` registers 59.6 ps from the mean of all 14,690
core_clk registers and the `snd_*` registers 54.7 ps from it; the sign-off command's own mean
(581.6 ps against the report's 620.6 ps) gives 56.7 ps at worst.

What it decided
===============

- The routing-stage database of the frozen RTL is much closer than run 10's on every open item,
  and the remaining setup miss is the tree's: the worst path leaves the request FIFO's full flag,
  clocked 57 ps after the mean, for a walker clocked early.
- Clock-pin slew at TT is still 279 ps. The worst pin hangs on a leaf net of a gated clock
  (walker 7's ``copy_clock``), where one BUFx12 drives 11 registers spread from x 264 to 344 um
  (read from the final database): the 30 um bound on leaf clusters did not shape this gated
  tree. The other 589 pins were not traced.
- Sign-off and a detailed routing of this size do not fit in the machine's 47 GB together; the
  sign-off run of run 19 is started only once its routing has ended.
