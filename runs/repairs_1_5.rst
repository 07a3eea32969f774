..
   ============================================================================
   repairs_1_5.rst
   Two V5 BIP-2 faults of release 1.4, their checks and repairs
   ============================================================================

=============================================
Runs bench_on_697dd4c and bench_1_5: repairs
=============================================

1. Setup
========

Release 1.4 (db7195e, RTL unchanged up to 697dd4c) chose wrongly which V5
BIP-2 checks it leaves out, in two ways. Each got checks in the bench,
written from specification 3.5, and a repair in the RTL. The bench was
compiled in the simulator's two-state mode outside the build (as the
``burst_probe`` target does) and each run was started with its ``+test``
option, seven side by side.

=======================  ===========================================  ==========================================
Run                      Sources                                      Verdict
=======================  ===========================================  ==========================================
``bench_on_697dd4c``     RTL of 697dd4c, bench of release 1.5         latency, workload and ready fail on the
                                                                      new checks
``bench_1_5``            RTL and bench of release 1.5                 six runs pass, ``burst_offset`` fails
                                                                      as listed (7 errors)
=======================  ===========================================  ==========================================

Run ``bench_1_5`` was made on the bench of bc5c113 and the RTL of 5bac8e3,
which the release commit 73160a2 holds unchanged but for a comment of the
bench. The whole sign-off run of the release, ``release_1_5``, ran the same
bench again (record ``release_1_5``).

2. Faults, causes and repairs
=============================

The table below gives each fault with its cause and repair.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Fault
     - Cause
     - Repair
   * - The first-V5 mark of a TU-12 follows the phases seen between V2s, not
       the V5. After an H4 that repeats or jumps, later V5s go unchecked.
       After a justification moves the V5, the first V5 can be checked
     - ``tu12_interpreter`` cleared context bit 31 (``first_v5``) at a V2
       when ``since_v2`` showed a VC-4 of the phase of the V5 at the stored
       pointer since the last V2, which stands in for "the first V5 has
       passed" and is not it
     - Every V byte (V1 to V4) is a context writer. It clears the mark when
       the V5, at the pointer in force in the previous VC-4, lay in that
       VC-4, whose phase and whether it was known ``au4_interpreter`` now
       keeps per AU-4 (``previous_phase``, ``previous_known``). A V3 that
       carries the V5 after a decrement clears it itself. ``since_v2`` is
       gone (0e78d47, 844f78e)
   * - After an AU-4 returns from AIS or LOP, the first V5 of each TU-12 is
       checked over a VC-12 whose bytes were never summed whole
     - ``au4_interpreter`` set ``cut_phases`` only at a lane restart
     - ``cut_phases`` is set by every cut of specification 3.5: a lane
       restart, any NDF, a state write of the context engine (AIS, LOP,
       NEW_POINTER) and an ``AU4_STATE`` write. The J1 that ends the VC-4 of
       the cut clears no phase (73427a0, d47aecd, 5bac8e3)

3. Why the V5 does not write the mark
=====================================

Clearing the mark with a context write at the first V5 itself was built
first (86194cc). It needs a write queue of 19 entries, since a V5 is known as
a writer only in stage 6, and it passed the bench with the same deskew peaks.
It was replaced because it doubles the write span when every TU-12 changes
to a pointer whose V5 follows the V bytes at once (pointers 0 to 2 after a
V2, 105 to 107 after a V1 whose fields change). Both bytes of each word then
need a read and a write for 1,008 words of every lane instead of 504, which
is the case of specification 6.2 and needs about 1,104 words of deskew
depth, against the 1,020 that specification 6.1 provides for a change of
every TU-12. The bench does not drive those pointers, so no run showed it.

With the V bytes as writers, a V3 or V4 byte writes only to end the mark,
and each VC-4 keeps one write span, at its V bytes. Register reads and
writes of a context entry wait for V3 and V4 bytes of the TU-12 as they did
for V1 and V2. The queue stays at 16 entries, and the hold rule of
specification 5.3 is unchanged but for the bytes it counts.

The first form of the cut repair (73427a0) let the J1 that ends the VC-4 of
a cut clear that VC-4's phase, as after a lane break, where the phase is
unknown until the next H4. When the phase stays known (an NDF or a new
pointer in NORMAL, an ``AU4_STATE`` write) the VC-4 of the cut is not whole,
and a TU-12 whose V5 came before the cut in it had its next V5 checked. The
check of an ``AU4_STATE`` write in NORMAL counted 150 errors where 126 were
due. A flag per AU-4 (``cut_fresh``) now keeps that J1 from clearing a
phase. A TU-12 whose V5 lies after the cut in that VC-4 then has that V5 and
its next one unchecked, which specification 3.5 states. Marking the cut's
position in the VC-4, to check that next V5, would cost about 14 flops per
AU-4 and a compare on every byte, and was not built.

4. Checks, failing first
========================

Each check holds the AU4_COUNTERS1 BIP-2, B3 and REI fields of its AU-4s to
the bench's model, which follows specification 3.5. The table gives each
check, its run and its failing line in run ``bench_on_697dd4c``.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Check
     - Run
     - Line on 697dd4c
   * - an H4 that repeats phase 2 after an NDF to pointers 36 to 69, with
       errors in the first and second V5
     - latency
     - ``repeated phase 2, second V5 after the NDF: BIP-2 errors of 1 of 1
       AU-4s off the model, 0 counted on them; first AU-4 1 read 0, expected
       58 to 68``
   * - phases alternating 0 and 1, an NDF to a pointer in phase 2 or 3, then
       a decrement to 34, with errors in the first V5
     - latency
     - ``decrement without phase 2, first V5 after the NDF: BIP-2 errors of
       1 of 1 AU-4s off the model, 126 counted on them; first AU-4 20 read
       126, expected 0 to 0``
   * - four frames of AU-AIS on lane 2 and nine invalid pointers on lane 3,
       the return, and no error sent from a read while all are out
     - workload
     - ``return from AIS and LOP, first V5s: BIP-2 errors of 32 of 32 AU-4s
       off the model, 2037 counted on them; first AU-4 32 read 59, expected 0
       to 0``
   * - ``AU4_STATE`` read and written back in NORMAL, errors in the first and
       second V5 of every TU-12 after it
     - ready
     - ``AU4_STATE written back in NORMAL, first and second V5 after it:
       BIP-2 errors of 1 of 1 AU-4s off the model, 252 counted on them; first
       AU-4 8 read 252, expected 120 to 120``
   * - an AU-4 NDF to its own pointer in NORMAL, the same errors
     - ready
     - ``AU-4 NDF in NORMAL, first and second V5 after it: BIP-2 errors of 1
       of 1 AU-4s off the model, 252 counted on them; first AU-4 57 read 252,
       expected 96 to 96``

The checks of the lane-restart work pass on 697dd4c as well as after the
repair: a break of all lanes with errors in the first V5 of every TU-12
(ready), a first V5 at pointers 104 and 105 after phase jumps (ready), and
an ``AU4_STATE`` write as an AU-4 returns from AIS before its first J1
(collisions). They decide a ``cut_phases`` bit, the phase table of the V5
and the phase taken at a return, which the release 1.4 mutants left
undecided. In ``bench_1_5`` every check above ends with its counts as the
model's, for example:

.. code-block:: text

   NOTE  3763649.0 ns: repeated phase 2, second V5 after the NDF: B3, BIP-2 and REI counts of 1 AU-4s as the model's
   NOTE  4639504.0 ns: decrement without phase 2, first V5 after the NDF: B3, BIP-2 and REI counts of 1 AU-4s as the model's
   NOTE  4141329.0 ns: return from AIS and LOP, first V5s: B3, BIP-2 and REI counts of 32 AU-4s as the model's
   NOTE  5516259.0 ns: AU4_STATE written back in NORMAL, first and second V5 after it: B3, BIP-2 and REI counts of 1 AU-4s as the model's
   NOTE  5521574.0 ns: AU-4 NDF in NORMAL, first and second V5 after it: B3, BIP-2 and REI counts of 1 AU-4s as the model's

The bench's model now restarts a lane that dropped a word at its next deskew
session, as specification 3.4 gives. ``burst_offset`` then fails with 7
errors, the overflow and its line events alone. It failed with 12 before,
as the model expected 2,016 TU-12 records from the restarted lanes, which
gave one line on the event losses and four on demap channels with missing
blocks.

The added checks lengthen the runs. In core cycles at 800 MHz, latency grew
from 2,116,075 to 3,711,603, workload from 1,409,130 to 3,313,063 and ready
from 1,820,779 to 4,413,007, the longest run, so the bench's watchdog is now
48 frames. The seven runs took 1,406 s of simulation side by side in
``bench_1_5``.

5. Not checked
==============

* Which V5s a cut leaves unchecked was held to the model in these cases
  only: a lane break, AIS and LOP returns by NEW_POINTER, an ``AU4_STATE``
  write in NORMAL and an AU-4 NDF to its own pointer in NORMAL. No run
  drives a return by an NDF, an ``AU4_STATE`` write that returns an AU-4 to
  NORMAL or an AU-4 new pointer in NORMAL.
* The repeat case covers one repeated phase 2 on one AU-4. No run drives a
  forward jump over the V5's phase with errors, an increment that moves the
  V5, or the onset of AU-AIS, when H1 and H2 are all ones for two frames and
  the VC-4, H4 included, with them.
* No run drives every TU-12 changing at once to pointers 0 to 2 or 105 to
  107, the case of section 3.
* The engine's clear of ``next_taken``, whose release 1.4 mutant survived,
  is decided by a check added after run ``release_1_5`` (8ecf165, collisions
  run, 0.25 ms more bench time). An AU-4 in NORMAL takes an H4, is written
  to LOP before its H2 with its AU-4 context kept, and the engine returns it
  to NORMAL at a third new pointer before the next J1. An ``AU4_STATE``
  write then sets a phase that the H4 did not announce, and the first VC-4
  must take it (port interface, section 6.3). The check passes on the
  release RTL and failed on a copy with the clear removed, outside the
  repository:

  .. code-block:: text

     ERROR 3324029.0 ns: entry phase: AU4_STATE 62 reads 0x0000008c after the J1, expected 0x0000108c (H4 announced phase 3, LOP written with 0)

  The gate-level runs of ``release_1_5`` did not include it. A mutant of
  the clear in another AU-4's row survived the draw of run
  ``coverage_passing_1_5``, and since 03af542 the check runs on all 64
  AU-4s (record ``coverage_passing_1_5``, section 4).
* An NDF in NORMAL can shorten a VC-4 so that it carries no H4.
  Specification 3.4 gives the next VC-4 the phase of the VC-4 that the cut
  ends, as the RTL does, and the bench's model keeps that phase since
  b0479de. The bench's sender counts on by one, and at b0479de the checks
  started from pointers that avoid the case, so no run drove it. Since
  03af542 the collisions run drives it without deciding it (record
  ``coverage_passing_1_5``, section 6). Run
  ``bench_phase_repeat`` (``signoff run --only bench -j 8`` at b0479de, 778 s
  of simulation) gave the logs of run ``release_1_5`` on every run but
  collisions, and on collisions those of CI at 7db5eb8; burst_offset fails
  with the same 7 errors.
* In the AU-4 NDF case the lanes are loose after the break case, so its
  NEW_DATA record is held to the model's pointer but not to its time stamp.
* The mutant draw over the passing runs (``make coverage-passing``) was not
  run on release 1.5 itself. It was run after it, on the RTL of release 1.5
  with the bench of d9b9780 (record ``coverage_passing_1_5``).
