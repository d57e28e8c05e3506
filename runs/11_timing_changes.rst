===========================================================================
Runs 11 to 13: write buffer, walker queue, RTT and dispatcher at placement
===========================================================================

Runs 11 to 13 place the RTL after four timing changes, on run 10's floorplan, each from an empty
build folder. Run 11 is commit 8d64549: the write-buffer entries update in place, and the walker's
write queue and the walker-lane arbiter are off the bank grant's path. Run 12 is commit dccad2a,
which adds the walker's RTT update in two carry chains from a per-walker copy of the tick count,
with the tie-cell repair of 0f2b2b9 in its placement script. Run 13 is commit ba3c126, in which
the ack dispatcher keeps its own copy of the walkers' busy flags and each follow-on entry selects
its own next value.

.. image:: figures/place_13.png

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10 (0dda0f2)
     - Run 11 (8d64549)
     - Run 12 (dccad2a, 0f2b2b9)
     - Run 13 (ba3c126)
   * - Synthesized cells
     - 100,955
     - 100,909
     - 103,263
     - 103,939
   * - WNS core_clk at SS (ps)
     - -251.0
     - -256.5
     - -282.7
     - -152.2
   * - TNS (ns)
     - -150.1
     - -122.6
     - -85.8
     - -22.2
   * - Failing endpoints
     - 3,577
     - 1,517
     - 743
     - 466
   * - Overflow at placement
     - 2,792
     - 4,033
     - 5,084
     - 3,417

Worst path groups, endpoints with negative slack and worst slack in ps::

    group                                              run 11          run 12          run 13
    walker -> ack dispatcher follow-on entries        512  -256.5     496  -282.7      none
    tick counter -> walker (RTT)                      200  -183.9      none            none
    send path -> state macros and write buffers       127   -84.9      none          136  -152.2
    send path -> send path                            116  -181.8     159  -112.1     177  -116.1
    deadline rearm -> deadline queue entries          453   -89.8      none           98   -23.8
    ack dispatcher -> ack dispatcher                    5    -5.9       7    -2.8      29   -17.3
    walker -> ack dispatcher                            4   -45.2       5   -82.2      none
    walker -> walker                                   62   -58.9      35   -44.3       1    -0.4

The write-buffer and walker changes were also placed alone on run 08's floorplan, where the state
pipeline's write-buffer group (-125 ps on 1,495 endpoints in run 08) and every walker path through
the bank grant stopped failing (WNS -112.6 and -119.4 ps). In runs 11 and 12 the failing
endpoints halve at each step, but the worst slack is set by a group that neither change touched,
and that run 13's change removes. A walker's busy and done flags select, in the same cycle, which
follow-on entry of the ack dispatcher loads, and that select passes two buffer trees of 29 to 32
loads (about 400 ps of buffering) before it reaches every entry bit. Run 10's floorplan put the
dispatcher beside its pins west of the state macros, which lengthened that path. Between runs 11
and 12 the untouched groups moved by up to 90 ps, which is the spread between placements.

Run 13 leaves only the send path's groups beyond a few tens of ps. Its worst path runs from the
append pointer through the descriptor select to the four write buffers' row compares and on to a
state macro's address, with about 220 ps of buffering on the way from the send path, which sits
under its pins west of the hub centre, to the state assembly 30 um east of it. The send pins, or a
register on the send lane's connection number, are the next thing to try.

The tie-cell repair gave 41 low and 6 high ties their own loads. Before it, one low tie at the
west edge drove eight write-data bits of the state macros and a stage-2 register, 400 um away.

Not run: clock tree, routing and sign-off on these netlists.
