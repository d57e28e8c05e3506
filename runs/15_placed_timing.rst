=================================================
Runs 15 to 17: registered send lane, placed setup
=================================================

Run 13 missed setup at placement by 152 ps. Its worst paths started at the send path's append
pointer, went through the four-entry descriptor queue's multiplexer to ``s_conn``, then about
220 ps of buffered wire to the state assembly, the write buffers' row compares and the state
macros' addresses::

    u_send_path.append_ptr[0]_reg/QN              82    82
    fanout34016/Y (BUFx2, 32 loads)              101   222
    u_send_path.c59/Y (queue multiplexer)         51   356
    wire33656/Y                                   51   581
    u_state_pipe.g_buffer[3].u_buffer.c2076/Y     35   683
    u_state_pipe.c1500/Y                          88   994
    u_state_pipe.g_macro[0].u_sram.u_macro/addr_in[1]   1180   slack -152

A second group (-116 ps) ran from the new-record write's queue pointer through the bank arbiters
and back as the link port's grant, which then enabled every slot of the link store (about 200
flops, 270 ps of fan-out).

Commit 337063f changes the send path only, and is cycle-exact: the bench gives the same figures
(995 sends per 1,000 cycles, lone cases 14, 11, 11 and 21 cycles).

- The new-record write and the send lane come from registers loaded with what their queue slots
  will hold in the next cycle, a descriptor accepted in that cycle taking the slot when the
  queue empties behind it. ``s_valid`` and ``wr_valid`` are registered the same way from the
  next counts.
- The link store writes a slot's contents and orderings on every arriving link, also one that
  goes straight to the offer register, so only the ten ``held`` flops still depend on the grant.
  A slot that is not held is never read, and every pair with a slot is written again when the
  slot fills.

Run 15 places 337063f on the flow of eb21d96. Run 16 is a trial on the same netlist with soft
placement blockages 12 um tall over the north mouths of the channels inside the state pairs,
where run 10's router left its violations. Run 17 is the committed flow of 5944f27, which adds a
bounded setup repair (5 passes over the worst 5% of endpoints) after placement's design repair.

.. image:: figures/place_17.png

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13 (ba3c126)
     - Run 15 (337063f)
     - Run 16 (mouth blockages)
     - Run 17 (5944f27)
   * - Synthesized cells
     - 103,939
     - 104,149
     - 104,149
     - 104,149
   * - WNS core_clk at SS (ps)
     - -152.2
     - -105.7
     - -228.8
     - -3.2
   * - TNS (ns)
     - -22.2
     - -13.3
     - -85.1
     - -0.018
   * - Failing endpoints
     - 466
     - 466
     - not kept
     - 11
   * - Overflow at placement
     - 3,417
     - 2,938
     - 4,539
     - 2,989

Worst path groups, endpoints with negative slack and worst slack in ps::

    group                                            run 15         run 16         run 17
    send path -> state macros, write buffers         none           none           none
    send path -> send path                           none           60  -229       none
    walker -> walker                                 81  -106       69   -53        7  -2.2
    deadline rearm -> deadline queue entries        263   -97      739  -166        4  -3.2
    state pipeline -> send path                     none           54  -120       none

The send path's groups are gone in run 15. What is left there are groups that moved by 40 to 100
ps between placements of netlists that did not touch them (the walker's visit compare into its
newest-time select, and the deadline rearm's connection fanned out to the four queues' merge
compares). The bounded repair in run 17 resized 37 cells, most of them by Vt, and took 12 s in a
trial on run 15's database, so the flow keeps it. SLVT is 25 of 125,000 instances after it.

The mouth blockages of run 16 pushed the pipeline's cells away from the channels' north ends,
so the send path and the state pipeline met across a longer stretch: WNS fell to -229 ps and the
overflow rose by half. They are not in the flow, and the channel mouths are left to the router.

Run 15 continues as the fourth full pass from its own placement (without the placement repair,
since that was added after its placement had run), described in its own record.
