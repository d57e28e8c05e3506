====================================
Boninite-SCB interface specification
====================================

Boninite-SCB takes send descriptors from the packet builder and acknowledgments from the receive parser, and gives loss and probe requests to the scheduler. These three interfaces are valid/ready streams on the core clock. An AHB-Lite slave on the fabric clock holds the configuration, the counters and a debug read of the internal memories. This document gives everything that can be seen at those ports and registers. The rules behind the function are in the specification, and are cited here by section.

Ports
=====

All signals are sampled on the rising edge of their clock. Every output is driven from a flop, except that ``snd_ready``, ``ack_ready`` and ``lrq_valid`` are also gated by their domain's reset, ``ahb_readyout`` is forced high while ``fab_rst_n`` is low, and ``ahb_resp`` is held low while the slave is in reset.

================  ===  ====  ======  ==================================================================
Port              Dir  Bits  Clock   Meaning
================  ===  ====  ======  ==================================================================
``core_clk``      in   1             Core clock, 900 MHz.
``core_rst_n``    in   1     async   Core reset, active low.
``fab_clk``       in   1             Fabric clock, 500 MHz, asynchronous to the core clock.
``fab_rst_n``     in   1     async   Fabric reset, active low.
``snd_valid``     in   1     core    A send descriptor is offered.
``snd_ready``     out  1     core    The block takes the descriptor.
``snd_data``      in   48    core    Send descriptor.
``ack_valid``     in   1     core    An acknowledgment is offered.
``ack_ready``     out  1     core    The block takes the acknowledgment.
``ack_data``      in   64    core    Acknowledgment.
``lrq_valid``     out  1     core    A loss or probe request is offered.
``lrq_ready``     in   1     core    The scheduler takes the request.
``lrq_data``      out  40    core    Loss or probe request.
``ahb_sel``       in   1     fabric  HSEL.
``ahb_addr``      in   12    fabric  HADDR[11:0].
``ahb_trans``     in   2     fabric  HTRANS. NONSEQ (2) and SEQ (3) start a transfer.
``ahb_write``     in   1     fabric  HWRITE.
``ahb_size``      in   3     fabric  HSIZE, ignored.
``ahb_wdata``     in   32    fabric  HWDATA, in the data phase.
``ahb_ready``     in   1     fabric  HREADY, the bus's ready.
``ahb_readyout``  out  1     fabric  HREADYOUT.
``ahb_resp``      out  1     fabric  HRESP, 1 for ERROR.
``ahb_rdata``     out  32    fabric  HRDATA.
``scan_en``       in   1     shift   Scan shift enable, 0 in functional mode.
``test_mode``     in   1     shift   Test mode, 0 in functional mode. Bypasses the reset synchronizers.
``scan_in``       in   8     shift   Scan chain inputs.
``scan_out``      out  8     shift   Scan chain outputs.
================  ===  ====  ======  ==================================================================

Streams
=======

A transfer on ``snd``, ``ack`` or ``lrq`` completes at a rising edge of ``core_clk`` at which valid and ready are both high. The sender keeps valid high and its data unchanged until the transfer completes. The block does so on ``lrq``, and expects it on ``snd`` and ``ack``.

- ``snd_ready`` is low while the core is not active, while no free record is ready, and while the send path or the connection-state pipeline cannot take another descriptor. The last case includes the send-rate limitation given in the specification, section Write buffer depth, and the cycles in which a walker-lane operation that has waited 15 cycles takes its state macro from the sends (specification, section Bypass and hazards).
- ``ack_ready`` is low while the core is not active, and while an acknowledgment is held in the input register because every walker is busy or because its merge was refused (the specification, section Merge rule).
- ``lrq_valid`` is low while the core is not active. ``lrq_ready`` may stay low for any time, and the block keeps retiring records meanwhile.

The core is active once it has left reset, finished its clearing sweep and taken a configuration. STATUS.core_active shows the same condition to software, seen through a synchronizer.

Formats
=======

Send descriptor (``snd_data``):

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - Bits
     - Field
     - Meaning
   * - 47:38
     - connection
     - Connection index, 0 to 1,023.
   * - 37:14
     - PSN
     - Packet sequence number.
   * - 13:5
     - reserved
     - Must be zero. Ignored and not stored.
   * - 4:1
     - tag
     - Echoed in the loss or probe request for this packet.
   * - 0
     - retransmission
     - The packet is a resend. Its record never gives an RTT sample.

Acknowledgment (``ack_data``):

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - Bits
     - Field
     - Meaning
   * - 63:54
     - connection
     - Connection index.
   * - 53:30
     - cumulative PSN
     - Every PSN before it is acknowledged.
   * - 29:6
     - selective start
     - First PSN of the selective range.
   * - 5:0
     - selective length
     - Number of PSNs in the range, from start to start + length - 1 modulo 2^24. Zero means no range.

Request (``lrq_data``):

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - Bits
     - Field
     - Meaning
   * - 39:38
     - kind
     - 01 for a loss request, 10 for a probe request.
   * - 37:28
     - connection
     - Connection index.
   * - 27:4
     - PSN
     - PSN of the packet to send again.
   * - 3:0
     - tag
     - Tag of that packet's descriptor.

Time and order
==============

Time is a 21-bit tick count that advances once every four core cycles (4.44 ns). The count is 0 at the third rising edge of ``core_clk`` after ``core_rst_n`` rises, so a descriptor taken at that edge would have send time 0 (the ports open only after the clearing sweep), and it advances at every fourth edge from there. It wraps after 9.3 ms. Send times, the reorder window and the probe timeouts are in ticks.

Two times are compared modulo 2^21 (a is before b when (a - b) mod 2^21 is at least 2^20), and two PSNs modulo 2^24 (a is before b when (a - b) mod 2^24 is at least 2^23). For these compares to hold, the environment must keep every packet acknowledged, declared lost or probed within 2^20 ticks (4.66 ms) less REORDER_WINDOW of its send, and the outstanding PSNs of one connection within half the PSN space. The descriptors of one connection without the retransmission flag must carry PSNs that increase, modulo 2^24, in the order in which they are taken, since the first pass's stop rule depends on it.

Function at the ports
=====================

Sends
-----

Every descriptor taken becomes one outstanding record at the end of its connection's list, so the records of a connection stay in the order in which their descriptors were taken. The send time is the tick count in the cycle that the descriptor is taken. A record stays outstanding until it is retired by an acknowledgment or named by a loss or probe request. FREE_COUNT is 4,096 less the outstanding records.

Acknowledgments
---------------

An acknowledgment retires the records of its connection that its cumulative PSN covers, and marks those in its selective range as selectively acknowledged. A marked record stays outstanding until a cumulative PSN covers it. A covered record that is the last of its list, behind a record that is not covered, also stays marked until a later walk retires it. The acknowledgment updates the connection's newest acknowledged send time and PSN, and its smoothed RTT and variance when it newly acknowledges a record that may give a sample. The walk that does this, and the sample's arithmetic, are given in the specification, sections Walk and RTT update.

Loss requests
-------------

A record is declared lost when an acknowledgment's walk finds it older than the loss threshold and neither acknowledged, marked nor already lost. The threshold and the records that a walk examines are given in the specification, sections First pass and Second pass and loss. A loss request names the record's connection, PSN and tag.

- Queuing a loss request frees its record, except when the record is the last of its list. That record stays outstanding, marked lost, until an acknowledgment retires it or a later walk finds it with a newer record behind it and frees it.
- When the request FIFO is full, a walk declares nothing and leaves the connection to be checked again. The loss is then declared by the connection's next walk, or its probe fires first.
- The scheduler sends the packet again as a new descriptor with the retransmission flag set.

Probe requests
--------------

Every send and every acknowledgment that leaves records outstanding rearms the connection's probe deadline. When the deadline expires, the block raises a probe request naming the connection and the PSN and tag of the oldest outstanding record, and frees that record. The scheduler sends that packet again as a new descriptor with the retransmission flag set. A connection whose list is empty when its deadline expires gets no probe.

The interval, and the window in which a probe fires, are given in the specification, sections Rearm and Probe timing.

Order of requests
-----------------

Requests for one connection leave in the order in which they were queued, and the loss requests of one walk leave in list order, which is send order. Requests for different connections have no defined order between them.

Registers
=========

The AHB-Lite slave decodes a 4 KB window of 32-bit words. Every access is a word access. ``ahb_size`` and ``ahb_addr[1:0]`` are ignored.

.. list-table::
   :header-rows: 1
   :widths: 12 20 12 14 42

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - STATUS
     - RO
     - 0x2
     - [0] core_active, [1] cfg_busy
   * - 0x004
     - REORDER_WINDOW
     - RW
     - 0x000040
     - [20:0] reorder window in ticks
   * - 0x008
     - PROBE_MULT
     - RW
     - 0x2
     - [3:0] probe multiplier
   * - 0x00C
     - INIT_TIMEOUT
     - RW
     - 0x004000
     - [20:0] probe interval in ticks before a connection has an RTT sample
   * - 0x010
     - FREE_COUNT
     - RO, core
     - 4096
     - [12:0] free records
   * - 0x020
     - CNT_SENDS
     - RO, core
     - 0
     - Descriptors taken
   * - 0x024
     - CNT_ACKS
     - RO, core
     - 0
     - Acknowledgments taken
   * - 0x028
     - CNT_RETIRED
     - RO, core
     - 0
     - Records freed because an acknowledgment covered them
   * - 0x02C
     - CNT_LOSSES
     - RO, core
     - 0
     - Loss requests queued
   * - 0x030
     - CNT_PROBES
     - RO, core
     - 0
     - Probe requests queued
   * - 0x034
     - CNT_STALLS
     - RO, core
     - 0
     - Cycles with ``snd_valid`` high and ``snd_ready`` low, from the third rising edge of ``core_clk`` after ``core_rst_n`` rises (the clearing sweep counts, the two release cycles do not)
   * - 0x040
     - DBG_ADDR
     - RW, core on write
     - 0
     - [13:12] kind, [11:0] index. A write starts a debug read.
   * - 0x044 to 0x050
     - DBG_DATA0 to DBG_DATA3
     - RO
     - 0
     - Data of the last debug read, DBG_DATA0 holding bits 31:0

Unused bits read 0. Other addresses in the window read 0 and ignore writes, and writes to read-only registers are ignored. Both complete with OKAY.

- STATUS.core_active is 1 when the core is out of reset, has finished its clearing sweep and has taken the configuration since the fabric side last saw it come up. STATUS.cfg_busy is 1 from the end of a configuration write, and from a fabric reset or a core restart, until the configuration handshake is idle again, a few fabric cycles after the core has taken the configuration. After a fabric reset or a core restart, core_active rises first, and STATUS can read 0x3 in between.
- REORDER_WINDOW, PROBE_MULT and INIT_TIMEOUT live in the fabric domain and are read back at once. The core uses the values of the last configuration it has taken. Once STATUS.cfg_busy reads 0 after a write, the core uses the written values.
- The counters are 32 bits wide and wrap. A core reset clears them and a fabric reset does not. A read returns the counter's value in some cycle while the read is in flight.

Access timing and responses:

- A transfer starts when ``ahb_sel``, ``ahb_trans[1]`` and ``ahb_ready`` are high at a rising edge of ``fab_clk``. The bus keeps ``ahb_ready`` low while this slave holds a data phase with ``ahb_readyout`` low.
- Reads of STATUS, the configuration registers, DBG_ADDR and DBG_DATA complete with no wait state, except in the first two cycles after a fabric reset (section Resets). A configuration write may take a wait state, and is held while a configuration handshake is in flight.
- Registers marked core cross to the core domain. The slave inserts wait states until the core has answered.
- A read of a core register, or a write of DBG_ADDR, while STATUS.core_active is 0 gets a two-cycle ERROR response (``ahb_resp`` high with ``ahb_readyout`` low, then both high). The same happens to such a transfer that is waiting when the core stops being active. A DBG_ADDR write answered with ERROR is not stored.

Debug reads
-----------

A write of DBG_ADDR reads one word of an internal memory into DBG_DATA0 to DBG_DATA3, and the write completes when the data is there.

.. list-table::
   :header-rows: 1
   :widths: 10 24 30 36

   * - Kind
     - Memory
     - Index
     - Data
   * - 0
     - Record
     - Record index, 0 to 4,095
     - 64 bits in DBG_DATA0 and DBG_DATA1, DBG_DATA2 and DBG_DATA3 read 0
   * - 1
     - Connection state
     - Connection, bits 9:0 (bits 11:10 must be zero)
     - 128 bits
   * - 2
     - Deadline word
     - Word W = {C[9:4], C[1:0]} of connection C, in bits 7:0 (bits 11:8 must be zero)
     - 64 bits in DBG_DATA0 and DBG_DATA1, DBG_DATA2 and DBG_DATA3 read 0
   * - 3
     - Reserved
     -
     - The write is stored and no read is made. DBG_DATA keeps its value.

Record (64 bits):

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Bits
     - Field
     - Meaning
   * - 63:52
     - next
     - Next record of the list or free chain. The record's own index marks the tail.
   * - 51:28
     - psn
     - PSN of the descriptor.
   * - 27:7
     - stime
     - Send time in ticks.
   * - 6:3
     - tag
     - Tag of the descriptor.
   * - 2
     - rtt_inel
     - The record gives no RTT sample (retransmission).
   * - 1
     - sacked
     - Selectively acknowledged.
   * - 0
     - lost
     - Declared lost while it was the tail.

A freed record reads with its free-chain next pointer and every other field zero. A record that has never been written since power-up reads an undefined value.

Connection state (128 bits):

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Bits
     - Field
     - Meaning
   * - 127:116
     - head
     - First record of the list.
   * - 115:104
     - tail
     - Last record of the list.
   * - 103
     - list_valid
     - The list has records. Head and tail mean nothing while it is 0.
   * - 102:82
     - nat
     - Newest acknowledged send time.
   * - 81:58
     - nap
     - PSN of the newest acknowledged record.
   * - 57:34
     - srtt
     - Smoothed RTT in ticks, three fraction bits.
   * - 33:11
     - rttvar
     - RTT variance in ticks, two fraction bits.
   * - 10
     - rtt_valid
     - The connection has had an RTT sample.
   * - 9
     - loss_recheck
     - A walk skipped its loss declarations because the request FIFO was full.
   * - 8
     - retx_on_list
     - A retransmission has been appended since the list was last empty.
   * - 7:0
     - spare
     - Zero.

Deadline word (64 bits): word W holds the four connections C with {C[9:4], C[1:0]} = W, and the lane of C is bits 16L+15 to 16L, where L is C[3:2]. Bit 15 of a lane is the armed bit and bits 14:0 the deadline in units of 64 ticks. After the clearing sweep every field of the state and deadline memories reads zero.

Resets
======

Each reset may be asserted at any time. It must stay low for at least the minimum length given in the specification, section Minimum length, and each domain's reset may be used alone. What a reset of one domain alone does inside the block is given in the specification, section A reset of one domain alone.

No port takes a transfer while the logic behind it is in reset.

- When ``core_rst_n`` falls, ``snd_ready``, ``ack_ready`` and ``lrq_valid`` fall with it, without waiting for a clock edge. A testbench that asserts the reset between two edges of ``core_clk`` sees no transfer complete at the second edge. They stay low until the core is active again, as the specification describes in section Clearing sweep. A descriptor or acknowledgment offered in the first cycle after the reset waits until then.
- After a core reset, FREE_COUNT reads 4,096, the counters read 0, every list is empty and every deadline is disarmed. Requests that were in the FIFO are dropped. Records outstanding before the reset are forgotten.
- During a fabric reset the slave drives ``ahb_readyout`` high and ``ahb_resp`` low, as AHB-Lite requires of a slave in reset. The bus must keep ``ahb_trans`` IDLE while ``fab_rst_n`` is low, as AHB-Lite requires of a master in reset. ``ahb_readyout`` is high at every edge while ``fab_rst_n`` is low, whatever state the flops started in, because ``fab_rst_n`` forces it high without passing through a flop. A transfer in flight at the assertion, or started while ``fab_rst_n`` is low, completes OKAY and has no effect. One whose address phase is at the last edge before the release is held with ``ahb_readyout`` low at the first two edges after it. Read data is undefined.
- After a fabric reset the registers hold their reset values, and an access whose address phase is at the first rising edge of ``fab_clk`` at which ``fab_rst_n`` is high completes normally. An access whose address phase comes at the first or second such edge waits until the slave has left reset, with two or one wait states more than usual. Core registers answer ERROR until STATUS.core_active reads 1, which follows once the core has taken the reset-value configuration.

Requests that meet
==================

Where two requests can meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Meeting
     - Outcome
   * - A send and a walker on one record
     - A send never waits for a walker. When a walk reaches the tail while a descriptor for the same connection is appended, the order in which the walker's commit and the append reach the connection-state pipeline decides. If the commit is first, the list empties and the send starts a new list. If the append is first, the walker waits for the link to be written and goes on to the new record, which it judges by the same acknowledgment. Both outcomes are correct, and the testbench must accept either.
   * - A send and an acknowledgment for one connection, the send first or in the same cycle
     - The acknowledgment's START waits until the APPEND of every descriptor for that connection taken up to and in the acknowledgment's cycle has reached the connection-state pipeline, so the walk sees those records and judges them by the acknowledgment. When both reach the pipeline in one cycle, the walker's operation is held one cycle and sees the send's result. No update is lost.
   * - SET_NEXT against SET_FLAGS on one record
     - The bank performs them one after the other, each as a read and a write, so the record ends with both the new next pointer and the new flags whichever goes first. The order is free.
   * - A rearm against the sweep on one deadline word
     - A rearm always wins. A sweep judgement is cancelled for a lane that is written after the sweep read it, or whose write is still queued. A probe raised from a judgement made before the rearm reached the queue still goes out, and finds the list as it is when its walk runs. Two rearms of one deadline macro in one cycle are both kept.
   * - Two acknowledgments for one connection
     - They are walked one after the other, in arrival order. If the second arrives while the first is walked, it waits in the walker's follow-on entry, and a third is merged into it when the merge is exact, or else held at the input (the specification, section Merge rule). A merged pair is walked once, with the later cumulative PSN and the union of the ranges. This can declare fewer records lost than two separate walks, because a record covered by the later acknowledgment is never judged against the earlier one, and it gives one RTT sample instead of two. The testbench must accept both outcomes, or space acknowledgments of one connection far enough apart that no merge can occur.
   * - A probe and an acknowledgment for one connection
     - If a walker owns the connection when the probe job is dispatched, the probe is dropped and the walk's commit rearms the deadline. Otherwise the probe's walk and the acknowledgment's walk run one after the other.
   * - A debug read against traffic
     - A debug read has the lowest priority at every resource and never holds traffic back. It returns the addressed word as it stands in one cycle between the DBG_ADDR write and its completion. A record read waits for a read-modify-write in flight on that row. A connection-state read includes every operation that entered the pipeline before it, and can include operations that entered after it. A deadline word read shows the macro's contents and can miss a rearm still in the deadline write queue. Under traffic a debug read waits, with the AHB transfer in wait states, and the wait has no bound. A state read waits for a cycle in which neither lane reads its macro and no drain is due, so under sends that alternate between two connections of one state macro, or cycle over more than seven of them, a state read of another connection of that macro completes only once the stream pauses. The AHB bus is held for that time, so software should make debug reads only where such streams cannot run.
   * - A counter read against increments
     - The value returned is the counter's value in one cycle while the read is in flight.
   * - An AHB write against a configuration handshake
     - A write to REORDER_WINDOW, PROBE_MULT or INIT_TIMEOUT while a configuration handshake is in flight is held with wait states until that handshake completes. The write then completes with OKAY, and a new handshake carries all three registers to the core together. The core never mixes values from two handshakes.
   * - A configuration change against walks in flight
     - The core switches to new values in the cycle that it takes them. A walk or rearm in flight at that moment may use the old or the new values. The order is free.
   * - Requests from two walkers
     - The request arbiter takes one a cycle in rotation. Requests of different connections have no defined order.
