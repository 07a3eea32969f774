..
   ============================================================================
   coverage_passing_1_5.rst
   Coverage and mutants of release 1.5 over the passing runs
   ============================================================================

==================================================
Run coverage_passing_1_5: coverage and mutants
==================================================

1. Setup
========

The run is ``make coverage-passing PASSING_JOBS=6`` at d9b9780, whose RTL is
that of release 1.5 (5341b3a) and whose bench adds the ``next_taken`` check
(8ecf165) and the model's phase rule of specification 3.4 (b0479de, which
changes no run's log). The sign-off command judged coverage and mutants over
the six passing runs, ``burst_offset`` being left out, so both figures are
lower bounds of the whole bench's. It took 7,532 s of wall time, in which
the coverage check took 364 s and the mutant check 7,528 s.

2. Result
=========

Coverage passed. The ``all`` draw of the mutants missed its bar by one
mutant, and the ``control`` draw passed.

.. code-block:: text

   PASS  coverage     4 of 4 items passed, 364 s
     lines 98.91 % (at least 90), 2450 of 2477 covered
     branches 97.646 % (at least 90), 871 of 892 covered
   FAIL  mutants      1 of 2 items passed, 7528 s
     fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved
       equivalent, 2 set aside)
     control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

The table compares the ``all`` draw with that of release 1.4.

==========================  ==========================  ==========================
Figure                      release 1.4                 release 1.5
                            (``coverage_passing_1_4``)  (``coverage_passing_1_5``)
==========================  ==========================  ==========================
``all`` draw caught         24 of 30                    25 of 30
``control`` draw            passed                      18 of 20, passed
lines, branches             passed                      98.91 %, 97.646 %
==========================  ==========================  ==========================

3. Survivors
============

The survivors 8, 12, 14, 97 and 101 are the faults of the same names in
release 1.2 and 1.4, which no input inside the port interface exposes
(record ``coverage_passing``, section 5). The two others lie in logic that
the RTL repeats for each AU-4 or each AU-4 parity bank, while the check of
each drives only one copy.

* 22: in the row of AU-4 10, the context engine's clear of ``next_taken``
  stuck at 0 (``au4_interpreter.sv`` line 1368). The check of 8ecf165 runs
  on AU-4 62 alone, so it decides the clear for one AU-4 of 64. A mutant
  of the same clear survived release 1.4's draw (mutant 23).
* 24: in the TU-12 bank of odd AU-4s, ``v5_match && payload`` stuck at 0
  at stage 6 (``tu12_interpreter.sv`` line 791), the clear of the first-V5
  mark by a V3 that carries the V5 after a decrement. No run drives a
  decrement whose V3 is the first V5 after a TU-12's NDF.

Of release 1.4's survivors in the repaired logic, a ``cut_phases`` bit
stuck at 0 was drawn again (mutant 1) and the workload run caught it. No
mutant of the 105 threshold was drawn.

4. Checks that reach every copy
===============================

Two checks were widened after this run (03af542), so that each drives every
copy of the logic that survived:

* The entry-phase check of the collisions run now runs on all 64 AU-4s in
  the same frames, in place of AU-4 62 alone. Each AU-4 takes an NDF to 87
  and two frames of 140, and is written to LOP after the third frame's H4
  with its ``AU4_CONTEXT`` word written back, so the engine takes the third
  140 as an entry into NORMAL. A phase written between that entry and the
  first J1 must then be read back after the J1 (port interface, section 7).
  The register accesses follow the order of the H4s. The last LOP write
  lands 13.5 us after its H4, and each H2 comes 41.4 us after its H4. The
  demap channels are disabled for the case, since the model takes the
  frame of the LOP write in LOP from its start, while the design demaps up
  to the write.
* The latency run adds a decrement whose V3 carries the V5, on AU-4 38
  (even bank) and AU-4 45 (odd bank). With H4 phases 1, 0, 1, 0, 1, 0, 1,
  0, 1, 2 after a phase 3, every TU-12 takes an NDF to 35 and the hold-off
  passes with no phase 2, so the V5 at 35 never comes. The decrement to 34
  then falls in a multiframe with phase 2, and its V3 carries the first V5
  after the NDF, which is not counted. The next V5, the last byte of the
  next ph-1 VC-4, is counted. Both carry two BIP-2 errors, so each AU-4 must
  read 126.

Each check failed on a copy of the RTL with the fault, made outside the
repository, and each copy failed only its own run, with one error:

.. code-block:: text

   next_taken clear skipped for AU-4 10 (collisions):
   ERROR 4447104.0 ns: entry phase: AU4_STATE 10 reads 0x0000308c after the J1, expected 0x0000008c (H4 announced phase 2, LOP written with 3)
   V3 V5 clear in bank 0 only (latency):
   ERROR 4890549.0 ns: decrement carrying the V5 in V3 on AU-4 45, second V5 after the NDF: BIP-2 errors of 1 of 1 AU-4s off the model, 0 counted on them; first AU-4 45 read 0, expected 126 to 126
   V3 V5 clear in bank 1 only (latency):
   ERROR 4890469.0 ns: decrement carrying the V5 in V3 on AU-4 38, second V5 after the NDF: BIP-2 errors of 1 of 1 AU-4s off the model, 0 counted on them; first AU-4 38 read 0, expected 126 to 126

Run ``bench_every_copy`` (``signoff run --only bench -j 7`` at 03af542) gave
BENCH PASS on six runs and the known 7 errors on ``burst_offset``, 760 s of
simulation. The table gives the cycles of the two runs that grew.

==========  ==========  ==========
Run         Cycles      Cycles
            before      after
==========  ==========  ==========
collisions  3,201,767   3,665,175
latency     3,711,603   3,912,439
==========  ==========  ==========

5. Second draw
==============

Run ``coverage_every_copy`` is ``make coverage-passing PASSING_JOBS=7``, in a
build folder of its own, at 03af542, with the widened checks, over the same
six runs. It drew the same mutants, caught both survivors (22 by the collisions
run, 24 by the latency run) and passed both draws. It took 5,697 s.

.. code-block:: text

   PASS  coverage     4 of 4 items passed, 285 s
     lines 98.91 % (at least 90), 2450 of 2477 covered
     branches 97.646 % (at least 90), 871 of 892 covered
   PASS  mutants      2 of 2 items passed, 5694 s
     all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 2 set aside)
     control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

The survivors left are 8, 12, 14, 97 and 101. These figures are lower
bounds over the passing runs, not sign-off figures, since the sign-off
command gives none while ``burst_offset`` fails.

6. Not checked
==============

* The entry-phase case runs with the demap channels off, so no demapped
  byte around the LOP write is checked, nor a block due in the last 20 us
  before the channels are turned off.
* Entry into NORMAL from AIS with a written phase is still checked on
  AU-4 15 alone.
* The decrement case is judged on each AU-4's BIP-2 total, not per TU-12.
* The old guard of the entry-phase case kept AU-4s below pointer 435. With
  all 64, the NDF to 87 ends a VC-4 before its H4 on the AU-4s from 435 up,
  the case of specification 3.4. The case is driven but not decided: a
  copy of the bench whose model counts the phase on by one passed the
  collisions run as well, because no count of the case depends on that
  VC-4's phase.
