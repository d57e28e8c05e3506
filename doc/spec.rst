===========================
Boninite-SCB specification
===========================

Boninite-SCB is the loss-detection scoreboard of one 400 Gb/s port in the transmit path of an RDMA NIC. It holds a record of every packet that has been sent and not yet acknowledged, up to 4,096 records spread over 1,024 connections. The records of one connection form a linked list in send-time order. Each acknowledgment is walked along its connection's list, which retires the acknowledged records, marks the selectively acknowledged ones and declares lost those that newer deliveries have overtaken by more than the reorder window. A probe timer per connection asks for a tail-loss probe when a connection has packets outstanding and hears nothing. The NIC has two of these blocks, one per port.

The block is built in ASAP7 for 900 MHz, with about 48,000 standard cells and 24 SRAM macros, and is closed flat. The top module is ``boninite_scb``. Its one parameter, ``NUM_WALKERS``, sets the number of list walkers (4 to 8). We build eight (see Size). Everything runs on the core clock except the AHB-Lite register slave, which runs on the fabric clock.

The ports, formats, registers and the outcome of colliding requests are given in the interface specification. This document gives the design behind them, the rules that the function follows, and the sizes and margins that we derived.

Data flow
=========

A send descriptor takes a free record, which is written in full to its bank and appended at the tail of its connection's list. An acknowledgment is handed to a walker, which reads the connection's state, follows the list from the head and ends with a commit of the new state. Loss and probe requests leave through a FIFO towards the scheduler.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Unit
     - Modules
     - Job
   * - Send path
     - ``scb_send_path``
     - Takes one descriptor a cycle, allocates a record, writes it and links it behind the old tail.
   * - Record banks and crossbar
     - ``scb_bank``, ``scb_crossbar``
     - Sixteen 256x64 banks with their arbiters, read-modify-write engines and free chains.
   * - Connection-state pipeline
     - ``scb_state_pipe``, ``scb_wlane_arb``, ``scb_write_buffer``
     - Read-modify-write of the per-connection state, with a bypass and a write buffer per macro.
   * - Acknowledgment dispatcher
     - ``scb_ack_dispatch``
     - Input register, walker ownership, follow-on entries and the merge of acknowledgments.
   * - Walkers
     - ``scb_walker``
     - Walk one list for one acknowledgment or probe at a time.
   * - Probe timer
     - ``scb_deadline``
     - Rearms deadlines, sweeps them and raises probe jobs.
   * - Request output
     - ``scb_req_arb``, ``scb_req_fifo``
     - Round-robin arbiter and a FIFO in front of ``lrq_*`` that holds 16 requests, the one on ``lrq_data`` included.
   * - Registers
     - ``scb_ahb_slave``, ``scb_core_regs``, ``scb_counters``
     - AHB-Lite slave in the fabric domain, its handshakes with the core, counters and debug reads.
   * - Time
     - ``scb_time``
     - 21-bit tick counter, one tick every four core cycles.
   * - Wrappers
     - ``scb_reset_sync``, ``scb_sync``, ``scb_clock_gate``, ``scb_sram_rec``, ``scb_sram_state``, ``scb_sram_deadline``
     - Every synchronizer, clock gate and SRAM stands behind one of these.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 22 8 18 32

   * - Use
     - Macro
     - Count
     - Size (um)
     - Mapping
   * - Packet records
     - ``fakeram_256x64``
     - 16
     - 16.72 x 42.0
     - bank = record bits 3:0, row = bits 11:4
   * - Connection state
     - ``fakeram_256x128``
     - 4
     - 16.72 x 84.0
     - macro = connection bits 1:0, row = bits 9:2
   * - Probe deadlines
     - ``fakeregfile_64x64``
     - 4
     - 8.36 x 28.0
     - macro = connection bits 1:0, row = bits 9:4, lane = bits 3:2

The record and connection-state layouts are given in the interface specification, section Debug reads, because a debug read returns them unchanged. A null next pointer is the record's own index, so a record that points to itself is the tail of its list, the last record of a free chain, or an old tail whose link from an append is still waiting in the send path. We chose this over a null code because a 12-bit pointer has no spare value.

The macros' Liberty views are typical only (218 ps clock to output, 50 ps setup and hold). Sign-off derates them by 10%, and every figure below that rests on them is an estimate. The kit's model of ``fakeregfile_64x64`` has the wrong ports, so we use our own simulation models of all three macros.

Send path
=========

A descriptor is accepted in cycle 0, when ``snd_valid`` and ``snd_ready`` are both high. In that cycle the allocator takes a record from the next bank, after the one used last, that has a free record ready, and the send time is taken from the tick counter. In cycle 1 the input register sends the whole-record write on crossbar port 0 and an APPEND on the pipeline's send lane. The new record's next pointer is its own index, its RTT-ineligible flag is the descriptor's retransmission flag, and its other flags are clear.

The pipeline answers in cycle 2 with the old tail and whether the list was empty, and the answer is registered at the start of cycle 3. If the list was not empty, a set-next of the old tail to the new record enters the link store. A link goes out on crossbar port 1 only after its record's write has been granted, so a walker never follows a pointer to a record that has not been written. Links of different records are independent, so any stored link may go, oldest first among those allowed. In order, one refused link held up the rest and the port carried only about 0.9 links a cycle.

The link store has ten slots. The link that goes to the port next is chosen a cycle ahead into a register, and the offer register loads it, so the choice never sits on a path through the queue contents. A link skips the bank of the link in flight, and it waits while its bank holds a queued new-record write or the write of a descriptor taken in that cycle. The pick alone never holds a link, because it moves only when a descriptor is taken, so every link is written within a few cycles of the last descriptor. A link that arrives with none stored waits by the same rule before it goes straight to the offer register. A granted link keeps its bank busy in the next cycle, so the allocator's pick also avoids the bank of a link that arrives with none stored. In the workload the remaining refused new-record writes are behind walkers' SET_FLAGS, and none are behind the send path's own links. The wait rule fills the store for longer, which is why it has ten slots and not eight.

The allocator's bank preference (banks with no pending link) and the link choice's bank preference (banks with no pending write) are registered a cycle ahead. A stale preference only reorders a choice, since the legality terms (a free record ready, the current pick, the bank of the link in flight) are always current. Bank vectors are built as one-hot decodes ORed together, and the rotation over banks is one prefix OR.

``snd_ready`` comes from a flop. It is low while no free record is ready, while the write queue (four entries) or the link store could not take another entry, while the send lane is not ready, and while the core is not active.

Free list
---------

Each bank keeps its own free chain, linked through the records' next pointers, with the chain head in a register and two prefetched free rows in slots. Rows never used since the last core reset are handed out first by a per-bank counter, so the record macros need no clearing. Once the counter is spent, the slots refill from the chain by a two-cycle read of the head row's next pointer. A release pushes its row onto the chain. The allocator pops slot 0 of one bank a cycle and rotates over the banks, so new-record writes spread evenly over all sixteen.

Bank crossbar
=============

Every bank has its own arbiter and a small read-modify-write engine, and serves one SRAM access a cycle. Its requesters are the send path's write (port 0) and link (port 1), the walkers (ports 2 onwards), the bank's own free-chain read and the debug read (the last port).

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Operation
     - Cycles
     - Effect
   * - READ
     - 1
     - Returns the record in the next cycle.
   * - WRITE
     - 1
     - Writes the whole record (send path only).
   * - RELEASE
     - 1
     - Pushes the row onto the bank's free chain and clears the record.
   * - SET_NEXT
     - 2
     - Reads the record, then writes it back with a new next pointer.
   * - SET_FLAGS
     - 2
     - Reads the record, then writes it back with flags ORed in.

The bank grants nothing in the second cycle of a read-modify-write, so a read of a row that has a read-modify-write in flight waits for it, and two writers of one record are ordered by its bank. The second cycle of a free-chain read only captures the next pointer, so the bank grants anything but a release in it. Priority goes to the send path's write, then its link, then the walkers in rotation, then the free-chain read, and last the debug read.

A grant is combinational in the request cycle. Read data from every bank is brought to the hub, and each port's return path is a one-hot AND-OR select by the registered bank select of its read. We write it that way, rather than as a tree of multiplexers, so that synthesis has no reason to use four-input AOI cells, which the kit update bans.

Connection-state pipeline
=========================

The state of connection C lives in macro C[1:0] at row C[9:2]. The pipeline has two lanes, each taking one operation a cycle. The send lane carries APPEND. The walker lane carries START, COMMIT and DEBUG from the dispatcher, the walkers and the debug read, in that priority, with the walkers in rotation. A debug read that cannot enter stage 2 in the cycle it is taken waits apart from the lane, which goes on taking walker operations, and goes to stage 1 again only in a cycle in which the lane offers nothing else.

- Stage 1 accepts an operation and reads its row, unless the bypass hits.
- Stage 2 computes the new state from the SRAM data or the bypass, answers the lane and inserts the result into the macro's write buffer.
- Stage 3 computes the deadline rearm or disarm for the probe timer.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Operation
     - Stage 2
   * - APPEND
     - If the list is empty, head and tail become the new record, list valid is set, the newest acknowledged send time becomes the send time, and retx_on_list takes the retransmission flag. Otherwise the old tail is answered, the tail becomes the new record and retx_on_list is ORed with the flag. The deadline is rearmed.
   * - START
     - Answers the state as read. Nothing is written.
   * - COMMIT
     - Takes head, newest acknowledged time and PSN, SRTT, RTT variance, RTT valid and loss recheck from the walker, and tail and list valid from the current state. With a tail check, if the tail is still the named record, the list is emptied, retx_on_list is cleared and the deadline disarmed. Otherwise the deadline is rearmed.
   * - DEBUG
     - Answers the state as read. Nothing is written.

Setting the newest acknowledged time on a send to an empty list keeps that field within the outstanding time of the connection's records, so the modular time compare stays valid after a long idle period.

Bypass and hazards
------------------

An operation in stage 1 skips the SRAM read when an operation in stage 2 writes the same connection, or when the macro's write buffer holds a newer copy of the row than the SRAM. Stage 2 then takes the state from the buffer, which holds every result inserted at the end of earlier cycles. An entry that drains while stage 1 looks up its row stays in the buffer, clean, for one more cycle, so that an operation that skipped its read on it still finds it in stage 2. Any other drained entry is freed at the end of the cycle. Because the lookup compares rows only, an operation on another macro can keep an entry too.

An operation that skipped its read writes its result back into the entry that it read, and that entry computes APPEND or COMMIT from its own contents. An operation that read the SRAM takes a free entry, which computes the result from the read data. No entry takes data through the buffer's read port, which carries only the responses and the drains. This keeps the buffer's read select and its fan-out to every entry out of the stage 2 write path.

When both lanes present one connection in stage 1 in the same cycle, the walker lane is held for one cycle and sees the send's result, except in the walker operation's turn (below), when the send waits and sees the walker's result. Without this hold both lanes would compute from the same old state, and the later write would drop the other update. The pipeline model shows that failure when the hold is switched off.

Each macro serves one access a cycle, in this order: the send lane's read, then the walker lane's read, then a drain of the write buffer. The buffer is full when it has no free entry, or one free entry while an APPEND or COMMIT in stage 2 that read the SRAM takes it. Every valid entry counts, including a clean one kept for a lookup.

A full buffer takes the port and the send lane waits, whether its operation hits or not. Putting the lookup into the send lane's ready would lengthen the block's worst placed path, so a hit does not let a send through. A walker operation that needs a read waits while the send lane reads that macro, and also while the buffer has two or fewer free entries, which leaves the port to the drain before the sends find the buffer full. A walker operation that hits waits only when the send lane bypasses from the same buffer in that cycle, because the buffer has one read port for the bypasses of both lanes. The walker lane's read is issued whenever the port is left to it, before its hit is known, to keep the lookup off the SRAM address. A walker operation that hits then leaves the read unused, and the drain waits a cycle.

These waits alone have no bound under a send stream that reads or bypasses on one macro in every cycle. A walker operation that has been refused for 15 cycles therefore has its turn until it enters. The send lane then waits for every operation on that macro, whether it hits or not, and a walker read waits only while the buffer is full. No other operation of the macro enters during the turn, so the buffer frees an entry within three cycles, and every START and COMMIT enters stage 2 at most 18 cycles after it reaches stage 1, not counting cycles in which the deadline queues hold both lanes.

A debug read reads the SRAM only in a cycle in which neither lane reads the macro and the buffer has nothing to drain. A debug read that hits waits while the macro drains, and while the send lane bypasses from the same buffer, unless the send is on the same connection. Then both read one entry, and the debug read returns the state before that send.

Writes to one row merge into one entry, and the buffer takes two inserts a cycle, one from each lane.

A COMMIT never finds an empty list, because only the walker that owns a connection can empty it. The RTL asserts this, and that a write buffer never overflows.

Write buffer depth
------------------

A send stream that keeps reading one macro starves its write buffer, and each send then costs a read and a drain. We sized the buffers with a queue model of the pipeline, ``scripts/queue_model.py``. It follows the rules given under Bypass and hazards for the bypass, the merge, the port order, the full rule, the waits of both lanes, the walker's turn and the drained entry kept for a lookup. It offers a send every cycle to a uniformly drawn connection, and a START and a COMMIT on the walker lane for every fourth send, nine cycles apart. It leaves out the walker lane's unused reads, the read port that a drain shares with a bypass, deadline back-pressure, bank conflicts and the free list. Run as ``python3 scripts/queue_model.py`` with its default settings, it takes about 15 seconds and prints:

.. code-block:: text

   Uniform workload: a send offered every cycle to a uniformly drawn connection,
   a START and a COMMIT for every fourth send.
   50000 cycles after 2000 of warm-up, worst of 3 seeds.

   depth  sends per 1,000 cycles
       2    882.0
       3    956.9
       4    972.8
       5    984.2
       6    990.4
       7    994.3
       8    996.6
       9    997.9
      10    998.7

   Sends cycling over K connections of one macro, depth 8, walker lane idle.

       K  sends per 1,000 cycles
       1   1000.0
       2   1000.0
       4   1000.0
       7   1000.0
       8    500.0
       9    500.0
      16    500.0
      64    500.0

The workload target is 990 sends per 1,000 cycles. At the chosen depth of 8 the model gives 996.6, and it clears the target from a depth of 6. We keep 8 entries for two reasons. Bank conflicts of the new-record writes and deadline back-pressure come on top of the model, and the testbench's workload run, over all 1,024 connections, measures 997 on the whole block at this depth. The depth also sets how many connections of one macro a send stream can cycle over at full rate, which is one fewer than the number of entries.

The remaining limitation is stated here for the scheduler. A stream of sends that cycles over more than 7 connections of one state macro (connections equal in bits 1:0) can be limited to one send every two cycles. Its rows fill the buffer, and because a send waits on a full buffer even when its row is held there, the drains evict rows that the following sends must read again. Up to 7 such connections, and any stream spread over the four macros, run at one send a cycle while the walker lane has no operation of that macro. Each walker-lane operation of that macro that takes its turn holds such a stream for at least a cycle (Bypass and hazards). With an acknowledgment every fourth cycle, retiring nothing, for another connection of that macro that has records, tests at the ports with 8 and 4 walkers gave 943, 941 to 942, 936 to 938, 926 to 933 and 875 sends per 1,000 cycles for 1, 2, 3, 4 and 7 connections, each refused cycle in a walker turn. With the acknowledgments for a connection of another macro, every such stream ran at 1,000. These tests are not among the testbench's runs.

Acknowledgment dispatch
=======================

An acknowledgment is accepted in cycle 0 and sits in the input register in cycle 1. If no walker owns its connection and a walker is free, the dispatcher assigns the lowest-numbered free walker and sends the START on the walker lane from the input register in the same cycle. The dispatcher has the walker lane's first priority. If the START is not taken, it is retried in the next cycle.

A START waits while the send path still holds a descriptor for its connection that was taken up to and in the acknowledgment's cycle and has not reached the pipeline as an APPEND. The send path shows the connection of each of its four descriptor slots and which of them still wait. Each START and each follow-on entry keeps the slots that it waits for, from a compare made when it is queued, and the two START slots are offered in either order, so a waiting START never holds the other. A follow-on entry is handed over only once it waits for nothing.

A walker owns a connection while it walks it and while it holds it in its follow-on entry. An acknowledgment for an owned connection goes to the owner's follow-on entry if that is empty, or else is merged into it. When a walker's job ends, it takes its follow-on job and sends that START itself.

``ack_ready`` comes from a flop. It is low while the input register holds an acknowledgment that cannot leave in the current cycle, so a new one is taken in the cycle that the held one is dispatched, and while the core is not active.

The walkers decode their busy and done flags from their state, so both arrive late in the cycle, and the dispatcher must not fan them out widely. It keeps its own copy of each walker's busy flag, set when it loads the walker and cleared after the walker's done cycle, and asserts that the copy equals the walker's flag. The done flags are used as they arrive, to find the free walkers and the follow-on entry that is handed over. Each follow-on entry selects its own next value (the waiting acknowledgment or the merge), and no select that depends on a done flag reaches every entry. None of this changes a cycle of the dispatch described above.

Merge rule
----------

Two acknowledgments for one connection are merged only when the result says exactly what both said.

- The merged cumulative PSN is the later of the two, by modular comparison.
- A selective range that lies wholly before the merged cumulative PSN is dropped, because the cumulative PSN covers it.
- If only one side has a range left, the merge takes it.
- If both ranges overlap or touch and their union is at most 63 PSNs long, the merge takes the union.
- Otherwise the merge is refused and the new acknowledgment waits in the input register until the owner's follow-on entry is free.

An earlier plan kept the newer range and dropped the older one, which could declare delivered packets lost. The rule above never loses a range, and the price is a hold. While a refused acknowledgment waits, ``ack_ready`` is low, so acknowledgments for other connections wait behind it. The hold lasts at most until the owning walker finishes its current walk. It arises only when a connection that is being walked already has an acknowledgment waiting and receives another whose range cannot be merged with it.

Probe jobs
----------

The probe timer offers a probe job for a connection. The dispatcher takes it in a cycle in which it dispatches no acknowledgment and a walker is free. If a walker owns the connection, the job is taken and dropped, because that walk's COMMIT rearms the deadline. A probe job sends its START like an acknowledgment.

Walk
====

A walker handles one job at a time. It has one crossbar port, one walker-lane port and one port to the request arbiter. It reads a record, and in the cycle that the data returns it registers the record as it arrived and takes its next pointer as the next read address. Nothing but the crossbar's return select and the capture enable lies on that path, and the bank bits of the next pointer pass two more multiplexers into the registered bank of the request. In the following cycle, the deciding cycle, the walker classifies the registered record and acts on it. The writes that follow a visit (RELEASE, SET_FLAGS and SET_NEXT) go out in the cycles between reads.

The next read is offered in the deciding cycle, two cycles after the previous read was granted, before the walker knows whether the walk goes on. It is offered whenever the walk is in a walking state, a visit arrived in the cycle before, the port is free and no write has to go first, so the request comes from registers alone. When the deciding cycle finds that the walk does not go on (the stop rule, the tail rule, the end of a pass, or a declared record that waits for its request), a refused read is withdrawn and the data of a granted one is discarded when it returns. Such a read is always safe, because a link is written only after its new record's write and a null pointer is the record's own index. A probe visit reads only the head, so no read is offered after it.

In the workload about 190 reads per 1,000 cycles are discarded, one for every seven visits, and about 14 requests of other walkers per 1,000 cycles are refused behind them at their bank (a monitor in a copy of the bench, not a committed figure). Sends and retirement do not change measurably.

When a write has to go first, the read follows once the walker's write queue is empty. The queue holds two entries, and its first entry is the write on the crossbar port. The request's valid and bank, which every bank's arbiter decodes, are registered as they will be shown in the next cycle, and its row and operation are one multiplexer past registers. The crossbar's grant arrives late from the far bank. What a granted write leaves in the first entry (the next entry, or the release that follows the link of an unlink) is therefore formed before the grant, and the grant only enables that entry's clock gate and selects between the port and count registers formed for a refused and for a granted request.

A visit takes effect in its deciding cycle. A declared record and a probe visit take effect when their request is granted. The request of a declared record is raised at the end of its deciding cycle, so the read offered in that cycle always returns too early. Its data is discarded and the next record is read again after the grant.

A COMMIT is requested once the walker's writes have drained, at the earliest in the cycle after the deciding cycle. The RTT sample uses the tick count of the deciding cycle. The RTT result is registered when the state arrives and again in every deciding cycle that takes a newer sample, so every field of the COMMIT comes from registers.

Each walker keeps its own copy of the tick count, loaded from the time unit's next count, so the copy equals the count in every cycle and the count does not cross the strip in the deciding cycle. The eight copies are equal registers, and the netlist keeps them only because synthesis maps each walker as a module of its own before it flattens the design. In the deciding cycle the sample S takes one subtraction. The variance is then formed for both signs of the error at once, as 3 var4 + 4S - ceil(srtt8 / 2) and 3 var4 + floor(srtt8 / 2) - 4S, each a three-operand carry-save sum ahead of one adder. The compare of S << 3 with srtt8 only selects between the two, so two carry chains lie in series and the results are exactly those of the rule under RTT update.

For a visited record X and the acknowledgment's cumulative PSN and range:

- X is acknowledged when its PSN is before the cumulative PSN.
- X is in the range when the range is not empty and (X.psn - start) mod 2^24 is less than its length.
- X is newly acknowledged when it is acknowledged, or in the range and not yet marked selectively acknowledged.

The walker keeps the tail that its START showed. A visited record whose next pointer is null is the tail only if it is that tail, or if the walk has already passed that tail. Any other record with a null pointer has an append's link still to be written. The walker does not judge it and reads it again, as under Tail rule, until the pointer changes, in both passes. A probe visit leaves this to the tail rule.

First pass
----------

The first pass starts at the head and keeps ``at_head`` true until it retains a record.

- A record acknowledged at the head is retired. If it is not the tail, it is released and the walk goes on at its next record.
- A record acknowledged behind the head is unlinked (SET_NEXT of its predecessor to its next record) and released, unless it is the tail. An acknowledged tail behind the head is marked selectively acknowledged and retained.
- A record in the range and not yet marked is marked selectively acknowledged and retained.
- Any other record is retained. The first retained record that is not marked selectively acknowledged is F, the first record passed unacknowledged.

The walk also computes the newest acknowledged send time, which is the latest of the stored one and the send times of all newly acknowledged records, and the newest acknowledged PSN that goes with it: the PSN of the last such record in list order, which replaces the stored PSN when its send time equals the stored time.

The first pass stops by this rule:

- Without retransmissions on the list (retx_on_list clear) and without a range, it stops at the first record that is not acknowledged.
- Without retransmissions and with a range, it stops at the first record that is not acknowledged and whose PSN is not before the end of the range.
- With retransmissions on the list, it runs to the tail, because a resent packet carries an old PSN behind newer ones.
- Reaching the tail always stops it.

retx_on_list is set by an append of a retransmission and cleared only when the list empties.

Tail rule
---------

A walker that retires the tail at the head commits first, with a tail check naming that record. If the pipeline still shows it as the tail, the list is empty and the record is released, which ends the job. Otherwise an append has linked a successor, or is about to. The walker reads the record again, repeating the read while its next pointer is still null, because the link may be held behind a busy bank. It then releases the record and goes on at the successor as if still at the head, and a later COMMIT follows. The tail that the check's answer shows becomes the walker's tail.

Second pass and loss
--------------------

The loss threshold is the newest acknowledged send time minus the reorder window. A record is older than the threshold when its send time is before the threshold by modular comparison.

The second pass runs when F exists and is older than the threshold, or when the connection's loss recheck bit was set. It starts at F with F's predecessor. Each record that is older than the threshold and is neither marked selectively acknowledged nor already lost is declared lost.

- The walker queues a loss request with the record's PSN and tag.
- A declared record that is not the tail is unlinked and released, or retired at the head if it is at the head position.
- A declared tail is marked lost and stays, because the send path may be linking to it.
- A record already marked lost that is no longer the tail is unlinked and released in the same way.

The pass stops at the first record that is not older than the threshold, or at the tail.

Walkers never wait on the request output. When the FIFO is full at the moment a walker would queue a request, the walker skips every declaration of that walk, sets loss recheck in its COMMIT and finishes. The next acknowledgment then runs the second pass. Retirement therefore never depends on ``lrq_ready``, which would otherwise deadlock a full scoreboard whose retransmissions cannot be sent.

The walker drains its pending writes before the second pass and before every COMMIT. The COMMIT carries the first retained record as the new head, the newest acknowledged time and PSN, the RTT result, and loss recheck, which is set only when a declaration was skipped.

Probe job walk
--------------

A probe job reads the state. If the list is empty, the job ends without a COMMIT. Otherwise the walker reads the head record H. If the request FIFO is full, it commits the state unchanged, which rearms the deadline. Otherwise it queues a probe request with H's PSN and tag, removes H as a retired record at the head (the tail rule included) and commits. Its COMMIT keeps loss recheck as the START read it.

A probe and a loss request both free their record when they are queued. An earlier plan kept every record until acknowledged and needed a free record for each retransmission, so a full scoreboard hung when PSN 0 of a connection with all 4,096 records was lost, or after an outage in which every connection had fired its probe once. Naming the head record in the probe also means that the packet resent by the probe carries the retransmission flag, so it can never set the RTT.

RTT update
==========

The RTT is sampled from the newly acknowledged record with the latest send time that is neither RTT-ineligible nor lost nor marked selectively acknowledged by an earlier walk. A record that a range marked gave its sample when the range arrived, and a second sample when a cumulative PSN later covers it would include the wait for the hole. The sample S is the tick count at the visit minus the record's send time, modulo 2^21. SRTT is held with three fraction bits (srtt8) and the variance with two (var4).

- The first sample, taken while RTT valid is clear, sets srtt8 = S << 3 and var4 = S << 1, and sets RTT valid.
- A later sample computes err8 = (S << 3) - srtt8 as a signed value, then srtt8' = srtt8 + (err8 >>> 3), abs4 = abs(err8) >> 1 and var4' = var4 + ((abs4 - var4) >>> 2).
- Both results saturate at their field's maximum.

This is the usual estimator with gains of 1/8 and 1/4, where the variance uses the error against the old SRTT. The walker computes it in the deciding cycle of the sample's visit (see Walk).

Probe timer
===========

Each connection has a 16-bit deadline lane (an armed bit and 15 bits of time in units of 64 ticks), four lanes to a word of a two-port 64x64 macro with a bit write mask. The deadline of connection C is in deadline macro C[1:0], the macro number of its state, at row C[9:4] and lane C[3:2]. A send stream spread over the four state macros therefore spreads its rearms over the four deadline macros, and a stream on one state macro writes few rows, which the queue merges.

Rearm
-----

Stage 3 of the pipeline rearms a deadline after every APPEND and after every COMMIT that leaves the list non-empty, and disarms it after a COMMIT that empties the list. The interval is PROBE_MULT times the integer part of SRTT when RTT valid is set, and INIT_TIMEOUT otherwise, in ticks. The deadline is computed modulo 2^15 as follows.

.. code-block:: text

   deadline_units = ((now + interval) >> 6) + (((now + interval) & 63) != 0) + 1

Rounding up and adding one unit keeps a probe from ever firing before its interval has passed. An earlier plan rounded down, and with the sweep phase a probe could fire 43% early.

The interval must stay below 2^20 - 128 ticks (about 4.66 ms), because the expiry compare works over half the 15-bit range. Software keeps INIT_TIMEOUT, and PROBE_MULT times the largest expected SRTT, under that limit.

Deadline writes
---------------

Every deadline write goes through a write queue per macro (ten entries), each entry holding one lane (row, lane and 16-bit value). A write to a lane already queued merges into its entry, and a rearm wins over a disarm in the same cycle. The queues take two writes a cycle, one from each lane, and hold the pipeline when a queue could not take them. The hold (``dl_ready``) leaves a flop, so six entries are kept free for the writes that the pipeline can still deliver after the cycle in which it was computed: two from stage 2 and two from each of the two cycles of accepted operations. A combinational hold made a path from the hub to the west end and back within one cycle. Their outputs reach the macros at the west end through one register stage, and each write masks off the lanes that it does not change. Without the queues, two rearms of one macro in one cycle (about 60 per 1,000 cycles in the workload) would lose one of them.

Sweep and expiry
----------------

The sweep reads one word a cycle, rotating over the four macros and then to the next row, so every connection is checked once every 256 cycles (64 ticks, one deadline unit). The word at sweep position W, with the macro in W[1:0] and the row in W[7:2], holds the connections C with {C[9:4], C[1:0]} = W. It judges the word in the cycle after the read. A lane has expired when it is armed and (now[20:6] - deadline) mod 2^15 is less than 2^14.

A judgement is cancelled for a lane whose (macro, row, lane) is written in the cycle between the read and the judgement, or is held in that macro's write queue or its output register at judgement time. A rearm therefore always wins over a sweep that read the old value.

An expired lane is disarmed by a masked write through the same queue and becomes a probe job. When several lanes of one word expire, they are offered one a cycle, and the sweep holds its position until all have been taken. A debug read of a deadline word uses the read port for one cycle, and the sweep holds for that cycle.

Probe timing
------------

A deadline rearmed at tick t with interval I has deadline_units times 64 between t + I + 64 and t + I + 127 ticks. The sweep reaches the lane within one unit after that, so the probe job is raised between t + I + 64 and t + I + 191 ticks, with a few cycles more for the pipeline, the queue and the judgement. The probe request follows after the probe's walk. A probe therefore never fires early, and without contention fires at most about 0.85 us late. Acknowledgments go first at the dispatcher, so under acknowledgment load the probe job waits, with no bound, for a cycle with no dispatch and a free walker.

Request output
==============

Walkers offer loss and probe requests to a round-robin arbiter, which pushes at most one a cycle into a FIFO of 40-bit entries that holds 16 requests, the one on ``lrq_data`` included. ``lrq_valid`` and ``lrq_data`` come from the FIFO's output flops. The FIFO's full flag is registered and seen by every walker. A walker waits for its grant while the FIFO is not full and gives up, as described under Second pass and loss, once it is full.

Latency
=======

The requirements bound a lone acknowledgment that retires one record at 10 cycles without contention. We count from the cycle in which ``ack_valid`` and ``ack_ready`` are both high (cycle 0) to the cycle in which the COMMIT's new state is in the write buffer, visible to the next operation, and the RELEASE has been granted. The tables follow from the send path, pipeline and walker timing above. A walker presents a request in the cycle after the answer that decides it arrives. A record's data is only registered in the cycle that it arrives, the walker classifies it and decides in the next cycle, and a COMMIT goes out in the cycle after the decision. The read offered in a deciding cycle that ends the walk never delays the COMMIT, because it is either granted in that cycle or withdrawn.

One record alone on its list:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Event
   * - 0
     - The acknowledgment is accepted.
   * - 1
     - Input register. A walker is assigned and the START enters stage 1.
   * - 2
     - START in stage 2.
   * - 3
     - The walker has the state (head and tail are X).
   * - 4
     - READ of X granted.
   * - 5
     - X returns and is registered. Its null pointer becomes the read address.
   * - 6
     - X is acknowledged, at the head and the tail. The walker applies the tail rule with no writes pending and registers the RTT result. The read of X offered in this cycle is discarded.
   * - 7
     - COMMIT with a tail check on X enters stage 1.
   * - 8
     - COMMIT in stage 2. X is still the tail, the list is emptied and the new state is in the write buffer.
   * - 9
     - The walker has the answer (empty).
   * - 10
     - RELEASE of X granted. The job ends.

One record X with a record Y behind it that the acknowledgment does not cover:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Event
   * - 0
     - The acknowledgment is accepted.
   * - 1
     - Input register. A walker is assigned and the START enters stage 1.
   * - 2
     - START in stage 2.
   * - 3
     - The walker has the state (head X, tail Y).
   * - 4
     - READ of X granted.
   * - 5
     - X returns and is registered. Its next pointer Y becomes the read address.
   * - 6
     - READ of Y granted, offered from registers. X is acknowledged, at the head. The walker retires X, queues its RELEASE and registers the RTT result from X's sample.
   * - 7
     - RELEASE of X granted. Y returns and is registered.
   * - 8
     - Y is not acknowledged, and the first pass stops (no range, no retransmissions). Y is F but not older than the threshold, so there is no second pass. The read of Y offered in this cycle is discarded.
   * - 9
     - COMMIT (head Y) enters stage 1.
   * - 10
     - COMMIT in stage 2. The new state is in the write buffer.

Both cases end in cycle 10, at the bound. The testbench asserts the bound, and the walker asserts that its next read is presented within two cycles of the previous read's grant whenever it has a next record and no write must go first. Neither case has a cycle to spare, so a change that adds a cycle between the START and the COMMIT must take one out elsewhere. If a walker used the pipeline's answer in the cycle that it arrives, the first case would gain two cycles and the second one.

Registers and handshakes
========================

The AHB-Lite slave, the configuration registers and the debug address and data registers live in the fabric domain. Counters, the free-record count and the debug reads live in the core. The register map is given in the interface specification, section Registers.

Two four-phase request and acknowledge handshakes cross between the domains, with two-stage synchronizers on the request and on the acknowledgment, and data held stable while the request is high.

- The configuration handshake carries a copy of REORDER_WINDOW, PROBE_MULT and INIT_TIMEOUT to the core. It is sent after any write to one of them, and whenever the fabric side sees the core become alive. A configuration write that arrives while a handshake is in flight waits until it completes.
- The read handshake carries a counter, the free-record count or a debug read. The core answers with 128 bits. The slave holds ``ahb_readyout`` low until the data is back.

A debug read of a record uses the debug port of the crossbar, a read of a connection's state uses a DEBUG operation on the walker lane, and a read of a deadline word uses the deadline macros' read port. Each has the lowest priority at its resource.

A side of a handshake starts a new transfer only while its own request and the synchronized acknowledgment are both low. The synchronizer stages have no reset, so after a reset of either side a stale acknowledgment can never complete a new request.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 16 12 14 58

   * - Clock
     - Period
     - Mode
     - Use
   * - ``core_clk``
     - 1.111 ns
     - func
     - Everything but the AHB slave.
   * - ``fab_clk``
     - 2.000 ns
     - func
     - AHB slave and its half of each handshake. Asynchronous to the core clock.
   * - ``shift_clk``
     - 10.000 ns
     - shift
     - Scan shift. The tester drives it on both ``core_clk`` and ``fab_clk``, so no clock multiplexer is needed.

In ``func``, ``scan_en`` and ``test_mode`` are held at 0 by case analysis, and in ``shift`` at 1. Setup uncertainty is 33 ps on the core clock and 60 ps on the fabric and shift clocks, and hold uncertainty is 8 ps on all three.

Every crossing between the core and fabric domains goes through a synchronizer wrapper, or is data held stable under a four-phase handshake. The constraints bound each crossing by a maximum delay with no hold check, and give the reason beside it.

Clock gates take ``scan_en`` as their test enable. They gate idle walkers, idle pipeline stages and buffer entries, the counters and the AHB registers. Every gate's enable is ORed with its domain's reset, so gated registers see their synchronous reset.

The tree is our own (``flow/cts.tcl``). A trunk of inverters runs from the west pin to a centre on the core's middle, placed so that the farthest register region is as near as possible along its branch, and from there a branch goes to each region of the strip: the west end, the west bank group, the hub in four parts and the east bank group. A branch that would cross the state macros climbs into a lane between the macros' top and the core's top edge and runs along it, because routes across the macros left the straight line. Below each region's end cell the registers are grouped by distance into leaves of at most 12 within 30 um, and no leaf or group joins two of the bays between the state macros. Each clock gate is copied once for every cluster of its own registers and placed with it, so a gated register sees as many levels as a free one. The levels are then balanced on their measured arrivals at SS on global routes of the whole design, with delay buffers and one-step resizing. Each SRAM has a clock buffer of its own beside its clock pins, which joins the tree one level above the leaves, 60 ps ahead of the registers' mean. An SRAM clocked no later than its registers gives its read data the whole cycle into the walkers, and its inputs hold more easily.

The clock trees are built to these targets, measured at SS from the tree stage on and held by the project's clock check on the final database at SS and FF.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Target
     - Value
     - Measured on
   * - Skew between the registers of one clock, gated ones included
     - 50 ps
     - register clock pins
   * - Insertion, from the clock pin to the latest register
     - 400 ps
     - register clock pins
   * - Clock-pin slew at TT
     - 60 ps
     - every clock pin (the kit's limit, judged by sign-off)
   * - SRAM clock pins against the registers' mean arrival
     - 100 ps before to 30 ps after
     - SRAM clock pins

On run 28's final database, which still has the earlier tree built around the tool's, the registers of ``core_clk`` arrive between 516 and 699 ps at SS and those of ``fab_clk`` between 566 and 633 ps. The designed tree gives 58.1 ps of skew and 449.3 ps of insertion at SS after the tree stage on placement parasitics, with the SRAM clock pins between 47 ps before and 1 ps after the registers' mean, but its skew grows to 101.8 ps at global route (run 29). With the lane over the state macros and the balance on global routes, the skew at global route is 62.5 ps at SS and 50.3 ps at FF, with the latest register at 497.7 ps (run 32). The skew and insertion targets are not met yet.

In ``shift`` one clock drives both trees, so every fabric-to-core path sees the difference of their insertion delays as hold skew. The ``fab_clk`` tree therefore starts with delay buffers that bring its mean arrival to the core tree's.

Resets
======

Each reset input is asserted asynchronously and released through a two-stage synchronizer in its own domain. In ``test_mode`` the synchronizer is bypassed, so the tester controls the reset directly. All other flops have a synchronous reset, because the ASAP7 scan flops have none. The port ready and valid outputs (``snd_ready``, ``ack_ready``, ``lrq_valid``) are also gated by the asynchronously asserted reset, so no transfer completes at an edge that sees the reset asserted.

Minimum length
--------------

A reset must last until every register of its domain has taken it, and until the other domain's synchronizers have taken the reset values of the handshake signals that it drives. We count these terms.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Term
     - ``core_rst_n``
     - ``fab_rst_n``
   * - The asynchronous assertion can miss the next edge.
     - 1 core cycle
     - 1 fab cycle
   * - Clock-gate latency. The reset reaches a gate's enable through the OR and its latch later than it reaches a flop, so we allow one more edge.
     - 1 core cycle
     - 1 fab cycle
   * - The reset edge of every register, the handshake flops and ``core_alive`` included.
     - 1 core cycle
     - 1 fab cycle
   * - The other domain's two synchronizer stages take the new value surely.
     - 2 fab cycles
     - 2 core cycles
   * - Total
     - 3.3 + 4.0 = 7.3 ns
     - 6.0 + 2.2 = 8.2 ns

When both resets are asserted together, the same terms apply in the other direction, so that each domain's own synchronizers hold the other side's reset values when it leaves reset. That case is also covered by the larger total, 8.2 ns.

We state one minimum for both resets. Each reset input must stay low for at least 8 ``core_clk`` cycles and at least 4 ``fab_clk`` cycles. At the nominal clocks the core figure binds (8.9 ns), which leaves 0.7 ns over the larger total. The release through the reset synchronizer adds two more edges of the domain's own clock, which we do not count.

A reset of one domain alone
---------------------------

A core reset alone leaves the fabric domain running.

- The tick counter restarts at 0, every free chain restarts from its fresh counter, the counters clear and the request FIFO empties. Every outstanding record is forgotten, and no request is made for it.
- The clearing sweep runs (below). ``snd_ready`` and ``ack_ready`` stay low and ``lrq_valid`` stays low until the sweep has ended and a configuration has been taken.
- The fabric side sees ``core_alive`` fall through its synchronizer, drops any handshake in flight, and answers accesses to core resources with ERROR. When ``core_alive`` rises again, it sends the configuration, and the core becomes active when it has taken it.
- Configuration registers keep their values, so the core resumes with the configuration in force before the reset.

A fabric reset alone leaves the core running.

- The AHB registers return to their reset values, and the fabric side drops its handshakes. The core's half of each handshake returns to idle when it sees the request fall.
- The fabric side then sends the configuration again, now with the reset values. The core keeps running traffic with its previous configuration until it takes the new one.
- Counters and the free-record count are not affected. Accesses to core resources get ERROR until the configuration has been taken again.

Clearing sweep
--------------

The connection-state and deadline macros keep their contents through a reset and hold unknown values at power-up. After every core reset, every row of the four state macros is written with zero, in parallel (256 cycles), and every row of the four deadline macros is written with zero (64 cycles, in parallel with the first). ``core_alive`` rises when both have ended. Without the sweep, a send after a reset in mid-traffic would read a stale tail and link into another connection's list.

Counting the reset release (2 cycles), the sweep (256 cycles) and the configuration handshake (about 12 core cycles with its synchronizers), the core becomes active about 270 core cycles after the reset input rises. The environment waits for the ready signals rather than counting.

Floorplan
=========

The outline is a 5:1 strip. Its long edges face the packet builder to the north and the receive parser to the south, and the west short edge carries the AHB port, clocks, resets and scan.

Outline
-------

Utilization counts standard cells and macros over the core area, as the floorplan command and the sign-off layout report count it, and starts at 48%. The macros take 17,790 um2.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Macro
     - Count
     - Area each (um2)
     - Area (um2)
   * - ``fakeram_256x64``
     - 16
     - 702.2
     - 11,235.8
   * - ``fakeram_256x128``
     - 4
     - 1,404.5
     - 5,617.9
   * - ``fakeregfile_64x64``
     - 4
     - 234.1
     - 936.3
   * - Total
     - 24
     -
     - 17,790.0

With about 6,000 um2 of standard cells, the core area is (17,790 + 6,000) / 0.48, which is about 49,560 um2. A 5:1 strip of that area is 99.6 um tall (369 rows of 0.27 um) and about 497.5 um long. The cell area is an estimate until the first synthesis, which replaces it, and the outline is fixed at RTL freeze. Counting standard cells alone against the area beside the macros would give a strip about 78 um tall, in which the 84 um connection-state macros could not stand.

At RTL freeze (commit 337063f) the synthesized cells with their scan flops take 14,859.5 um2, so the core area is (17,790.1 + 14,859.5) / 0.48, or 68,020 um2. On the row and track grid that gives a core of 583.200 x 116.640 um (432 rows, ratio 5.0) at 48.00% and a die of 587.520 x 120.960 um with its 2.16 um margin. This outline is now fixed in the flow's settings, and later netlists keep it.

Regions
-------

From west to east:

- The west end (about 50 um) holds the AHB slave and handshakes, the reset synchronizers, the probe timer with its four deadline macros and queue output registers, and the clock, reset, AHB and test pins.
- The west bank group (about 100 um) holds eight record banks in two rows of four, one row flush with each long edge. The banks stand in mirrored pairs (MY and R0) whose pins face a shared vertical channel, about 14 um wide, that holds both banks' arbiters and engines. The horizontal channel between the rows (about 15.6 um) carries the crossbar trunk.
- The hub (about 250 um) holds the four connection-state macros as two mirrored pairs with the pipeline between them, the walkers, the send path and request FIFO under the north pins, and the dispatcher over the south pins. About 26,000 instances sit here, so the hub takes the width and the bank groups stay compact.
- The east bank group (about 100 um) holds the other eight banks, laid out as the west group.

The state macros stand 84 um tall in a 116.6 um core, so traffic that crosses them has only M6 over the macros and the 30 um strip above them. The dispatcher talks mostly to the walkers and the probe timer, so its pins lie on the south edge west of the state macros, among the walkers. The state assembly is centred 30 um east of the hub's centre, in the part of the hub that placement otherwise leaves empty. Between the pairs, the dispatcher's pins drew its walker traffic across the west pair, and global routing at placement overflowed there (8,582 overflows, 5,495 of them over the west pair). With both changes the same measure gave 2,792.

Which eight banks go to each group is left to the floorplan script. Allocation rotates over all sixteen and a walker's next record can lie in any bank, so no split favours either group.

The farthest bank pair is about 260 um from a walker in the hub, and the chase budget below is drawn at that length. The hub holds about 3,300 um2 of cells in about 19,000 um2 beside its macros. A 100 um hub would have put about 26,500 instances into 4,282 um2 beside its macros, about 120% density with halos.

Macros and pins
---------------

Macros are placed flush with the core edges and only in R0 and MY, so that their M4 pins on the left or right edge keep the layer's horizontal direction. ASAP7 routes M4 and M6 horizontally and M5 and M7 vertically, so the west pins use M4 and M6 and the north and south pins use M5 and M7.

.. list-table::
   :header-rows: 1
   :widths: 14 56 12 18

   * - Edge
     - Ports
     - Pins
     - Over
   * - North
     - ``snd_*``, ``lrq_*``
     - 92
     - send path, request FIFO
   * - South
     - ``ack_*``
     - 66
     - dispatcher
   * - West
     - ``ahb_*``, ``core_clk``, ``fab_clk``, ``core_rst_n``, ``fab_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 108
     - AHB slave, reset synchronizers, clock entry
   * - East
     - none
     - 0
     -

The pins of each interface stand on their edge directly over or under the unit that uses them. Signals and clocks use M1 to M7, and M8 and M9 carry only power.

Timing budget
=============

The core period is 1,111 ps at SS (0.63 V, 100 C). Removing 33 ps of setup uncertainty and the 5% derate leaves (1,111 - 33) / 1.05, about 1,027 ps, and about 1,020 ps after the derate on clock branches below their common point. Logic and wire figures below are slow-corner delays before the derate, and SRAM figures include their 10% derate. All are budgets until the placed timing of the chase paths is run.

Chase paths
-----------

The two-cycle chase cannot be pipelined further, because the chase rate and the acknowledgment bound follow from the retirement rate that the port needs. Neither crossing of the crossbar may be registered.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Request cycle (walker to SRAM)
     - Budget (ps)
   * - Walker request register, clock to output
     - 60
   * - 260 um of buffered wire to the far bank
     - 200
   * - Bank arbiter, grant and SRAM input select
     - 180
   * - SRAM setup (50 ps, derated)
     - 55
   * - Total
     - 495

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Return cycle (SRAM to walker)
     - Budget (ps)
   * - SRAM clock to output (218 ps, derated)
     - 240
   * - 260 um of buffered wire back to the hub
     - 200
   * - One-hot AND-OR return select over 16 banks
     - 90
   * - Capture enable and next-address multiplexer
     - 40
   * - Register setup
     - 20
   * - Total
     - 590

The return cycle keeps about 430 ps of slack and the request cycle about 525 ps. The record is classified in the next cycle, which starts from registers and has the whole period. Its longest paths are the new loss threshold (a send-time compare, then a subtraction) and the RTT result (the sample's subtraction, then the variance's two adders). The kit update's 10% more capacitance on M2 to M5 adds at most about 20 ps to each crossing.

SRAM inputs need about 55 ps of hold at every corner, against about 41 ps of clock to output from a scan flop at FF, and the hold uncertainty is 8 ps. Because the request cycle has slack, we clock the macros earlier than the flops that drive them where that meets hold, and hold buffers in the bank channels take the rest.

Port budgets
------------

Port budgets count from the mean clock arrival at the registers. The outside driver is BUFx4 (LVT) on every port.

.. list-table::
   :header-rows: 1
   :widths: 30 14 12 12 32

   * - Ports
     - Clock
     - Outside (ps)
     - Load (fF)
     - Left inside after uncertainty and derate (ps)
   * - ``snd_*``, ``ack_*``
     - core
     - 445
     - 4
     - 603
   * - ``lrq_*``
     - core
     - 555
     - 10
     - 498
   * - ``ahb_*``
     - fabric
     - 900
     - 5
     - 990
   * - ``scan_in``, ``scan_out`` in shift
     - shift
     - 5,000
     - 5
     - 4,705
   * - ``scan_in``, ``scan_out`` in func
     - core
     - 556
     - 5
     - 497

Ready and valid outputs come straight from flops, gated only by the reset. The longest input path behind a port is the allocator's pop, from ``snd_valid`` to the free slot of a bank up to about 250 um away. It needs about 200 ps of wire and a few gates of the 603 ps. The resets are asynchronous inputs, bounded by a maximum delay with no port budget.

Threshold voltage
-----------------

LVT is used for flops, the clock tree and most logic. SLVT goes on critical paths only, at most 25% of instances, and we aim at 15% at first closure so that the ECO has room. RVT is used where it helps hold or leakage.

Power grid and IR
=================

The M1 and M2 rails are fed through M5 straps (0.216 um every 5.4 um), M6 straps (0.288 um every 21.6 um) and M7 straps (0.544 um every 10.8 um) from an M8 and M9 mesh that carries only power (2 um straps, every 5 um on M8 and every 10 um on M9). Every macro has M5, M6 and M7 straps of its own over it, joined to its M4 power pins below and to M8 above, denser over the record banks and register files than over the state macros, which stand in the hub where M6 is short.

The grid was sized from the first full pass, whose grid (0.12 um M5 straps, M7 every 21.6 um, macros fed only where a core M5 strap crossed their pins) dropped 8.2% on VDD and 8.9% on VSS, worst at the register files. Halving the M5 pitch instead of widening the straps lowered the drop further but took M4 tracks in the hub under the via stacks, so global routing overflowed.

For IR analysis the block is fed as the chip's bump array would feed it. Each rail has a 16 um bump every 50 um in x and y, the VDD bumps centred at (25 + 50i, 25 + 50j) um from the block's origin and the VSS bumps offset by 25 um in both. Every M9 strap under a bump is a source, at points 4 um apart, which gives 207 VDD and 198 VSS points with the bumps that overlap the north (VDD) and south (VSS) edges. These are the points that the IR sign-off uses.

The static drop limit is 2% per rail, 14 mV at the typical corner's 0.7 V. The macros draw 2.5 mW per 256x64, 4 mW per 256x128 and 1.5 mW per 64x64, 62 mW together, which is about 1.25 W/mm2 over the core before the cells are counted. The cells' power comes from the workload's activity on the final netlist. When the block sits in a chip, its drop adds to the chip's, so the chip's budget must leave this 2% to the block.

Scan
====

The block has full scan with SDFH flops, whose output is inverting, so chains invert. There are eight chains stitched by placement, seven in the core domain and one in the fabric domain (chain 7), so no chain crosses a domain and no lockup latch is needed. No chain ends on a synchronizer's first stage. In ``test_mode`` the reset synchronizers are bypassed, and the clock gates pass the clock while ``scan_en`` is high. A scan shift simulation through every chain is part of sign-off.

Size
====

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Unit
     - Instances
   * - Walkers (6 x 1,500)
     - 9,000
   * - Bank crossbar (arbiters, engines, return selects)
     - 17,000
   * - Connection-state pipeline with write buffers
     - 10,800
   * - Send path and free list
     - 2,000
   * - Probe timer and deadline write queues
     - 1,800
   * - Request FIFO
     - 1,500
   * - AHB slave, handshakes, counters
     - 2,500
   * - Clearing sweep, resets, clock gates
     - 700
   * - Buffers and inverters from synthesis (about 5%)
     - 2,300
   * - Total
     - about 47,600

Each walker costs about 2,800 instances with its share of the crossbar. ``NUM_WALKERS`` is set after the first synthesis to bring the count nearest 48,000, as the requirements let the area decide the count. If the count is still off 48,000 with ``NUM_WALKERS`` set, the planned size is corrected, and nothing is added or removed to reach it. The workload run reports what it can measure of walker occupancy, to show that the chosen count serves the retirement rate.

The first synthesis (six walkers) gave 85,957 cells, and every setting of ``NUM_WALKERS`` stays far above 48,000 (about 78,000 at four). The size rule would pick four, but the workload showed that six walkers were all busy in half of the cycles and that acknowledgments waited for a walker in the same cycles (a monitor in a copy of the bench, not a committed figure). With eight, the workload's retired records rose from 836 to 913 per 1,000 cycles, so we build eight. The synthesis at eight walkers gave 90,904 cells. Synthesis now ends in ABC's delay mapper, which costs about 8% more cells on the paths behind SRAM reads, and the send path and deadline queues grew for timing and throughput, so the count is 100,510 (run 04). The planned size is corrected to that figure, and the units over their plan are listed below.

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned
     - Synthesized (eight walkers, run 04)
   * - Walkers
     - 9,000 (six)
     - 31,654
   * - Bank crossbar
     - 17,000
     - 22,167
   * - Connection-state pipeline with write buffers
     - 10,800
     - 16,113
   * - Probe timer and deadline write queues
     - 1,800
     - 11,807
   * - Dispatcher
     - not planned
     - 5,607
   * - Send path and free list
     - 2,000
     - 5,362
   * - Request FIFO and arbiter
     - 1,500
     - 3,433

The write buffers (4 x 8 entries x 128 bits) and the deadline queues (4 x 10 one-lane entries) are sized by the queue model and the rearm rate, so they were not cut to reach the plan.

The frozen RTL (commit 337063f) synthesizes to 104,149 cells (run 15), and the corrected plan of about 104,000 cells with eight walkers stands, since the retirement rate sets the walker count. The size limit, 96,000 cells, is a ceiling and not the planned size. It is twice the requirements' estimate, because synthesis settings alone move a count by half, and the size check allows 1.5 times it.

Kit update and ECO
==================

The block is first signed off on the kit as installed, with no cell banned ahead of the update. The ECO then re-closes the signed-off database on the updated kit. A script makes the updated kit at build time from the installed one.

- A dont-use list bans inverters and buffers below x2 drive in every Vt (hold buffers included), SLVT XOR and XNOR cells, and four-input AOI and OAI cells.
- RC data gets 10% more wire capacitance on M2 to M5.

We make the updated kit with ``make kit-update``, which writes it to ``kit_update`` in the build folder and copies nothing of the kit into the repository. The cells are classed from the installed LVT, RVT and SLVT Liberty at SS, TT and FF, by their pins and functions, with the drive read from the name (xp67 is 0.67). Hold buffers count as buffers and clock inverters as inverters, while tie cells have no input and are not buffers. A four-input AOI or OAI is the inverse of a two-level AND-OR or OR-AND of disjoint input groups, so NAND4, NOR4, A2O1A1I and O2A1O1I stay allowed. The installed kit has 66 banned masters.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Class
     - Masters
     - Cells
   * - ``inv_buf_below_x2``
     - 21
     - INVx1, INVxp33, INVxp67 and HB1xp67 to HB4xp67, in each Vt
   * - ``slvt_xor_xnor``
     - 6
     - XOR2 and XNOR2 at xp5, x1 and x2, SLVT only
   * - ``aoi_oai_four_input``
     - 39
     - AOI211, AOI22, AOI31, OAI211, OAI22 and OAI31 at every drive, in each Vt

The ECO's dont-use list is the banned masters and the flow's own list, less AOI32xp33, OAI32xp33 and OAI221xp5, which the ECO needs as swap targets. The flow's ``*xp*_ASAP7*`` pattern would catch those three, so it is written out as the names of the cells it matches, and the list has 193 entries. Both RC files get the 10% on M2 to M5. In the platform's ``setRC.tcl`` these are the layer lines of M2 to M5 and both ``set_wire_rc`` lines. The signal and clock wire values are fits over whole nets, which cannot be split by layer, so they take the full 10% and err on the slow side. In the extraction rules the coupling and fringe capacitance are raised in the 1,240 rows of the 102 tables whose conductor is M2 to M5, and resistance and the other layers are left as they are. ``make check-kit-update`` compares the generated files with the installed kit and recomputes the banned classes from the Liberty by a simpler rule.

The ECO must leave no banned instance and must meet every target. It may change at most 8% of the signed-off database's standard-cell instances beyond one-for-one swaps of banned cells, with taps, fillers and decaps left out of both sides (10,731 of 134,149 on run 23's routed database). A one-for-one swap replaces a banned instance in place by one allowed cell of the same function on the same nets, and may choose its drive and Vt (for example INVx1 by INVx2, an SLVT XOR2 by its LVT twin, or an AOI22 by an AOI32 with A3 on A2's net). A change is an instance added, removed or given another master beyond those swaps, so tie cells, the inverter of a decomposed AOI or OAI, repair buffers, resizes and Vt changes of unbanned cells all count. Moved cells are reported beside the count.

We keep the ECO small by construction.

- Banned-cell exposure is counted at the first synthesis and on every routed database, hold buffers included, so the ECO's size is known before it starts.
- SRAM hold is met first by clocking the macros early, which keeps hold buffers out of the exposure.
- Return selects are one-hot AND-OR logic, which needs no four-input AOI.

The frozen design's RTL and scripts stay as they are, so that make rebuilds its database. The ECO is a script on that database with its own sign-off configuration, the same limits and its own targets.

ECO flow
--------

We run the ECO with ``make eco-kit`` on the final stage's database, which has its fillers, and it writes to ``eco`` in the build folder. Each step saves a database or its files there, and each is keyed on the content of its inputs like the flow's stages, with the start database's key and the kit update's key among them.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Step
     - Work
   * - Extraction
     - The start database is extracted with the updated rules, one SPEF for each corner.
   * - Swaps
     - The fillers are removed, and every banned instance is replaced one for one, its drive and Vt chosen by slack on the updated RC. A rebuilt cell is no node of its output net's extracted network, so that net is timed with its extracted wire capacitance as a lumped load until it is routed.
   * - Swap check
     - Every swap form is proved from the Liberty functions to keep the cell's function.
   * - Repair
     - Slew, capacitance and fanout, then setup at SS and hold at FF, on the updated RC with the ECO's dont-use list and the clock tree dont-touch. Changed cells are legalized with every other cell locked.
   * - Routing
     - The wires of every net on a changed, added, moved or removed cell and of every net on a scan pin are removed, and those nets are routed again under the machine's routing lock. A Vt swap in place keeps its wires, because the Vt flavours of a cell have the same pin shapes.
   * - Final
     - Fillers, supplies, DEF, netlist, SPEF for each corner with the updated rules, abstract and GDS, and a Liberty view for each corner, each written in a session of its own from an SDC without the driving cell.

The ECO is signed off as the level ``boninite_scb_eco``, with the block's locked limits, corners that name the updated extraction rules, and a frozen table against the signed-off database. The table keeps these:

- Ports, pin shapes, pin order and the outline, because the chip's floorplan and the block's abstract were made from the signed-off database and must still fit.
- The clock tree, its cells, their places and their sinks, because the tree was balanced and routed on the signed-off database. A repair that swapped clock buffers to SLVT sent their nets to be routed again, and the longer wires cost 149 ps of hold at FF (run 24), so every repair runs with the tree dont-touch.

Logic, netlist and placement are not kept, because the planned swaps change them. An AOI22 that becomes an AOI32 with a joined pin is neither a resize nor a swap of like pins, tie cells and inverters are added, and legalization moves the changed cells. The function is held instead by the swap check, and by sign-off's proof that the final netlist equals the synthesized one.

The project's own checks on the ECO's final files (``make eco-checks``) are these:

- no banned instance is left,
- at most 8% of the signed-off database's standard-cell instances are changed beyond the one-for-one swaps, where a pin swap of an unchanged master counts as a change and moved cells are reported beside the count,
- the SLVT share is at most 25%,
- the clock targets of section Clocks and modes hold at SS and FF.

Verification
============

The testbench is written from this specification and the interface specification, by someone other than the RTL's author, and checks every output against a reference model. Its twelve runs are workload, lone, core_reset, fab_reset (from a random power-up state: Verilator's random reset, seed 14), resets, full, hot, rtt, deadline, burst, stop_rule and random (seed 1). The workload run prints ``FIGURE sends_per_kcycle``, which is held to the workload target under Write buffer depth, and gives the activity for power. The design review lists which run covers each fault found in the plan. The hot run also checks that eight acknowledgments for idle connections and their eight followers are all taken before any of the walks can end, so that every walker is used. The lone run checks that a DBG_ADDR write of the reserved kind leaves DBG_DATA unchanged, and the rtt run that a walk whose tail check finds an append takes its RTT sample from the tail's own visit. The deadline run checks that a send stream in deadline macro 0 is never held when a commit's rearm merges into the queued rearm of its connection's append. The full run also lets a probe fall due while loss requests fill the request FIFO, and checks that the probe comes one initial timeout after that, with the port open.

The message model and the pipeline model check the protocol and the pipeline's ordering, and their findings and the decisions they forced are recorded with them. Each counterexample becomes a directed testbench case.
