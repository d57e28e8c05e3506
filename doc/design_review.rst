=============
Design review
=============

The plan was reviewed before any design work, from the requirements and the plan alone, and reviewed again once the team's decisions had filled its gaps. The reviewers worked concrete cases through it and reported only faults that they could show. The tables below keep each fault with its failing case, its severity, the fix that the design now takes, and the testbench run or other run that covers it. Runs marked "not run yet" have no result so far.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 26 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After a core reset in mid-traffic, the state and deadline macros keep their old rows while the free lists restart. A send reads a stale tail and links into a record that now belongs to another connection. At power-up the rows are unknown and the first sweep drives ``lrq_valid`` unknown.
     - serious
     - A clearing sweep after every core reset writes every state row and every deadline row. The ports stay not ready until it ends.
     - core_reset, resets (from a random start state)
   * - R2
     - With all 4,096 records outstanding the scheduler cannot send and holds ``lrq_ready`` low. Walkers waiting to declare losses fill up, ``ack_ready`` falls, and no record is ever freed.
     - serious
     - Walkers never wait on the request FIFO. When it is full they skip their declarations and set loss recheck.
     - full (losses skipped, and a probe due while the FIFO is full)
   * - R3
     - A fabric reset leaves a written reorder window in place, because the register's clock gate is closed during the reset. Counters and idle walkers keep stale state the same way.
     - serious
     - Every clock-gate enable is ORed with its domain's reset, and the minimum reset length counts the gate's latency.
     - fab_reset, resets
   * - R4
     - Acknowledgments for one hot connection arrive faster than its walks end. The third finds the follow-on entry full and stops the dispatcher for every connection.
     - serious
     - Later acknowledgments merge into the follow-on entry. S4 narrowed the merge.
     - hot, the message model
   * - R5
     - A lost tail packet is probed and resent, and the acknowledgment retires the original with a sample of several RTTs, so SRTT creeps up after every tail loss. Earlier selective acknowledgments give wrong samples too.
     - serious
     - Samples come only from records that this acknowledgment newly acknowledges and that are neither RTT-ineligible nor lost. The resend carries the retransmission flag (S1 and S6).
     - rtt
   * - R6
     - Two rearms of one deadline macro in one cycle meet at its single write port and one is lost, about 60 times per 1,000 cycles in the workload. A probe then fires early or for an empty list.
     - serious
     - A write queue per deadline macro merges masked writes to one row, applies the sweep's cancel rule and holds the pipeline when full.
     - deadline, workload
   * - R7
     - The first send of a connection rearms with an SRTT that has no value yet, so probes fire within 256 cycles and repeat until the first acknowledgment.
     - serious
     - Rearms use INIT_TIMEOUT while RTT valid is clear.
     - rtt
   * - R8
     - After an idle gap longer than half the time range, the stored newest acknowledged time compares as newer than the new sends. The loss pass never runs, and a loss goes unseen for about 4 ms.
     - serious
     - A send to an empty list sets the newest acknowledged time to its own send time.
     - rtt
   * - R9
     - A lone acknowledgment that retires a record with a successor took 12 cycles, over the bound of 10.
     - serious
     - START from the input register, a second pass only when needed and from the first unacknowledged record, and the release as a plain write as early as possible. The specification tabulates both lone cases.
     - lone
   * - R10
     - A 100 um hub holds about 26,500 instances beside four 84 um macros, about 120% density with halos, while the bank groups are under 6% dense.
     - serious
     - A hub of about 250 um and bank groups of about 100 um.
     - First placement, density map of the hub. Run 03: hub 43.7% dense, bank groups 6.8% and 2.7%, overflow 5,945. Run 04: hub 45.2%, bank groups 4.3% and 1.9%, overflow 9,767 at global routing inside placement, on M4 and M6. Run 05 routes globally with no overflow only with no capacity held back on M4 and M6, and detailed routing then does not converge. Run 06: hub 45.4%, global routing with no overflow only once M5 and M7 also hold nothing back, and 28,697 router violations after seven iterations, 11,172 of them in the strip above the west state pair. Run 10, with the ack pins west of the state macros and the state assembly 30 um east: overflow at placement 2,792 (run 08: 8,582), global routing at 24.5% of the capacity with no overflow, and 4,285 router violations after seven iterations, at the north mouths of the channels inside the state pairs (still open). Run 17 (337063f): hub 43.7% dense, bank groups 3.9% and 2.0%, overflow 2,989 at placement. Soft blockages over the channel mouths (run 16) raised it to 4,539 and are not used. Routed in run 15: no global-routing overflow, and 169 router violations after 14 iterations, at the same channel mouths (still open).
   * - R11
     - A send stream that keeps to one state macro never lets its write buffer drain and gets 500 sends per 1,000 cycles. The uniform workload also loses sends with a shallow buffer.
     - serious
     - Bypass, merged writes, a full buffer takes the port, and a buffer depth sized by the queue model. The remaining limitation is stated in the specification.
     - workload (sends_per_kcycle), burst
   * - R12
     - The unit estimates summed to 38,300 instances, not 48,000, so the sizing rule would always pick eight walkers.
     - serious
     - The estimate counts the write buffers, deadline queues, clearing sweep and synthesis buffers (about 47,600). The walker count follows the first synthesis.
     - First synthesis, cell count by unit: 85,957 at six walkers, 90,904 at eight (specification, section Size). Run 04: 100,510 with the delay mapper, walkers 31,654 and crossbar 22,167. Run 06: 100,663 (walkers 31,957); run 08, with the retimed walker: 100,955 (walkers 32,203). Run 12 (dccad2a): 103,263, of which walkers 33,029, crossbar 22,167, state pipeline 17,588, deadlines 11,758, ack dispatcher 5,607 and send path 5,390. Run 15 (337063f): 104,149, of which walkers 32,825, crossbar 22,167, state pipeline 17,588, deadlines 11,745, ack dispatcher 6,446 and send path 5,654. The plan stays far off 48,000 (still open).
   * - R13
     - Kit-update exposure was counted at synthesis only. About 1,700 hold cells below x2 on SRAM inputs, and four-input AOI and OAI cells in the return multiplexers, could use up the 8% ECO allowance before any repair.
     - serious
     - Exposure is counted at the first synthesis and on every routed database, hold cells included. SRAM hold is met first by clocking the macros early, and return selects are one-hot AND-OR logic.
     - Exposure at synthesis 9,630 (run 02) and 21,936 (run 04, 12,345 INVx1, 6,046 AOI22, 2,286 OAI22, 1,259 AOI211). On the routed database of run 05: 21,883, hold and repair buffers included; of run 06: 21,637 (12,096 INVx1, 6,029 AOI22, 2,228 OAI22, 1,149 AOI211, 135 SLVT XOR and XNOR); of run 10: 22,263 (12,420 INVx1, 6,399 AOI22, 2,120 OAI22, 1,236 AOI211, 88 SLVT XOR and XNOR). At synthesis of run 15: 23,391 (13,541 INVx1, 6,456 AOI22, 2,068 OAI22, 1,326 AOI211). On the final database of run 19 (run 15 after its ECO): 22,868 (13,005 INVx1, 6,456 AOI22, 2,068 OAI22, 1,326 AOI211, 13 SLVT XOR and XNOR), hold and repair buffers included. On the final database of run 21 (run 20 after its ECO): 22,876 (13,002 INVx1, 6,456 AOI22, 2,068 OAI22, 1,327 AOI211, 23 SLVT XOR and XNOR), hold and repair buffers included. The hold buffers are BUFx2, which stays allowed.
   * - M1
     - Ready outputs come from flops with a synchronous reset, so one transfer completes at the first edge after the reset is asserted and is then dropped.
     - minor
     - Ready and valid outputs are gated by the asynchronously asserted reset.
     - core_reset (reset asserted with ``snd_valid`` high)
   * - M2
     - After a core reset alone nothing restarts the configuration handshake, and an AHB read of a core value waits for the whole reset.
     - minor
     - The fabric side sees the core come back and sends the configuration again. Core accesses answer ERROR while the core is not active.
     - core_reset
   * - M3
     - The walker's re-read under the tail rule can come before the set-next, because a busy bank delayed the new record's write.
     - minor
     - The walker repeats the read while the next pointer is still null.
     - The pipeline model, burst
   * - M4
     - Rounding a deadline down, with the sweep phase, let a probe fire up to 43% early.
     - minor
     - Round up and add one unit.
     - deadline
   * - M5
     - The connection-state fields summed to 127 bits.
     - minor
     - The field list was corrected with loss recheck, and S5 added retx_on_list (128 bits).
     - The package's state layout
   * - M6
     - The reason given for the utilization definition read as cells alone over the whole core.
     - minor
     - Reworded.
     - None needed
   * - M7
     - The farthest bank pair is about 260 um from a walker, not 200 um.
     - minor
     - The chase budget was redone at 260 um and keeps slack.
     - Placed timing of the chase paths: the chase return from the east banks is the worst path group, -406 ps at placement in run 04 and -746 ps at SS on the routed database of run 05, bank 11 into walker 0, and -740 ps in run 06 (bank 15 into walker 6). With the walker capturing the record raw (run 08) the chase return no longer fails at placement, with about 430 ps to spare. Routed and extracted in run 10 (same walker), the worst chase return, bank 15 into walker 7's captured record, misses by 79 ps at SS, and 174 ps of that is the bank's clock arriving after the walker's (673 against 499 ps), so the tree's balance of the macros is open too (still open). At placement in run 17 the worst chase return (bank 15 into walker 3) has 203 ps to spare and the worst walker-to-bank path 71 ps. On the final database of run 19 (frozen RTL, routed, extracted, after the ECO) the worst chase return, bank 14 into walker 3's visit record, misses by 136 ps at SS, with the bank's clock 199 ps after the walker's (698 against 499 ps), so the macros' clock balance is still what fails it (still open).

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 26 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A full scoreboard still hangs, because a retransmission or a probe needs a free record. One connection holds all 4,096 records and loses PSN 0, or after an outage every connection has fired its probe once.
     - serious
     - Loss and probe requests free their record when queued. A probe names the PSN and tag of the head record.
     - full, the message model
   * - S2
     - Both pipeline lanes present one connection in one cycle, both compute from the same old state, and the later write drops the other's update.
     - serious
     - The walker lane is held for one cycle when both lanes present one connection.
     - burst, random (seed 1), the pipeline model (fails with the hold switched off)
   * - S3
     - A 12-bit next pointer has no spare code for null, so null collides with a real record index.
     - serious
     - Null is a record that points to itself.
     - burst (record 4,095 as a tail and in mid-list)
   * - S4
     - Merging acknowledgments kept only the newer range, so packets that the older range reported delivered were declared lost.
     - serious
     - Merge only when the union is exact, else hold the acknowledgment at the input until the follow-on entry is free. This can hold other connections' acknowledgments briefly, as the specification states.
     - hot, the message model
   * - S5
     - The first pass had no stop rule. A walk either ran every list to its tail, which breaks the latency bound, or stopped early and missed a resent packet whose old PSN sits behind newer records.
     - serious
     - A retx_on_list state bit. Without it and without a range the pass stops at the first unacknowledged record, with a range it stops past the range, and with it the pass runs to the tail.
     - stop_rule, lone (long list)
   * - S6
     - A send that overtakes the probe request lets the retransmitted packet give an RTT sample.
     - minor
     - Taken care of by S1. The probe names the PSN that is resent, and the resend carries the retransmission flag, which makes it RTT-ineligible.
     - stop_rule (send and probe ordering), rtt
   * - S7
     - Found by the pipeline model: an operation skips its read because its row is in the write buffer, and the idle port drains that row in the same cycle, so stage 2 has no state. Likewise a START in stage 2 counted as a bypass hit although it writes nothing.
     - serious
     - The drained entry stays readable for one cycle, and only APPEND and COMMIT in stage 2 count as hits (``w2_writes``).
     - the pipeline model, burst, random (seed 1)
   * - S8
     - Found by the hot run: each write buffer drained its lowest dirty entry first. A hot connection rewritten every other cycle kept the lowest entry and won every drain, the buffer stayed nearly full, walker-lane reads could not get the SRAM port, and every START and COMMIT waited behind one held op for hundreds of cycles while ``ack_ready`` stayed low.
     - serious
     - Drains rotate over the entries.
     - hot

Review of the first full pass
=============================

The flow and the routed databases of the first full passes (runs 15 to 23) were reviewed against
the plan's Closure section, from the run records, reports and databases. Each finding names the
run that shows it. Findings still open are also on the pending list.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 26 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The clock tree is the tool's with patches around it. At SS the register arrivals spread over about 200 ps, the tree builder puts clock gates on its macro tree apart from their registers, and the worst setup path (-218 ps, run 21) is a walker's request into the enable of ``u_state_pipe.u_w2_gate``, whose clock arrives a gated subtree ahead of its registers.
     - serious
     - Targets for skew (50 ps), insertion (400 ps), clock-pin slew (60 ps at TT) and the SRAM offset are stated in the specification and held by the project's clock check. Copies of each gate per leaf cluster (trial A) and gates moved onto the register leaves (trial C) were tried at the tree stage and did not help (run 26). A designed tree, with a trunk to the strip's centre, a branch to each region, gate copies per register cluster and balance by measured arrival, gives 58.1 ps of skew and 449.3 ps of insertion at SS at the tree stage, gate clocks 34.9 ps ahead of the registers' mean, and 3,524 hold buffers against 14,197; at global route its skew is 101.8 ps, as branches east of the centre detour round the state macros (run 29). Branches that climb over the state macros into a lane above them, region groups that never join two bays between the macros, and a balance on global routes of the whole design inside the tree stage take the skew at global route to 62.5 ps at SS and 50.3 ps at FF, with the latest register at 497.7 ps (run 32, variant H). Setup at global route is -146.0 ps on a walker's register-to-register path, against -103.5 ps for run 29's tree. Skew and insertion are still over the targets, and the tree has not been routed (open).
     - runs 26, 29 and 32; the clock check on run 28 (open)
   * - F2
     - The hub holds nearly all the logic while the bank groups' channels stay empty. Each bank's 950 arbiter and engine cells are placed 100 to 250 um from its macro (run 23's placement).
     - serious
     - Fences for each bank pair's logic were tried and stopped the global placer (GPL-0305 and GPL-0307, trial B in run 26). Still open.
     - run 26 (open)
   * - F3
     - Placement closed to -3.2 ps with ideal clocks, and setup lost about 64 ps between global route and the extracted routed wires (run 23: -137.4 to -201.4 ps), with no repair in between.
     - serious
     - A global-route stage of its own (``make groute``) repairs slew, setup to a 65 ps margin and hold to a 20 ps margin on the global routes' parasitics, read back as SPEF, in two passes. On run 29's tree one pass took setup from -103.5 ps (1,271 endpoints) to -166.6 ps (501), as the changed nets' routes came out far longer than their estimate, and a second pass to -75.9 ps (54); hold at FF then misses by 52.6 ps, so the stage repairs hold in both passes. On run 32's tree the stage takes setup from -146.0 ps (1,137 endpoints) to -67.2 ps (78) and hold at FF to met, in 76 minutes (run 33). What the stage's database loses to the extracted wires is not measured yet (open).
     - run 33 (open)
   * - F4
     - 639 pins over the 320 ps slew limit at SS on repair buffers' nets that span 90 to 110 um of the crossbar (run 21), with ``max_wire_length`` at 150 um.
     - minor
     - The placement estimate gives 107 to 178 ps of slew at 100 um for BUFx4 to BUFx12f drivers on M2 to M4, far below what the extracted nets show. On run 24's final database no buffer-driven net under 80 um of routed wire is over the limit and 81 longer ones are, so the global-route stage repairs to an 80 um wire length (4,545 buffers in 4,275 nets on run 29's tree, run 33). Not yet measured on routed wires (open).
     - run 25: 711 pins over at SS; run 33 (open)
   * - F5
     - The ECO routed every net again (run 21), and its routing of the changed nets alone stopped on DRT-1231 at a scan pin (run 23).
     - serious
     - The stage routes every net on a scan pin again from the start, besides the changed nets, and keeps the clock tree out of the repairs. It finishes in 56 minutes with 2 violations (runs 24 and 25), and sign-off's DRC and LVS pass on run 25. It still lengthens some rerouted nets (471 to two or more times their earlier length, run 25), which costs setup. A second ECO round repairs the routed result on its own extraction and routes its changes with 0 violations, but its routing again lengthens 105 of the 4,975 nets it routes again, and setup goes from -118.5 ps after its repairs to -223.9 ps (run 28). Nets whose cells only changed Vt lose their wires too (open).
     - runs 24, 25 and 28
   * - F6
     - Stages were redone by file date, so a new checkout made every stage stale and cost a five-hour rebuild.
     - minor
     - Every stage is keyed on the hashes of its inputs. Run 24 reused run 23's build folder from a new checkout. Detailed routing peaked at 29.7 GB with 12 threads (run 24).
     - runs 24 and 25
   * - F7
     - The own clock checks printed the port registers' skew and never failed, while the sign-off's port skew failed at 85 ps.
     - minor
     - The check fails on the specification's skew and insertion targets, with a failing case, and the port-register table is named a report, since sign-off judges port skew.
     - ``make test-check-layout``; run 24's final database fails it (301 ps of skew)
   * - F8
     - With one shift clock on both trees, the core's read data into ``u_ahb_slave.dbg_data`` missed hold by 70 ps at SS (run 21).
     - serious
     - Our shift-mode sessions timed no register behind a clock gate, because the kit's clock gates have their clock arc under a when condition that the timer drops with ``scan_en`` held at 1 (run 28); run 25's record had blamed the func ECO. The ECO's second round reads flop Liberty copies without that condition (``flow/icg_liberty.sed``) and repairs shift-mode hold after the func repair: -73.9 ps at SS (147 endpoints) to met, 534 hold buffers (run 28). The first round's shift-mode stage now reads the same copies (not yet run).
     - run 28's sign-off
   * - F9
     - 45 LVS shorts, VDD and VSS among them, from the 245 violations that the full reroute left (run 21).
     - serious
     - The ECO no longer routes every net again, and its routing stage ends with 2 violations (run 24). Sign-off's LVS and DRC pass on run 25.
     - run 25's sign-off
   * - F10
     - Each net of the designed tree was named after the cell that drives it. Read back from SPEF, the net's inner nodes (``core_clk_hub4_branch_1:12``) were taken for pins of that cell and dropped (STA-1652 on 625 tree nets of run 29's database), so a session that read the global routes' SPEF timed those nets without their wire. Extracted SPEF of such a tree was not checked, as none has been routed.
     - serious
     - Tree nets take the suffix ``_out``.
     - run 33

Tests of the frozen RTL at its ports
====================================

Tests at the block's ports on the frozen RTL, with eight and four walkers, and a reading of the flow found the faults below after the first full passes. Each has a testbench case that fails on the frozen RTL and passes on the repaired RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 26 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A burst of descriptors to a few connections, then none. The set-next of an old tail waits in the send path while the allocator's pick is on its bank, and the pick moves only when a descriptor is taken, so the old tail points to itself while the state names the new tail. Near full, with free records only in the picked banks, the links fill the link store, appends stop and ``snd_ready`` stays low with records free (seen for 650,000 cycles).
     - serious
     - The pick holds a link only in a cycle in which a descriptor is taken, so every link is written within a few cycles of the last descriptor.
     - full (bursts into three free banks, with a watch on ``snd_ready`` while records are free)
   * - P2
     - A descriptor every cycle to one connection of a state macro. A walker-lane operation that needs a read waits while the send lane reads the macro or the buffer is nearly full, and one that hits waits while the send lane bypasses, so the START of an acknowledgment waits until the scoreboard is full (3,515 cycles, and 5,521 over 8 or 16 connections of the macro).
     - serious
     - A walker-lane operation refused for 15 cycles has its turn: the send lane waits on that macro until it enters, at most 18 cycles after it reached stage 1.
     - hot (walks beside streams over one, 8 and 16 connections of a macro)
   * - P3
     - A state read of a streaming connection waits in the walker lane's stage 1 and holds every START and COMMIT behind it, and its waiting read takes the port from the drain (a loss 3,314 cycles late).
     - serious
     - A debug read waits apart from the lane, enters only in a cycle in which the lane offers nothing else, and reads only a port cycle that nobody else uses. Its own wait has no bound, and the interface specification says so.
     - hot (a walk beside a waiting state read; reads beside a four-connection stream)
   * - P4
     - A resend R is taken for connection X, whose list holds A, and an acknowledgment for X with cumulative PSN A's follows 1 to 3 cycles later. The walk reads A before A's link to R is written, takes A's null pointer as the end of the list and leaves R neither retired nor marked.
     - serious
     - The walker keeps the tail that its START showed and reads again a record with a null pointer that is not that tail. A START also waits for the APPEND of an earlier descriptor for its connection that the send path still holds.
     - burst (40 resends behind a lone tail)
   * - P5
     - A descriptor every cycle to connections 0 to 255 with an acknowledgment every fourth cycle: every rearm lands on deadline macro 0 (connection bits 9:8), 1.25 writes a cycle against one, so 750 sends per 1,000 cycles.
     - serious
     - The deadline macro follows the state macro (connection bits 1:0, row bits 9:4, lane bits 3:2), so a stream spread over the state macros is spread over the deadline macros too.
     - deadline (a stream over connections 0 to 255)
   * - P6
     - A resend to an empty connection, acknowledged: the list empties and retx_on_list stays set, because only a COMMIT field tied to 0 cleared it.
     - minor
     - The COMMIT whose tail check empties the list clears retx_on_list, and the unused field is removed.
     - stop_rule, and the state check of every run
   * - P7
     - An AHB access at the first ``fab_clk`` edge at which ``fab_rst_n`` is high is taken as a local access with no wait state while the reset synchronizer is still high (a core register read answers OKAY with stale data), and a DBG_ADDR write answered with ERROR after a core reset is still stored.
     - minor
     - The slave decodes such an access and holds it with wait states until it leaves reset, and DBG_ADDR is written only when its write completes with OKAY.
     - fab_reset and resets
   * - P8
     - The repair stages read the SDC before any parasitics, so the port budgets' reference register is chosen without wire delay, unlike sign-off.
     - minor
     - Every session that times or repairs reads its parasitics first.
     - run 35, through the global-route stage (its routed stages not yet run)
   * - P9
     - The workload run offered sends to 256 connections, while the specification's workload draws from all 1,024. On all 1,024 the frozen RTL gives 984 to 988 sends per 1,000 cycles, mostly record writes refused behind a link that went straight to its bank.
     - serious
     - The workload run draws from all 1,024 connections, and the allocator's pick avoids the bank of a link that arrives with none stored.
     - workload
   * - P10
     - Power-up with ``fab_rst_n`` low and the flops at random values. The repair of P7 forced ``ahb_readyout`` high only until two edges had seen the reset, counted by two flops without a reset, so at power-up they could already read two edges and ``ahb_readyout`` was low at the first edge (2 of 32 random starts in the fab_reset run). This fault came with the repaired RTL, not the frozen one.
     - minor
     - ``ahb_readyout`` is forced high by ``fab_rst_n`` itself while it is low, and two edges under the reset set the slave's ready flop, which keeps the port high until the first edge after the release. The synchronizer's first stage feeds only its second stage, because it can be metastable after the release.
     - fab_reset (random power-up state, seed 14), which fails on the RTL before the mend; the four-state check, which sees ``ahb_readyout`` unknown under the reset on that RTL's netlist; and sign-off's crossings check, which fails when the port is forced from the first stage

ECO plan review
===============

The Kit update and ECO section of the plan was reviewed against the installed kit's Liberty files
and the sign-off manual before any ECO was run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 26 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - OAI221, AOI32 and OAI32 exist only at xp5 or xp33, which the flow's own dont-use list bars, so OAI22x1 and AOI22 have no allowed one-for-one target.
     - serious
     - The ECO's dont-use list is the banned cells plus the flow's list less AOI32xp33, OAI32xp33 and OAI221xp5 (``make kit-update``, held by ``make check-kit-update``).
     - ``make test-check-kit-update``; run 27 left no banned instance, with 6,025 AOI22 and 1,806 OAI22 swapped to AOI32xp33 and OAI32xp33 with a joined pin, 508 to 221 cells with a tied input and 185 decomposed; run 30 (``make eco-kit`` on run 25b's final database) left none of its 22,876, with 5,975 AOI22 and 1,873 OAI22 joined, 428 tied and 248 decomposed, and ``make eco-check-banned`` holds it
   * - E2
     - The exposure counts the exempt swaps, not what the 8% limits (ties, decompositions, repair).
     - serious
     - The ECO on a routed or final database (``make eco-kit ECO_START_DB=...``, which replaced the trial rules of run 27) reports the changed share.
     - run 27: 5.91% changed on run 23's routed database, 5,431 of it hold buffers; run 30: 1.95% changed (2,720 of 139,761) on run 25b's final database after the ECO's repair, 716 of it buffers and 483 of those hold buffers (``make eco-check-changes``, with its failing case in ``make test-eco-checks``)
   * - E3
     - Vt changes of unbanned cells count against the 8%, while the plan fixed each banned cell's replacement.
     - minor
     - The swap chooses drive and Vt by slack.
     - run 27: the change count splits swaps, resizes (136), Vt changes (1,749), buffers (5,748) and ties (107); run 30 counts pin swaps too: resizes (196), Vt changes (1,405), pin swaps (57), buffers (716), ties (91), decomposition inverters (248) and clones (7)
   * - E4
     - Scaling only the layer RC leaves the ``set_wire_rc`` estimates and the extraction rules on the old capacitance.
     - serious
     - The kit-update script writes the layer RC, both ``set_wire_rc`` lines and the extraction rules, and a check fails unless exactly the M2 to M5 capacitance rose by 10%.
     - ``make check-kit-update`` and its failing cases; in run 30 every extraction of the ECO (start, routed and final) and the sign-off level's three corners use the updated rules
   * - E5
     - A frozen table that keeps logic, netlist or placement fails on the planned swaps themselves.
     - minor
     - The ECO level keeps ports, pins, pin order, outline and the clock tree.
     - ``signoff/boninite_scb_eco.toml`` (level ``boninite_scb_eco``); in run 30, ``frozen`` passed all five items, and ``equiv`` and ``rtl`` passed, on the repaired database filled as the final step fills it (1,062 cells added, none removed, 7,340 moved), before its changed nets were routed
