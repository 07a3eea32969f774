..
   ============================================================================
   coverage_passing.rst
   Coverage and mutants over the passing bench runs
   ============================================================================

=======================================================
Run coverage_passing: coverage and mutants of the bench
=======================================================

1. Setup
========

The sign-off command's coverage and mutants checks give no figure while the
bench run ``burst_offset`` fails at the known limit of the specification
(section 6.2). ``make coverage-passing`` runs both checks over the six other
runs, from a copy of the sign-off configuration that differs only in the
bench's runs. Leaving a run out can only lower both figures, so every figure
below is a lower bound of the whole bench's, taken over the six passing runs,
and none is a sign-off figure.

Two runs were made on the RTL of c33032f, which none of the commits below
changes. The mutant draw is the command's own, with its default seed.

===========================  =======  ==============================================
Run                          Commit   Command
===========================  =======  ==============================================
``coverage_passing_base``    c33032f  ``make coverage-passing PASSING_JOBS=7``
``coverage_passing_tests``   3b05207  ``make coverage-passing PASSING_JOBS=7``
===========================  =======  ==============================================

The bars are 90% of lines and of branches, 26 of 30 mutants drawn over all
modules and 14 of 20 in control logic.

``scripts/passing_config.py`` writes the copy and its design description
into the build folder at every call, so the two cannot drift apart. It fails
on a run name that the bench does not have, before the sign-off command is
called. At 4e62f49 ``make coverage-passing PASSING_LEAVE_OUT=test=none``
stopped with:

.. code-block:: text

   FAIL no bench run named test=none; the runs are test=workload, test=resets,
     test=collisions, test=ready, test=burst, test=burst_offset, test=latency
   make: *** [Makefile:784: coverage-passing] Error 1

2. Base run
===========

Run ``coverage_passing_base`` took 86 min. Coverage passed and mutants
failed on both draws:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 327 s
   FAIL  mutants      0 of 2 items passed, 5142 s
     fail all: 70 % (at least 85), 21 of 30 caught (0 others proved
       equivalent, 2 set aside)
     fail control: 60 % (at least 70), 12 of 20 caught (1 others proved
       equivalent)

Mutants 13 and 15 were set aside by rule (an SRAM address bit inverted at
every access) and redrawn, and mutant 99 was proved to change no output. The
table gives the 17 survivors. "Undecided" means that the command's own
analysis ran out of time without deciding whether the mutant changes an
output; for 14 and 18 it found that it can.

======  =======  ======================================  ================================================  =========
Mutant  Draw     Place                                   Change                                            Analysis
======  =======  ======================================  ================================================  =========
2       all      ``au4_interpreter.sv:1245``             ``HOLD_SET`` bit 1 inverted, row 41               undecided
8       all      ``line_elastic_buffer.sv:70``           ``!rx_rst_n || rx_request`` stuck at 0, lane 0    undecided
10      all      ``bip2_accumulator.sv:212``             ``updated[1]`` inverted at bit 17, bank 1         undecided
12      all      ``sync_2ff.sv:18``                      read Gray sync bit 0 stuck at 0, lane 2           undecided
14      all      ``sram_demap.sv:15``                    demap buffer clock inverted                       changes
18      all      ``deskew_control.sv:938``               lane 1 elastic minimum bit 1 stuck at 1           changes
23      all      ``deskew_control.sv:515``               range event set on a lane 0 failure               undecided
24      all      ``au4_interpreter.sv:1378``             row 63 B3 stage not cleared on NEW_POINTER        undecided
26      all      ``au4_interpreter.sv:1347``             V1 multiframe arming inverted, row 32             undecided
90      control  ``au4_interpreter.sv:1375``             row 6 B3 stage not cleared on NDF                 undecided
92      control  ``counters.sv:153``                     lane 2 deskew overflow count not cleared by read  undecided
93      control  ``deskew_control.sv:197``               ``group_row == LAST_ROW`` stuck at 1              undecided
94      control  ``counters.sv:278``                     REI count bit 6 lost, bank 1                      undecided
96      control  ``tu12_interpreter.sv:135``             sweep starts at entry 32                          undecided
97      control  ``tu12_interpreter.sv:330``             ``pop`` inverted in slot 15's clock enable        undecided
100     control  ``deskew_control.sv:533``               lane 1 not led in when the group is in row 8      undecided
101     control  ``deskew_control.sv:640``               lane 3 prefetch stuck off                         undecided
======  =======  ======================================  ================================================  =========

The rows of mutants 2, 26 and 90 were found from the row clock gate of the
flip-flop that each mutated cell drives in the command's mutated netlist,
and the counter of mutant 92 from the counter select it meets.

Lines were 97.65% (2,331 of 2,387) and branches 95.20% (814 of 855). The 42
points left uncovered are given below by unit.

=======================  ======  ============================================================
Unit                     Points  Not reached
=======================  ======  ============================================================
``au4_interpreter``      10      pointers in VC-4 rows 2 to 5; increment at 782 and decrement
                                 at 0; ``fetch_hit``; run count at 15; ``AU4_CONTEXT`` access
``counters``             7       saturation of the lane, AU-4 and channel counts
``deskew_control``       8       out-of-range join and row-start exit; overflow exit; head row
                                 wrap; peak saturation; elastic extremes; register write
``event_queue``          4       two pending codes of one lane (both orders); loss count and
                                 ``EVENT_LOST`` saturation
``line_elastic_buffer``  2       a cycle with ``lineN_valid`` low; a word dropped when full
``line_framer``          3       presync mismatch; OOF on four errored frames; errored count
``register_port``        2       ``CONTROL`` write; an address outside every block
``tu12_interpreter``     6       queue slot 15; run count at 7; LOP entry; stale register
                                 write; entries above the mapping's wrap and reserved ones
=======================  ======  ============================================================

The table gives the simulation time of each run. The cycle counts are exact;
the times are the wall times of the coverage build with seven runs at a time.

==============  ==========  =======
Run             Cycles      Time
==============  ==========  =======
workload        1,408,099   106.1 s
resets          1,504,031   113.8 s
collisions      3,001,767   221.7 s
ready           1,501,947   114.2 s
burst           700,315     56.1 s
latency         899,996     64.0 s
total           9,016,155   675.9 s
==============  ==========  =======

3. New tests
============

Most survivors come from a case that no run made: a pointer change of an
AU-4 that is already in NORMAL, a read of a register whose reset or idle
value was never compared, a lane that rejoins ahead of the group. Each test
named with a mutant below was seen to fail on it. The mutant was rebuilt
from the command's mutated netlist around the new bench and run with the
arguments of its ``.log.cmd``, and the unmutated build of the same netlist
passed the same run.

* Workload run: every lane's ``LANE_OCCUPANCY`` must read 1 to 1, the only
  read-side occupancy at a read with the bench's clocks (specification,
  section 6.3). This catches 18. Errors on all four lanes and a second read
  of every lane counter check that a read clears it.
* Resets run: the first and last TU-12 context entries of both banks must
  hold the reset word after the sweep (96). A lane failure may raise only
  lock, framing and alignment events (23), and a second read of its OOF and
  lock-loss counts must give 0.
* Ready run: lane 1, ahead of the last lane, loses lock beside lane 2 and
  must rejoin as a leading lane (100). The last lane then stops for 650
  words, lane 0 leaves alignment out of range, lanes 1 and 2 keep it with
  delays 650 words longer, and lane 0 rejoins after a 150-word stop of its
  own with no event or block lost (93).
* Collision run: BIP-2 word 0 of both banks is read three times against the
  model while AU-4s 0 and 1 carry quiet payload (10). AU-4 63 takes a new
  pointer and AU-4 6 a new data flag while in NORMAL, each with the first B3
  after the change sent wrong, which must not be counted (24, 90). AU-4 9
  sends REI in four V5s of every TU-12 before one read (94).
* Latency run: lane 2 AU-4 9 is acquired by three normal pointers and then
  takes justification patterns inside its hold-off (2). Lane 2 AU-4 0 takes
  a new data flag with its own pointer after the V1 bytes of a phase-0 VC-4
  while one of its TU-12s sends a new data flag, which the lone V2 after it
  must not decide (26).

The uncovered points were reached by address map checks with no traffic
(``CONTROL`` writes, addresses outside every block, read-only writes,
``AU4_STATE`` and ``AU4_CONTEXT`` read-back, TU-12 context entries on both
sides of the entry mapping's wrap and the reserved ones), by AU-4 pointers
in VC-4 rows 2 to 5 and justified across 782 and 0 in the latency run, by
line cycles without valid and errored A1A2 in three frames in the workload
run, by an AU-4 held in LOP through the collision run, and by the
out-of-range case of the ready run.

The model needed one fix and two additions for these cases. It made the
multiframe phase unknown after an NDF or new pointer taken in NORMAL, where
the specification (section 3.4) keeps it known. It now also sends a pointer
move without NDF, and a wrong B3 in the first VC-4 after a move.

Up to 3b05207 the seven runs grow by 324,056 cycles, 3.3% of their
9,716,470, most of it in the ready run (215,328) and the latency run
(102,384) and the rest in register accesses.

4. Run with the new tests
=========================

Run ``coverage_passing_tests`` took 95 min, and both checks passed:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 352 s
   PASS  mutants      2 of 2 items passed, 5691 s
     all pass 90 % (at least 85), 27 of 30 caught (0 others proved
       equivalent, 2 set aside)
     control pass 85 % (at least 70), 17 of 20 caught (1 others proved
       equivalent)

The table compares both runs over the six passing runs.

============================  =========================  ==========================
Figure                        ``coverage_passing_base``  ``coverage_passing_tests``
============================  =========================  ==========================
lines                         97.65% (2,331 of 2,387)    98.66% (2,355 of 2,387)
branches                      95.20% (814 of 855)        97.19% (831 of 855)
mutants, all                  21 of 30                   27 of 30
mutants, control              12 of 20                   17 of 20
points left uncovered         42                         25
simulated cycles, six runs    9,016,155                  9,340,211
simulation time, six runs     675.9 s                    742.2 s
============================  =========================  ==========================

The runs of ``coverage_passing_tests`` took 110.7 s (workload, 1,409,127
cycles), 116.9 s (resets, 1,509,315), 237.7 s (collisions, 3,001,799),
139.2 s (ready, 1,717,275), 54.7 s (burst, 700,315) and 83.0 s (latency,
1,002,380).

After the run, commit 256f0ec added a deskew overflow of lane 2 alone to
the ready run, which catches mutant 92 and reaches the overflow exit of
``deskew_control`` in a passing run. It was checked by rerunning mutant 92
and the unmutated netlist on the ready run, not by a whole run of
``make coverage-passing``. With it the control draw would stand at 18 of 20.
The ready run grows to 1,818,731 cycles.

5. Survivors left
=================

The five survivors below are listed with the argument that bounds them. No
formal proof was run; the command's own analysis left 8, 12, 92, 97 and 101
undecided and found 14 able to change an output, at the macro's clock pin.

* 8 (``rx_clearing`` without the line side's own request, lane 0). While the
  rx domain is in reset its input registers hold valid and lock at 0, so no
  word is written or dropped either way. The core answers the line side's
  request within about three rx cycles, before those registers can take a
  word after a reset of the three cycles that the interface requires, and
  from then on ``core_request_rx`` and ``rx_acknowledge`` keep the mutant
  clearing too. No input inside the interface exposes it.
* 12 (lane 2's synchronized read pointer, bit 0 stuck at 0). It only moves
  the write side's full flag, which matters with seven or eight words in
  the buffer. At the line rate the buffer holds at most two (specification,
  section 6.3), so only a line clock faster than the core clock could expose
  it.
* 14 (demap buffer clock inverted). Every input of the macro comes from
  ``core_clk`` flip-flops, so the early edge samples the same values. The
  read data arrives half a cycle early but is used only after the next
  rising edge, and a new read is issued only once the held block has no word
  left to offer, so no result is replaced before it is used.
* 97 (``pop`` inverted in the clock enable of write queue slot 15). The two
  enables differ only while the queue holds 16 entries. The hold logic keeps
  it at 15 or fewer (specification, section 5.3) and an assertion checks
  every push, so no input exposes it.
* 101 (lane 3 prefetch stuck off). Lane 3 then fetches each new SRAM entry
  on demand, up to two cycles later. That moves only the cycle in which its
  words reach the issue register, which no check of the bench measures and
  no port result depends on beyond record timing.

6. Points left uncovered
========================

Of the 25 points left in run ``coverage_passing_tests``, two more are
reached by the bench's failing run ``burst_offset`` (a coverage build of it
was run alone): the overflow exit of ``deskew_control`` and the saturation
of its peak depth. The overflow exit is now also reached by commit 256f0ec.

==========================================  ==============================================
Points                                      Cause
==========================================  ==============================================
saturation of the lane, AU-4 and channel    16-bit and 8-bit counts need 65,535 or 255
counts, the loss count and ``EVENT_LOST``   events between reads, far longer than any run
(8 points)
TU-12 run count at 7 and LOP entry (2)      eight invalid pointers take eight multiframes,
                                            4 ms of line time
``fetch_hit`` of the AU-4 engine (1)        a register access whose reply cycle meets the
                                            H2 of the same AU-4
stale TU-12 register write (1), BIP-2       a cycle-exact meeting of a register access
write waiting for a slot (1)                and the pipeline
write queue slot 15 (1)                     exactly 15 queued writes, the bound of the
                                            hold logic
elastic overflow and extremes (3)           a line clock faster than the core clock
two pending line codes of a lane (2)        line events of one lane while the event FIFO
                                            is full
OOF on four errored frames, presync         five to eight frames of one lane out of frame
mismatch (2)
deskew overflow exit, peak saturation (2)   reached by ``burst_offset``
head row wrap of the deskew control (1)     no input reaches it (section 7)
==========================================  ==============================================

7. Exclusion
============

One point is excluded by a ``[[coverage.exclude]]`` entry in
``signoff/ptr_analyzer.toml``, the wrap of the deskew head's row count in
``deskew_control`` (``head_row`` at ``LAST_ROW``). The head reaches the end
of row 8 only on the last word of a frame, and the next word it fetches is
the next frame start, which resets the count. Writing starts only at a frame
start and stops at any loss of frame, and a frame is longer than the
1,024-word buffer, so no other word can follow.

Run ``coverage_passing_exclude`` ran the coverage check alone at 256f0ec
with the exclusion, over the same six runs, from a copy made by
``scripts/passing_config.py``. The exclusion matched its line and its
branch, and 23 points were left.

.. code-block:: text

   PASS  coverage     4 of 4 items passed, 437 s
     exclude/deskew_control/... pass this exclusion matches 2 points
     lines pass 98.785 % (at least 90), 2358 of 2387 covered
     branches pass 97.421 % (at least 90), 831 of 853 covered

8. Bench time
=============

The table gives the seven bench runs' cycles and the sign-off command's
simulation time before and after the new tests.

==============  ==========  ===========
Run             Cycles      Cycles
                before      after
==============  ==========  ===========
workload        1,408,099   1,409,127
resets          1,504,031   1,509,315
collisions      3,001,767   3,001,799
ready           1,501,947   1,818,731
burst           700,315     700,315
burst_offset    700,315     700,315
latency         899,996     1,002,380
total           9,716,470   10,141,982
time            641 s       661 s
==============  ==========  ===========

The time before is that of run ``release_1_1_run2``; the time after is that
of run ``bench_tb`` (``signoff run signoff/ptr_analyzer.toml --only bench
-j 4``), at 256f0ec. No run was shortened.

9. Not checked
==============

No gate-level run was made for the new tests, so the gatesim check's time
with them is not known. No run was added, but the ready run grew by 316,784
cycles (about 3.2 frames) and the latency run by 102,384, and the gatesim
check repeats each run eight times. The mutant counts after 256f0ec rest on
reruns of single mutants, not on a whole run. The exclusion was checked by a
run of the coverage check alone (section 7).
