..
   ============================================================================
   repairs_1_4.rst
   Five faults of the release 1.3 RTL, their checks and repairs
   ============================================================================

====================================================
Runs tb_final_on_e412ade and bench_merged2: repairs
====================================================

1. Setup
========

The RTL of release 1.3 (e412ade: release 1.2 with the exact context write)
showed five faults at the ports. Each got a check in the bench, written from
the specification and the port interface, and a repair in the RTL. The bench
runs below are ``signoff run signoff/ptr_analyzer.toml --only
lock,design,bench``, each in a build folder of its own.

=========================  ====================================  ======================================
Run                        Sources                               Verdict
=========================  ====================================  ======================================
``tb_base_e412ade``        RTL and bench of e412ade              six runs pass, ``burst_offset`` fails
                                                                 as listed (21 errors)
``tb_final_on_e412ade``    RTL of e412ade, bench of da1cb84      resets, ready, burst and latency fail
                                                                 on the new checks
``bench_merged2``          RTL and bench of 0edae5b              six runs pass, ``burst_offset`` fails
                                                                 as listed (12 errors)
=========================  ====================================  ======================================

The seven runs took 597 s of simulation in ``tb_base_e412ade`` and 825 s in
``bench_merged2``. The new checks add 36 core cycles to the burst run, about
250 us to the resets run, 2.6 us to the ready run and 1.39 ms to the latency
run (1,002,380 to 2,116,075 core cycles), which stays shorter than the
collisions run (3,001,799 cycles).

2. Faults, causes and repairs
=============================

The table below gives each fault with its cause and repair.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Fault
     - Cause
     - Repair
   * - TU-12 context reads during the all-TU-12 burst of specification 6.1
       push the deep lanes to 1,021 to 1,023 words
     - In ``tu12_interpreter`` a pending register read took a free cycle of
       its bank ahead of the write queue, whose pop needed no register read
       pending, so the queue held word issue longer
     - A register read waits while its bank's queue holds an entry, and the
       queue pops in every free cycle that no sweep or register write takes
       (470fe3a)
   * - An ``AU4_STATE`` word written back after the H4 makes the next VC-4
       repeat the written phase
     - In ``au4_interpreter`` a register write also loaded ``next_phase``
       and ``next_known``, over the phase that the H4 had announced
     - A flag per AU-4, set by the H4 and cleared by the next J1, keeps a
       write from loading the next phase once the H4 has set it (560b644)
   * - A read in flight when the core enters reset is acknowledged with 0
     - The core reset cleared ``answer_sequence`` and ``answer_rdata`` while
       the answer was still in the mgmt synchronizer
     - Both fields have no reset, and the core side takes no request in its
       first 12 cycles after a reset. An answer already crossing is
       delivered with its data at one of the first three ``mgmt_clk``
       edges of the reset (port interface, sections 6.1 and 10.3, 098e73c)
   * - After a break in a lane's words, B3 errors and REI are counted for
       its AU-4s
     - ``au4_interpreter`` kept the B3 stage, the multiframe phase and the
       V1 flag across the break, and the TU-12s kept their partial BIP-2
       sums
     - The first word of each new deskew session restarts the lane's
       per-AU-4 state, so the phase is unknown until the next H4, and the
       first V5 of each TU-12 after the break is not checked (61a98f3,
       1baf182)
   * - The first V5 after a TU-12 NDF is checked when V2 decisions come
       before it
     - Stage 5 took the V5 as the first one only while the hold-off count,
       which every V2 decision advances, was 0
     - The TU-12 context holds a flag of its own (bit 31), set by an NDF or a
       new pointer and cleared at the first V2 after the V5 (59fd89a)

3. Checks, failing first
========================

Each check prints its label in its pass and error lines. The lines below are
from ``tb_final_on_e412ade`` (failing) and ``bench_merged2`` (passing).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Check, run
     - RTL of e412ade
     - RTL of 0edae5b
   * - ``burst with context reads``, burst run (lanes 0 to 2 930 words
       ahead, context reads back to back, LANE_OCCUPANCY every 50 reads)
     - ``3 EV_DESKEW_OVERFLOW records on lane 0, first at 568304.6 ns``,
       ``lane 0 peaked at 1023 words, above 1,020``, the same on lanes 1
       and 2
     - ``9821 reads, peaks 1016, 1016, 1016 and 703 words, no deskew
       overflow``
   * - ``phase restore``, latency run (AU4_STATE of 62 AU-4s read and
       written back every 5 us for 150 us)
     - ``AU4_STATE 0 phase 0 held for 133.9 us``, ``phase wrong on 62 of 62
       AU-4s``, BIP-2 errors of 61 AU-4s off the model (3,373 counted)
     - ``1875 AU4_STATE words of 62 AU-4s written back over 150 us, 682
       phase steps read, each by one``, counts as the model's
   * - ``read across core reset``, resets run (20 reads of ID, core reset
       5 to 14 core cycles after reg_req, 10 cycles long)
     - ``delay 8: ID read 0x00000000, acknowledged at 12099.0 ns, core in
       reset from 12088.3 to 12100.8 ns``, 14 such lines
     - ``20 ID reads exact, 20 in flight at the reset, 14 acknowledged in
       its first three mgmt_clk edges``
   * - ``break B3 and REI``, resets run (rx resets) and ready run (lane 1
       without lock for one word, lane 2 for ten)
     - B3 errors of 64 of 64 AU-4s off the model (244 counted), REI of 35;
       in the ready run B3 on 32 AU-4s, BIP-2 on 11, REI on 32
     - ``B3, BIP-2 and REI counts of 64 AU-4s as the model's`` (rx reset),
       ``of 32 AU-4s`` (lock loss)
   * - ``first V5``, latency run (63 TU-12s of AU-4 1 take an NDF to
       pointer 35, H4 phases 0, 1, 0, 1, 0, 1, 2, both BIP-2 bits of the
       first V5 inverted)
     - ``BIP-2 errors of 1 of 1 AU-4s off the model, 126 counted on them``
     - ``counts of 1 AU-4s as the model's``

The read across a core reset first required that reg_ack never rise inside
the reset. The repaired register port delivers an answer that is already
crossing at one of the first three ``mgmt_clk`` edges of the reset, since a
synchronous design cannot withdraw a level that the mgmt side has already
sampled, and the port interface states that outcome. The check was then set
to that rule: an acknowledge inside the reset after its third ``mgmt_clk``
edge fails, and so does any read other than 0x50545201.

On the repaired RTL before 1baf182, the ready run still counted BIP-2
errors on 11 AU-4s after the one-word lock loss (73 counted, first AU-4 16
read 1). Those were the first V5s after the break, whose VC-12s the break
had cut, and 1baf182 leaves them unchecked. The run ``burst_offset`` at the
known limit of specification 6.2 now fails with 12 errors instead of 21,
because the lanes that overflow restart. The model does not follow that
restart, so it also expects 2,016 TU-12 records that the design does not
send. With the context reads through it, the offset burst passes up to a
lead of 5,252 ns (816.8 words) and fails from 5,258 ns (``make burst_probe
BURST_DELAYS="4800 5000 5100 5200 5252 5400" BURST_RESOLUTION=4`` at
0edae5b), as it did without them.

4. Not checked
==============

* The burst traffic is reads only, of one seed, and the values read are not
  checked. Context writes through the burst (the case of one half-1 write
  every 2,000 core cycles) are not in the bench.
* The phase restore runs where no demap channel is enabled, writes back only
  unchanged words, and leaves AU-4 1 and lane 2 AU-4 0 out. Which writes land
  between an H4 and the next J1 follows from their density, not from timing.
  Its model expects no effect from a save and restore, also when a J1 of the
  AU-4 falls between the read and the write, where the write sets the older
  phase as specified. At the bench's rates no write falls so, but at the
  nominal rate (``+latency_pace``, record ``latency_ports``) two do, and the
  check fails on them.
* The read across a core reset uses ID alone, whose value is the same before
  and after the reset, one reset length and one clock phase. No write and no
  memory register cross a reset in it.
* The break checks cover an rx reset and lock losses of one and ten words.
  OOF from framing errors, a lane disable and enable, and a dropped deskew
  word are not driven. Events and demap bytes of a broken lane are not
  predicted, and counts are exact only on a clean line.
* The first V5 case covers one AU-4, pointer 35 and the NDF alone, not
  entry into NORMAL or a new pointer, and not its REI.
* After the AU-4 suspends TU-12 interpretation (AIS or LOP) and returns to
  NORMAL, the TU-12s keep their partial BIP-2 sums. The RTL, as read,
  holds nothing that leaves their first V5s unchecked, and no check drives
  that case.
