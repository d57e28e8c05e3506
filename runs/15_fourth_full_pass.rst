====================================
Run 15: fourth full pass, frozen RTL
====================================

Run 15 takes the frozen RTL (337063f) from its placement (see the record of runs 15 to 17)
through scan stitching, clock tree, routing and the ECO stage, on the flow of eb21d96 with the
clock tree of 2697c0d. Against run 10, the stages change in three ways:

- Clock tree leaves hold at most 12 sinks within 30 um (run 10: the builder's own 20 sinks within
  50 um), because the far clock pins of run 10's leaves saw up to 176 ps of slew at SS.
- Detailed routing may take 14 iterations (run 10: 7, still falling by about 500 an iteration).
- The ECO stage repairs setup at SS on the extracted wires before hold.

A step that moved late port registers up the clock tree was tried on run 10's tree before this
run and taken out. Moving 554 registers at once loaded the upper tree nets, and the worst port
register still ended 93 ps from the mean.

.. image:: figures/route_15.png

The picture is the routed database (cells and macros, wires not drawn). It was not taken through
the final stage, and so has no sign-off run.

The ECO stage failed. Its repairs ran (figures below), and then detailed routing stopped at the
end of its first iteration, after 5 minutes::

    Error: net32907 33 pin not visited #guides = 343
    ...
    Error: checkConnectivity break, net ack_data[10]

The router found 26,694 nets whose pins its guides do not reach, on every kind of cell, while the
stage had destroyed the wires of only the nets of new, moved or resized cells. So the incremental
global route left guides that no longer match many nets, most likely those whose pins changed
under cells that kept their place and master (pin swaps and split loads). Destroying every wire
and routing again from the guides is the next thing to try. Until then the flow has no ECO
database, and the final stage, which reads it, cannot run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10 (0dda0f2)
     - Run 15 (337063f)
   * - Setup at SS after the clock tree's repair, placement parasitics (ps)
     - -231.1, TNS -134.2 ns, 2,770 endpoints
     - -91.5, TNS -0.3 ns, 38 endpoints
   * - Hold at FF after the clock tree's repair (ps)
     - -56.9, 341 endpoints
     - -69.9, 206 endpoints
   * - Hold buffers in the clock tree stage
     - 6,522
     - 13,700
   * - Setup at SS on global routes, after design repair (ps)
     - -464.5, TNS -615.6 ns
     - -142.0, TNS -34.2 ns
   * - Global routing overflow
     - 0
     - 0
   * - Detailed routing violations (iterations)
     - 4,285 (7)
     - 169 (14)
   * - Setup at SS, routed and extracted, before the ECO (ps)
     - -629 at sign-off, 9,268 endpoints
     - -207.3, TNS -149.2 ns, 2,655 endpoints
   * - Hold at FF, routed and extracted, before the ECO (ps)
     - -126 at sign-off, 1,877 endpoints
     - -81.7, 2,194 endpoints
   * - ECO repair before rerouting, extracted wires (ps)
     - not run (the trial's routing ran out of memory)
     - setup -161.6 (TNS -31.1 ns, 1,851 cells resized), hold +10.0 at FF with 8,449 buffers; rerouting failed
   * - Route stage time
     - 6,666 s
     - 8,427 s

Detailed routing converged much further: 81,865 violations after the first iteration, then
30,889, 29,640, 7,166, 3,110, 2,347, 2,106, 1,634, 1,484, 860, 596, 329, 254 and 169. What is
left sits where run 10's violations were, at the north mouths of the channels inside the state
pairs (x 300 to 400 um, y 80 to 100 um), mostly shorts and end-of-line spacing on M2 to M4::

    28 Short M3          28 Lef58EolKeepOut M4     21 Short M2
    21 Lef58EolKeepOut M2  18 Metal Spacing M3      7 Lef58EolKeepOut M3

Worst path groups on the routed and extracted database before the ECO, endpoints with negative
slack and worst slack in ps::

    u_req_fifo -> g_walker[*].u_walker                         831  -207.3
    u_state_pipe -> u_state_pipe                                61  -202.9
    u_state_pipe -> g_walker[*].u_walker                        73  -182.4
    g_walker[*].u_walker -> u_state_pipe                        15  -173.8
    u_state_pipe -> write buffer entries                        10  -171.0
    u_state_pipe -> state macros                               124  -168.8
    u_req_fifo -> u_req_fifo                                   627  -145.7
    g_walker[*].u_walker -> record banks                        91  -108.2

The worst path, from the request FIFO's full flag into walker 3, loses 137 ps to clock skew (the
FIFO's register is clocked at 680 ps, the walker's at 543 ps) and about 270 ps to the wire from
the FIFO under the north pins to the walker. The core_clk tree spans 444 to 687 ps at SS after
the clock tree stage, with the west end's registers latest. So the misses are in the tree's
balance and in distance, and we take them as physical work and not as a reason to change the
RTL.

Not run: the final stage, GDS, the sign-off run and the project's own checks on this database,
all of which wait for the ECO stage.
The sign-off figures in `runs/signoff.csv` are still run 10's.
