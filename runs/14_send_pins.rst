==================================================
Run 14: send pins over the state assembly (trial)
==================================================

Run 14 places run 13's netlist (ba3c126, same synthesis) with one floorplan change that is not
committed to the flow: the ``snd_*`` pins move from the west half of the hub to the stretch from
30 um west of the first state macro to the state assembly's centre, and the ``lrq_*`` pins start
east of that centre. In run 13 the send path sat under its pins west of the hub centre, and its
paths into the state macros' addresses and the write buffers' row compares carried about 220 ps
of buffering.

.. image:: figures/place_14.png

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 14
   * - WNS core_clk at SS (ps)
     - -152.2
     - -91.7
   * - TNS (ns)
     - -22.2
     - -5.7
   * - Failing endpoints
     - 466
     - 275
   * - Overflow at placement
     - 3,417
     - 4,429

Worst path groups in run 14, endpoints and worst slack in ps::

    deadline rearm -> deadline queue entries    76  -91.7
    request FIFO -> request FIFO                44  -57.6
    ack dispatcher -> state pipeline            12  -41.6
    walker -> walker                            71  -24.3
    send path -> send path                      44  -23.0

The send path's groups fall from -152 ps to -23 ps. The deadline rearm group has moved between
-24 and -106 ps in placements that did not touch it, so its figure here is within that spread.
The price is 30% more overflow at placement, in the strip above the state macros where run 10's
router left its violations, so the change waits for a global and detailed route before it joins
the flow.

Not run: clock tree, routing and sign-off.
