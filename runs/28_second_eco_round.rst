===========================================================
Run 28: a second ECO round, and shift mode with gated flops
===========================================================

Run 28 takes run 23's routed database (frozen RTL 337063f) through the ECO of 6443ce4, the final
stage and ``make signoff SIGNOFF_ARGS=--record``. The ECO now has two rounds. The first is run 25's
(shift-mode hold, func repair, routing of the changed nets and the scan nets), and it ran again
because the clock-tree keeping step changed (1f31a4b). It gave run 25's figures to the picosecond,
as a fixed thread count should. The second round repairs the first round's routed database on its
own extraction, func mode first and then shift-mode hold, and routes the nets that it changed.

Registers behind clock gates untimed in shift mode
==================================================

Run 25's record put the shift-mode hold misses (-73.9 ps at SS at 149 endpoints, from
``u_core_regs.rd_data`` into ``u_ahb_slave.dbg_data``) down to the func repair undoing the
shift-mode repair. That was wrong. Read in an OpenROAD session of our own on run 25's final
database, with the kit's Liberty and ``sdc/shift.sdc``, the path did not exist, and the worst
shift-mode hold slack was +22.2 ps:

.. code-block:: text

   report_checks -path_delay min -to [get_pins {u_ahb_slave.dbg_data\[59\]_reg/SI}]
   No paths found.
   u_ahb_slave.u_dbg_data_gate/SE sim 1

The kit's clock gates (ICGx*) have their first clock-to-output fall arc under the condition
``when : "(ENA) + (!ENA * SE)"``. With ``scan_en`` held at 1 in shift mode the timer drops the
arc, and no register behind a gate has a clock. Sign-off reads its own copies of the flop Liberty
with that one line taken out of each of the ten ICG cells. ``flow/icg_liberty.sed`` makes the same
copies under ``build/lib/icg`` (the make rule fails if nothing was taken out). With them the same
session gives -73.9 ps at 153 endpoints. The second round's repairs, the views and the reports
read these copies. The stages before the second round still read the kit's files, so the first
round's shift-mode repair (``flow/shift_hold.tcl``) remains blind to gated registers.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage (run time)
     - Run 28
   * - Shift-mode hold repair (140 s)
     - as run 25: -48.4 ps at SS and -70.1 ps at FF to met, on ungated registers only
   * - Func repair (888 s)
     - as run 25: setup at SS -201.4 ps (1,850 endpoints) to -116.7 ps (166); hold at FF -71.2 ps
       to met
   * - Routing of 15,014 changed nets and 14,364 scan nets (3,710 s, 12 threads)
     - as run 25: 2 violations; setup at SS -257.5 ps (1,401 endpoints), hold at FF -17.6 ps
   * - Second round, func repair (985 s, SS, TT and FF loaded)
     - setup at SS -257.5 to -118.5 ps (54 endpoints, TNS -0.83 ns); hold -4.5, -14.0 and -17.6 ps
       at SS, TT and FF to met; 34 buffers, 2,022 resized (231 up, 1,784 Vt), 103 pin swaps, 251
       hold buffers
   * - Second round, shift-mode hold (267 s)
     - -73.9 ps at SS (147 endpoints), -44.6 at TT (171), -50.3 at FF (112) to met; 534 hold
       buffers
   * - Second round, routing of 6,104 changed nets and 15,294 scan nets (3,020 s, 12 threads)
     - violations after each iteration 57,593, 4,400, 2,559, 186, 36, 30, 30, 0; peak 30.0 GB;
       setup at SS -223.9 ps (807 endpoints, TNS -30.0 ns), hold at FF -27.4 ps (6) on its own
       extraction
   * - Final (705 s)
     - the same timing; FF setup -14.5 ps (1 endpoint); clock-pin slew 92.0 ps at TT

The second round's repairs took setup to -118.5 ps, and its routing lost 105 ps of that again.
Comparing routed lengths between the two rounds' routed databases, 4,975 of the nets that the
repairs left without wires were routed again, and 105 of them came out at two or more times their
earlier length (2,425 um added in all), for example ``u_state_pipe.wb_drain_data[325]`` from 121.6
to 244.4 um. The 15,294 scan nets grew by 219 um in all. As in run 25, the long detours lie in
the state pipeline's nets between the state macros. 1,784 of the 2,022 resized cells only changed
Vt, which keeps their pins in place, and their nets lost their wires all the same; we did not count
how many of the 6,104 nets that is.

Sign-off
========

``make signoff SIGNOFF_ARGS=--record`` ran on the final database (80 minutes for the command, then
the project's own checks). The verdict is SIGNOFF FAIL, 25 checks passed, and the one failure is
the routing check's pending row, which had nothing left under it: the router's checker found no
marker. The row is removed, and slack, clocks and electrical stay open on the pending list.

.. code-block:: text

   PASS  grid         7 of 7 items passed
   PASS  drc          3 of 3 items passed    deck: ran 258 rules
   PASS  lvs          7 of 7 items passed    0 shorts, 0 of 141740 nets open
   PASS  ir           2 of 2 items passed    VDD 1.1994 %, VSS 1.3427 % (at most 2)
   FAIL  routing      6 of 7 items passed    nothing fails under the pending row boninite_scb:routing
   OPEN  slack        33 of 42 items passed
   OPEN  clocks       10 of 13 items passed
   OPEN  electrical   1 of 13 items passed
   SIGNOFF FAIL boninite_scb (not signed off): 25 passed; failed: routing; open: slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Class
     - Run 25
     - Run 28
     - Cause found, fix
   * - Setup, func SS
     - -257.5 ps, 1,400 endpoints, TNS -58.3 ns
     - -223.9 ps, 800 endpoints, TNS -29.9 ns
     - second round's repairs on the routed wires (-118.5 ps), then lost again by its routing; the
       worst is still the enable of ``u_state_pipe.u_w2_gate``
   * - Setup, func TT and FF
     - -2.7 ps (1) and met
     - -89.3 ps (6) and -14.5 ps (1)
     - bank 15's read data into its own write data, an SRAM estimate; not looked into
   * - Hold, func
     - -4.5 / -14.0 / -17.6 ps at SS / TT / FF
     - -23.6 / -27.4 / -27.4 ps (2, 2, 6 endpoints)
     - all from ``g_walker[3].u_walker.visit_record[9]_reg/QN`` into scan inputs, after the second
       round's routing; met before it. The first round had routed that register's output net
       (``_11173_``) over 255.4 um; the second round's slew repair split it with a buffer
       (``load_slew54886``), and its output net is now 0.3 um
   * - Hold, shift
     - -73.9 / -44.6 / -50.3 ps (149, 174, 131)
     - -23.6 / -27.4 / -27.4 ps (2, 2, 6), the same paths as in func
     - gated registers timed (clock-gate Liberty copies), repaired in the second round
   * - Slew, SS / TT / FF
     - 711 / 346 / 332 pins
     - 534 / 334 / 332 pins, worst 709.5 ps
     - the second round's design repair on the routed wires; detours of rerouted nets remain
   * - Capacitance
     - 2 pins
     - 1 pin (``u_time.c32/Y``, 27.7 fF against 23.0)
     - as above
   * - Clock-pin slew, TT
     - 91.9 ps, 22 pins
     - 92.0 ps, 22 pins
     - run 23's tree, unchanged
   * - Port registers, SS
     - 67.7 ps, 1 over
     - 68.0 ps, 1 over (``u_req_fifo.full_reg``)
     - as above
   * - Router checker markers
     - 2
     - 0
     - the second round's routing repaired them
   * - DRC deck, LVS
     - pass; 0 shorts, 0 opens
     - pass; 0 shorts, 0 of 141,740 nets open
     - unchanged
   * - Supply pins, IR drop
     - 26 open; not measured
     - pass; 1.20% VDD, 1.34% VSS
     - supplies connected before the tree is kept (1f31a4b, ced326b)

Power is 159.5 mW. The project's own checks: scan shift passed in all eight chains, four-state
passed, SLVT 3.72% (5,226 of 140,588; the second round's Vt swaps raised it from 2.55%),
utilization 48.00% at the floorplan and 53.78% in the final database, 22,887 banned instances
(12,981 INVx1, 9,851 four-input AOI and OAI, 55 SLVT XOR and XNOR), and the chase and lone bounds
at 2, 10 and 10 cycles. The clock check fails on run 23's tree, as before: core_clk from 516.4 to
699.2 ps at SS (skew 182.8 ps) and 124.8 ps of skew at FF, fab_clk 66.4 ps of skew at SS.
``runs/signoff.csv`` holds the recorded figures.

Reports
=======

``flow/reports.tcl`` and ``scripts/reports.py`` (the rules of ``make reports``) were run on the
final database by hand, one session for each mode and corner, after the clock-tree stage had
changed in the sources (so make would have rebuilt the database first). Worst slack (ps), total
(ps) and failing endpoints, which equal sign-off's:

.. code-block:: text

   func   SS    setup  core_clk                     -223.9     -29927.2       800
   func   SS    setup  fab_clk                       141.8          0.0         0
   func   SS    hold   core_clk                      -23.6        -28.9         2
   func   SS    hold   fab_clk                        28.3          0.0         0
   func   TT    setup  core_clk                      -89.3       -108.0         6
   func   TT    setup  fab_clk                       395.6          0.0         0
   func   TT    hold   core_clk                      -27.4        -34.1         2
   func   TT    hold   fab_clk                        17.9          0.0         0
   func   FF    setup  core_clk                      -14.5        -14.5         1
   func   FF    setup  fab_clk                       524.4          0.0         0
   func   FF    hold   core_clk                      -27.4        -44.5         6
   func   FF    hold   fab_clk                         9.9          0.0         0
   shift  SS    setup  shift_clk                    4624.5          0.0         0
   shift  SS    hold   shift_clk                     -23.6        -28.9         2
   shift  TT    setup  shift_clk                    4716.4          0.0         0
   shift  TT    hold   shift_clk                     -27.4        -34.1         2
   shift  FF    setup  shift_clk                    4759.7          0.0         0
   shift  FF    hold   shift_clk                     -27.4        -44.5         6

.. code-block:: text

   instances 1,057,080: 140,588 standard cells, 24 macros, 9,751 taps, 906,717 fillers, 0 decaps
   LVT       113,053   80.41%
   SLVT        5,226    3.72%
   RVT        22,309   15.87%
   aoi_oai_four_input          9,851
   inv_buf_below_x2           12,981
   slvt_xor_xnor                  55
   total banned instances     22,887
   ir     pass    Worstcase IR drop  9.40e-03 V    Percentage drop    1.34 %

Next
====

- Keep the wires of nets whose cells only changed Vt, and route again only nets that changed
  topology or pins, so that the routing of an ECO round does not undo its repairs.
- Read the clock-gate copies in every stage, the first round's shift-mode repair included.
- The designed clock tree (run 29) and the floorplan of the state macros' channels, where the
  detours lie.
