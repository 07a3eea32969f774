==============================
Captivator-PTR design review
==============================

1 Review
========

The plan was reviewed against the statement of work by reading and
calculation, in two rounds. Each fault was reported only with a failing case
that shows it, worked step by step through the plan. The plan was then fixed,
and the specification (doc/specification.rst) holds the fixed version. Rows 1
to 10 come from the first round and rows 11 to 16 from the second. A third
round read the change that the first full pass of the layout brought (a
shared deskew pool for the offset-pointer burst, since dropped, and the fixed
outline), and rows 17 and 18 are its findings that apply to the design as
built. All faults are fixed except rows 11 and 17, the known limit of the
specification's section 6.2, and row 3, whose latency target stays missed
(specification, section 4.3). The clock gating of release 1.1
(specification, section 8.2) had the same review: rows 19 and 20 were found
while the change was planned, and rows 21 to 23 by one more reading of the
written plan against the statement of work alone. Row 24 came from the unit
proof against release 1.0 (record ``equiv_release``, section 3), in which a
row enable that was right in every state reached from reset kept the proof
open. The plan of release 1.3 was reviewed in the same way, and its findings
are given in section 3.

2 Findings
==========

The findings are listed in the table below, with the test or run that covers
each one.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 30 7 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Status
     - Covered by
   * - 1
     - Every TU-12 changes in one frame, all AU-4 pointers equal, three lanes
       6 us ahead of the fourth. The deep lanes grow by 84 words, not 72, and
       the budget left out the minimum release depth (3 words with whole-entry
       reads), the drift of up to 3.9 words per frame and an AU-4 H2 stall of
       about 96 cycles. Peak fill reached 1,024 of 1,024 words.
     - blocker
     - Budget restated as 933 + 84 + 1 + 0.5 + 1 = 1,020 words. Partly filled
       entries are read from the packing register, the release depth is set
       every row, AU-4 decisions come from flops, and a lane that would still
       overflow is realigned alone with an event.
     - fixed
     - Bench run of this case, reporting the peak deskew depth of every lane.
   * - 2
     - Same burst. Issue stopped only when the TU-12 write queue was full, so
       the four words already past issue added writes 17 to 20, which were
       lost. Those TU-12s kept a stale pointer.
     - blocker
     - Issue stops while the queue occupancy plus the words in flight could
       fill the queue.
     - fixed
     - Same bench run, with an assertion that no context write is dropped.
   * - 3
     - An increment in the fourth word of a deskew entry, counted from the
       SRAM's read data, reached the port after 10 to 22 cycles against 8. An
       H2 word also waited for a second AU-4 context read, and two events of
       one word left one cycle apart.
     - blocker
     - AU-4 increment, decrement and NDF are decided from per-AU-4 flops,
       and the event queue takes up to four pipeline records per cycle. The
       stall and the spread are gone, but the head and issue registers keep
       a TU-12 record 10 cycles behind the buffer read without contention.
     - open, missed by 2 cycles
     - Bench measurement of the pointer-to-event latency for a word in each of
       the four entry positions and for both bytes of a word. The latency
       check (``make latency``) probes the deskew buffer reads, the issue
       register and the event port during the bench's latency run. In run
       ``latency_buffer_read`` the TU-12 records took 10 cycles from the
       buffer read (1,008 records) and the AU-4 records 7 (9 records).
   * - 4
     - ``event_ready`` and ``demap_ready`` fed only a flop, so a record was
       sent twice or valid dropped every other cycle. At half rate the
       all-TU-12 burst needs about 2,000 records of buffering, which no macro
       holds.
     - serious
     - Each ready drives its output stage's load enable through a small
       buffer tree, with about 0.4 ns left after the 0.70 and 0.75 ns input
       budgets.
     - fixed
     - Bench runs with ready toggling every cycle and held low for a long
       time, checking that no record is lost or repeated. Sign-off timing of
       the ready paths.
   * - 5
     - ``mgmt_rst_n`` pulsed while the core side waited for a free slot. The
       next read was answered by the old write's acknowledge, with data that
       was never read.
     - serious
     - Requests carry a sequence bit that the acknowledge returns. After a
       mgmt reset nothing is issued until a synchronized core-idle level
       shows.
     - fixed
     - Bench test of ``mgmt_rst_n`` alone during a stalled access, then an
       access in the first cycle after the reset ends.
   * - 6
     - ``line2_lock`` low for 10 words, or ``rx_rst2_n`` alone. The framer
       counted words, not time, so every later word was labelled 10 words
       early. False B1, B2, B3 and BIP-2 errors and invalid pointers followed
       for four frames.
     - serious
     - The first word after lock or reset returns carries a gap flag through
       the elastic buffer. The framer goes out of frame at once and the lane
       leaves alignment.
     - fixed
     - Bench tests of a lock drop and of ``rx_rstN_n`` alone in mid-traffic,
       checking that no error count moves before the OOF.
   * - 7
     - The kit's Verilog views OR a write into the old word (a decrement from
       70 stored 71, deskew data corrupt after one wrap). The register file
       view is single-port and the 64x28 view is empty.
     - serious
     - LEF and Liberty are used as they are. Each wrapper has its own
       behavioural model with the LEF pin names, overwrite on write, and the
       register file's mask and read-during-write result stated.
     - fixed
     - Bench runs over a deskew wrap and a TU-12 pointer decrement. Sign-off's
       check of LEF, Liberty and model pins.
   * - 8
     - The south-east region had about 3,500 um2 left after the demap buffer,
       for the demapper (about 2,400 um2 with scan flops) and the event queue.
       Local density came to about 80%.
     - serious
     - Every region is sized to at most 60% of its free area. Demap match and
       staging move to the centre region beside bank 0, and only the output
       stages stay in the south-east.
     - fixed
     - Floorplan check script (region densities) and the congestion map of
       the first placement.
   * - 9
     - ``core_rst_n`` pulsed for 5 ns. The elastic read pointer cleared (two
       Gray bits at once) while the rx side missed the pulse or sampled it
       mid-change, so six words were read again or the buffer looked full.
     - minor
     - The elastic buffer is cleared by a handshake. Each side holds its
       pointer and synchronizers clear until the other acknowledges, and the
       core reset is stretched to three rx cycles before it crosses.
     - fixed
     - Bench tests of ``core_rst_n`` alone and ``rx_rstN_n`` alone in
       mid-traffic, checking occupancy and that no word is repeated or lost.
   * - 10
     - The outline was sized from the netlist before the scan swap, so
       placement would start at 54 to 55% instead of 52%.
     - minor
     - Utilization counts every flop at its scan twin's area.
     - fixed
     - Floorplan check script (utilization within a point of 52%).
   * - 11
     - Even AU-4s at pointer 0, odd ones at pointer 21 (63 columns later),
       every TU-12 changing. One bank needs a read and a write in every word
       for 1,008 words per lane, not 504, at 0.5 word per cycle. The deep
       lanes grow by 168 words and need 933 + 168 + 2.5 = 1,104 of 1,024.
     - serious
     - None in the design. It keeps the stall and the realignment: issue stops
       while the write queue could fill, and a lane that would overflow is
       realigned alone with an event. A deeper buffer needs a larger macro in
       all four lanes, for a case in which every TU-12 changes in the same
       multiframe.
     - open, known limit
     - Bench run of this case, reporting peak depths and realignments. If it
       fails it is listed as a miss.
   * - 12
     - ``lineN_lock`` low for 50 ms. No word reaches the framer, so no OOF is
       reported, and the last 933 words stay in the deskew buffer until the
       line recovers.
     - serious
     - Lock is synchronized to ``core_clk``. Its fall raises a lock-loss event
       at once, and the words left in the lane's buffer are released at the
       line rate.
     - fixed
     - Bench test of a long lock loss, checking the event's stamp and that the
       pointer events of the last 6 us are still reported.
   * - 13
     - AU-4 run counts were not cleared by a good pointer, because the
       context was touched only on anomalies. Isolated invalid pointers added
       up to a false LOP, and an AIS exit to the old pointer was never
       counted.
     - serious
     - A run-live flop per AU-4 is cleared by any pointer that ends a run. In
       AIS and LOP every pointer goes to the context.
     - fixed
     - Bench tests of isolated invalid pointers between good ones (no LOP)
       and of an AIS exit to the old pointer (``EV_AU4_NEW_POINTER``).
   * - 14
     - All four lines enter AU-AIS together. The single-port AU-4 context
       needed 128 accesses in about 41 cycles.
     - serious
     - Each AU-4 keeps a pending bit and its received H1 and H2 in flops. A
       two-stage engine starts one AU-4 every two cycles, the single port
       alternating between read and write. Measured 2.25 cycles per AU-4:
       all 64 served within 142 cycles of the first state write, and the
       longest wait from H2 to state write 114 to 118 cycles, before the
       payload starts about 247 cycles after H2.
     - fixed
     - Bench test of AIS on all 64 AU-4s in one frame, checking 64 AIS records
       and no lost anomaly. Probe on the bench's AU-4 case run at RTL 7c1320c
       for the service figures.
   * - 15
     - Lines at different rates. Stamps made of frame number and word
       position drift apart by 3.9 words per frame, so they are not on one
       timebase.
     - serious
     - A free-running ``core_clk`` counter is latched as each lane's frame
       start enters the deskew buffer. Each event's stamp is derived from it
       and the word position.
     - fixed
     - Bench test with lanes at +100 and -100 ppm, comparing the stamps of
       events at the same line time across lanes.
   * - 16
     - No rule said what happens when the event FIFO or a demap ring is full.
     - serious
     - Full queues never stall the core. The event FIFO drops new records,
       counts them and sends a loss record when space returns. The AU-4
       context engine never waits on the event output, and its record is
       dropped and counted when the previous one still waits for an entry. A
       full demap ring drops the block and counts a loss for its channel.
     - fixed
     - Bench runs with ``event_ready`` and ``demap_ready`` held low, checking
       the loss record, ``EVENT_LOST`` and ``DEMAP_LOSS``, and that word issue
       never stops.
   * - 17
     - Lanes 0 to 2 933 words ahead of lane 3, even and odd AU-4 pointers 63
       columns apart, every TU-12 changing. With one shared pool of 4,096
       words, aligned lanes release their spans together, so 4,032 span words
       arrive in 5,185 cycles while the core passes 2,593. The pool then holds
       2,807 + 4,032 - 2,593 = 4,246 words in any order of issue.
     - blocker
     - The pool was dropped and the per-lane buffers kept. The case is a known
       limit of the memory list (specification, section 6.2, with every
       design tried). Its best figure is a lead of 5,252 ns (816 words), where
       every lane peaks at 1,020 words.
     - open
     - Bench run ``burst_offset``, kept as written and listed as a miss.
       Record ``burst_offset_probe`` for the largest lead that passes.
   * - 18
     - The peak depth field of ``LANE_OCCUPANCY`` saturates at 1,023 words,
       so a full lane of 1,024 words cannot be told from one just below.
     - minor
     - The interface states the saturation (section 6.3 of
       doc/interface.rst). The full lane is marked by ``EV_DESKEW_OVERFLOW``,
       raised when the next word finds it full.
     - fixed
     - Bench run ``burst_offset`` reads the field and the event (1,023 on
       lanes 0 to 2 with the event); record ``burst_offset_probe`` reads the
       field on every lane up to the limit.
   * - 19
     - A pipeline stage that has no RTL enable, gated by its own valid. A
       host reads TU-12 entry E in a free slot while ``stage4_valid`` is 0, so
       TU-12 stage 5 keeps the last pipeline byte's context. The host gets
       another TU-12's word, and the write-back merges that word's V1 fields
       into E. A counter read-to-clear in a free slot likewise returns row
       Q's stale count as row R's and clears half of Q.
     - blocker
     - Stages without an RTL enable stay ungated, TU-12 stage 5 and counter
       stage 2 among them (specification, section 8.2). No gate of the
       design sits on such a stage, so no gate can drop a free-slot access.
     - fixed
     - No directed test is needed while no such stage is gated. The bench's
       ``collisions`` run, on the gated RTL, writes and reads back the
       contexts of TU-12s of an even and an odd AU-4 (both banks) as their
       V bytes pass, and reads the REI counter of AU-4 9 twenty times while it
       counts, each compared with the model.
   * - 20
     - The plan put the framers (4,092 flip-flops) on ``rx_clkN`` and counted
       the demap's 3,093 flip-flops as arrays. The framers run on
       ``core_clk`` and load on ``word_accept``, and the demap ring shifts
       every cycle, so the saving was estimated on 7,185 misplaced
       flip-flops.
     - major
     - The table of section 8.2 was rebuilt from the netlist of release 1.0:
       framers gated on ``word_accept`` in ``core_clk``, the demap ring not
       gated, and the goal of 81 mW checked again against the flip-flops that
       load under an enable.
     - fixed
     - Power of the workload run by group before and after, in run
       ``release_1_1`` (sequential 25.4 to 10.1 mW, clock network 12.3 to
       4.9 mW).
   * - 21
     - Gate enables are timed before the tree with ideal clocks, so the gate
       and its flip-flops see one edge and the 60 to 90 ps that the gate's
       earlier clock costs do not show. An enable accepted at the 5% bar of
       placed timing (-62.5 ps) would end near -120 to -150 ps after the
       tree. The event FIFO's row enable was feared to be long (ranking five
       records, adding to the write pointer, decoding 32 rows), and
       registering it would move the TU-12 record to cycle 9.
     - serious
     - Every enable is built from registers with a short decode. The event
       FIFO's row enable is the registered ``stage_write`` and
       ``stage_entry`` compared with the row, so the ranking lies a cycle
       earlier. The layout flow's repair sees the gates' enable checks as
       timing checks like any other, and each stage reports the worst
       enable and test enable check with its path.
     - fixed
     - Sign-off slack at every corner, gating checks included, and the
       gating report of the final stage in run ``release_1_1`` (worst
       enable setup +214.8 ps at SS, hold +54.5 ps at FF); the latency run
       on the gated RTL (8 cycles from the issue register).
   * - 22
     - The gate adds a stage to every gated clock path. With the SLVT tree
       of release 1.0 at 269.5 ps and 38.5 ps of skew before routing, a gate
       delay over 41.5 ps fails the skew limit if the gated sinks are left
       late, and one over 59.5 ps fails the insertion limit if every other
       sink is delayed to match. The plan gave no delay for the gate and no
       trial of the tree.
     - serious
     - The gated netlist was built through the tree before release. The
       tree builder first hung each gate on a root buffer over two to four
       leaves and delayed the rest of ``core_clk`` to match. Sink clusters
       of up to 64 pins within 100 um now put the flip-flops of a gate on one
       leaf buffer, and the gate takes the place of a leaf level.
     - fixed
     - ``make clock_check`` on the final stage, every flip-flop and SRAM
       clock pin behind the gates counted, in run ``release_1_1``
       (``core_clk`` 247.7 ps of insertion and 30.0 ps of skew).
   * - 23
     - The table of release 1.0's power listed internal, switching and
       leakage power beside the groups, so its rows summed to 101.4 mW, and
       10% off that sum would have set the goal at 91.3 mW.
     - minor
     - The table gives the four groups (macros, sequential, clock network,
       combinational), which sum to 90.1 mW, and names the kinds of power
       apart.
     - fixed
     - Power by group before and after in run ``release_1_1`` (90.1 mW to
       66.6 mW).
   * - 24
     - The AU-4 interpreter proved against its release 1.0 unit, gates read
       as enables, from a reset of four ticks. Each row enable named
       ``update_h1``, ``update_h2``, ``update_j1`` and ``update_h4`` alone,
       and covered the writes of ``update_pointer``, ``update_new_data`` and
       ``update_enter_normal`` only because these are never set without
       ``update_h2``. The checker did not find that relation and ended
       without an answer at 1,397 s of 1,800 s (run ``equiv_units``), so
       the proof against release 1.0 could not close on that unit.
     - minor
     - The row enable names the three flags as well, so it lists every
       update stage flag that writes the row. No load changes, since the
       three flags are never set without ``update_h2``.
     - fixed
     - Run ``equiv_units_1_2``: the AU-4 interpreter is proved equivalent
       to its release 1.0 unit in 31 s, and the six other units and the
       wiring check pass. In the same run the sign-off bench passes its six
       runs on the changed RTL, and ``burst_offset`` fails as listed.

3 Release 1.3
=============

Release 1.3 made a register write to a TU-12 context exact in all 39 bits,
planned as an ECO on the layout of release 1.2. Its plan was checked with
failing cases against the frozen release and its sign-off, and the findings
are listed in the table below, numbered on from section 2. The ECO ran at
commit 5ad39b0 (``eco/``) and was not released. Release 1.4 takes the change
into the RTL and the bench and lays the block out again, so rows 26 and 27,
which bear only on the ECO's build and sign-off, no longer apply to the
design, and rows 25, 28 and 29 are closed by the runs of release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 30 7 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Status
     - Covered by
   * - 25
     - Collisions run, TU-12 20 of AU-4 37. A V1 stores class NDF enabled,
       and the bench then writes the entry with bits [30:27] at 0000 and
       0100 in turn, inside the frame before the V2. With exact writes the
       V2 sees class invalid or normal and sends no ``EV_TU12_NEW_DATA``
       record. The run fails on the RTL and both netlists, and the
       statement of the port interface (section 7) that the record is sent
       in either order no longer holds.
     - serious
     - Section 7 of the port interface is restated. A write between a V1
       and its V2 decides that V2 from the written fields, and its record
       can change or not be sent. The bench takes the records of that
       TU-12 as free from its first write in that window.
     - fixed
     - The collisions run before and after the bench change (runs
       ``bench_eco_on_1_2`` and ``bench_eco``), and on the RTL of release
       1.4 and both its netlists (runs ``bench_merged2`` and
       ``release_1_4``).
   * - 26
     - A change made in ``rtl/`` itself changes the synthesis stamp. A
       clean make then synthesizes and lays out the block again, the base is
       no longer release 1.2, and the ECO stage finds the select already in
       the netlist.
     - blocker
     - ``rtl/``, ``tb/``, ``constraints/``, ``flow/`` and ``design.json``
       stay frozen as at df409a6. The RTL and bench changes are patches in
       ``eco/``, applied to a copy.
     - fixed in the ECO at 5ad39b0; does not apply to release 1.4
     - The sign-off lock on those files and ``make base-check`` at 5ad39b0
       (runs ``eco_context_write`` and ``trial_1_3``). Release 1.4 changes
       ``rtl/`` and is laid out again.
   * - 27
     - With the configuration of release 1.2, the reference netlist
       (``files.synth``) is that of release 1.2 and the stage judged is
       ``final``. Equivalence fails at ``register_word[30:27]``, the
       gate-level runs test the old netlist, and DRC, LVS, power, views and
       GDS judge or ship the layout of release 1.2.
     - blocker
     - An ECO configuration of its own, with the patched copy as the
       design, a synthesis of the patched RTL as ``files.synth``, the ECO
       stage as the layout, a frozen-layout table from the final database
       of release 1.2 and goals of its own. ``make signoff`` passes the ECO
       stage to the views, the GDS and the project's own checks.
     - fixed in the ECO at 5ad39b0; does not apply to release 1.4
     - The frozen-layout check of the ECO configuration (run
       ``trial_1_3``). Release 1.4 is judged by the block's own
       configuration on its own layout.
   * - 28
     - The unit proofs against release 1.0 read the current
       ``tu12_interpreter``, which differs at ``register_word[30:27]``
       after the change, so the ``release_units`` step of ``make signoff``
       fails.
     - serious
     - Those proofs take the RTL of release 1.2 (df409a6), the last whose
       function is that of release 1.0, so they judge the clock gating and
       not the function changed since. In the ECO one more proof compared
       the patched unit with the frozen one.
     - fixed
     - ``make equiv-release-units`` on the RTL of release 1.2 (run
       ``release_1_4``). The ECO's unit proof, whose differing points had to
       be ``register_word[30:27]`` alone, ran at 5ad39b0 (run
       ``equiv_eco_unit``).
   * - 29
     - A wrong ECO that wires ``register_word[30:27]`` straight to the port
       data passes every planned check, because the bench's half-1 writes
       carry zeros in port bits [30:27]. A half-1 write during a restore
       would then clear the V1 fields.
     - serious
     - A new check writes half 1 alone on both banks, with port bits
       [30:27] not zero and different from the entry, after which half 0
       must read back unchanged.
     - fixed
     - The new check on the RTL and both netlists (runs ``bench_eco`` and
       ``trial_1_3``, and ``bench_merged2`` and ``release_1_4`` on release
       1.4).
