=====================================================================
Run 24: the ECO's changed nets routed to the end, and a tree rerouted
=====================================================================

Run 24 takes run 23's repaired database (``7_eco.odb``, frozen RTL 337063f, flow adc8f2c up to the
repairs) through the ECO's routing stage again with the flow of cb8bae9, then the final stage. No
earlier stage ran again, since the stages are now keyed on the content of their inputs and run 23's
build folder was kept.

Scan nets routed again
======================

Run 23 stopped 60% into the third iteration of detailed routing with DRT-1231 at
``g_walker[2].u_walker.now[9]_reg/SI``, on a kept wire. Before changing the stage we ran pin access
alone on the repaired database (``pin_access`` at 8 threads, 558 s): every signal pin of every
standard cell got a preferred access point, and that flop and its row neighbours were neither moved
nor resized by the ECO. So the pin had an access point, and the error came from the kept wire at a
scan pin, as at the SE pins before. The stage now removes the wires of every net on an SE or SI pin
(14,404 nets, the 619 scan-enable nets among them) besides the 14,549 nets that the repairs left
without wires, and routes them all from the start. It runs at 12 threads.

.. list-table::
   :header-rows: 1

   * - Step
     - Run 24
   * - Global route of the unwired nets
     - 28,953 nets, 298,638 um, no overflow (4 min 30 s)
   * - Detailed routing, violations after each iteration
     - 62,949, 6,350, 4,142, 394, 82, 38, 33, 33, 9, 4, 4, 2
   * - Time and memory
     - 3,408 s for the stage, peak 29.7 GB at 12 threads (routing every net: 11,652 s and 30.0 GB
       at 8 threads, run 23)
   * - DRT-1231
     - none

The stage now finishes on a routed database, about a fifth of the time that routing every net
takes.

Hold lost on rerouted clock nets
================================

The timing after this stage, on its own extraction, was far from the repaired database's:

.. code-block:: text

   7_eco (after repair)  ss setup core_clk WNS -152.6 ps  TNS   -1971.4 ps  failing endpoints 164
                         ff hold  core_clk WNS    0.0 ps  TNS       0.0 ps  failing endpoints 0
   7_eco_route           ss setup core_clk WNS -243.1 ps  TNS  -69022.7 ps  failing endpoints 1480
                         ff hold  core_clk WNS -149.0 ps  TNS -188262.6 ps  failing endpoints 3692

The worst hold path at FF, ``g_buffer[2].drain_mask[3]_reg`` into ``g_entry[5].tail_q[11]_reg``,
has a capture clock with three slow stages on the tree that feeds the clock gates:

.. code-block:: text

   100.2  264.9 ^ delaybuf_30_core_clk/Y (BUFx24_ASAP7_75t_SL)
    80.1  403.7 ^ clkbuf_3_7_0_core_clk/Y (BUFx12_ASAP7_75t_SL)
   110.9  514.6 ^ clkbuf_leaf_37_core_clk/Y (BUFx12_ASAP7_75t_L)
   -149.0   slack (VIOLATED)

The clock stage had written these buffers as LVT. The ECO's setup repair swapped them to SLVT, so
``global_route -end_incremental`` took the wires off their nets, and the new stage routed those
nets again. Read from the databases with OpenROAD's Python interface:

.. list-table::
   :header-rows: 1

   * - Net
     - Routed length, routing stage (um)
     - Routed length, run 24 (um)
   * - clknet_1_1_1_core_clk
     - 62
     - 182
   * - delaynet_9_core_clk
     - 69
     - 151
   * - clknet_3_7_0_core_clk
     - 171
     - 210

The repairs on the routed database now leave the clock tree alone (``keep_clock_tree`` in
``flow/legalize.tcl``, commits 6c4f73d and 237ec18): every clock net and every cell that clock nets
alone drive is marked dont-touch before the shift-mode and func repairs. Clock gates stay free,
because a dont-touch gate's enable could not be buffered (RSZ-3006 on the first try), and the
dont-use list already keeps every clock gate master out of the repairs. Run 25 repeats the ECO with
this change.

Final database
==============

The final stage of run 24 (524 s) gave the same timing as the stage before, 713 pins over the
320 ps slew limit at SS (the worst 636 ps at crossbar gate inputs), SLVT 2.55% (3,564 of 139,507
standard-cell instances) and 22,876 banned instances. The project's clock check, new in this run,
fails it as it should:

.. code-block:: text

   clock     registers   min ps   max ps  skew ps  mean ps
   core_clk      14690    516.5    817.9    301.4    640.1
   fab_clk         311    566.0    632.5     66.5    592.1

No sign-off run was made of run 24, since its hold loss had a known cause and run 25 followed.
