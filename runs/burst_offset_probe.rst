..
   ============================================================================
   burst_offset_probe.rst
   Largest lane offset at which the offset burst passes
   ============================================================================

==========================================================
Run burst_offset_probe: deskew depth of the offset burst
==========================================================

1. Setup
========

The bench's ``burst_offset`` run sets the even AU-4 pointers to 0 and the odd
ones to 21 (63 columns apart), changes every TU-12 in one frame and starts
lanes 0 to 2 ahead of lane 3. At the bench's own offset of 5,950 ns the three
deep lanes overflow their 1,024-word deskew buffers, and the run is the known
limit of the specification, section 6.2. This run measures the largest offset
at which the same burst passes.

The testbench was the one committed at 868c4fc (unchanged up to 817ccd7), with
the RTL of the freeze at 7c1320c. It was built as a compiled two-state model
and run with ``+test=burst_offset +burst_skew_ns=X +period_ns=1.25``, four
runs at a time:

.. code-block:: text

   make burst_probe BUILD=FOLDER BURST_BENCH_DIR=FOLDER/bench \
     BURST_DELAYS="3000 3500 4000 4500 5000 5500 5950" BURST_RESOLUTION=1

FOLDER/bench held ``ptr_model_pkg.sv`` and ``ptr_analyzer_tb.sv`` as
``git show 868c4fc:tb/NAME`` wrote them. The probe ran the coarse grid, then
three rounds of four offsets inside the step between the largest pass and the
smallest failure, and stopped when that step was below one word. A run
counts as passed when it exits 0 and its last line is BENCH PASS. A run
whose peak depths or verdict cannot be read fails the probe.

2. Result
=========

The 19 runs took 3 min 58 s, each run about 44 s. A word is 6.43 ns (16 bits
at 155.52 MHz). D is the differential delay that ``LANE_STATUS`` of the deep
lanes reads at the end of the run (lane 3 reads 0). The table gives every
offset tried, with the peak depth of each lane from ``LANE_OCCUPANCY`` after
acquisition and the count of ``EV_DESKEW_OVERFLOW`` events.

======  =======  =======  =======  =======  =======  =======  =========  ================
Offset  Offset   D        Lane 0   Lane 1   Lane 2   Lane 3   Verdict    Overflow events
(ns)    (words)  (words)  (words)  (words)  (words)  (words)  (errors)
======  =======  =======  =======  =======  =======  =======  =========  ================
3,000   466.6    466      738      738      739      739      PASS       none
3,500   544.3    544      795      795      795      796      PASS       none
4,000   622.1    621      862      863      863      863      PASS       none
4,500   699.8    699      926      926      927      927      PASS       none
5,000   777.6    777      989      989      989      990      PASS       none
5,100   793.2    793      1,001    1,002    1,002    1,002    PASS       none
5,200   808.7    808      1,013    1,013    1,014    1,015    PASS       none
5,220   811.8    811      1,016    1,016    1,017    1,017    PASS       none
5,240   814.9    814      1,018    1,019    1,019    1,019    PASS       none
5,244   815.5    815      1,019    1,020    1,020    1,020    PASS       none
5,248   816.2    816      1,020    1,020    1,020    1,020    PASS       none
5,252   816.8    816      1,020    1,020    1,020    1,020    PASS       none
5,256   817.4    817      1,021    1,021    1,021    1,022    FAIL (1)   4, lanes 0 to 3
5,260   818.0    817      1,021    1,021    1,021    1,022    FAIL (1)   4, lanes 0 to 3
5,280   821.1    821      1,023    1,023    1,023    1,023    FAIL (11)  5, lanes 0 to 3
5,300   824.3    824      1,023    1,023    1,023    1,023    FAIL (21)  6, lanes 0 to 3
5,400   839.8    839      1,023    1,023    1,023    1,023    FAIL (31)  7, lanes 0 to 3
5,500   855.4    855      1,023    1,023    1,023    1,023    FAIL (21)  10, lanes 0 to 3
5,950   925.3    925      1,023    1,023    1,023    912      FAIL (21)  10, lanes 0 to 2
======  =======  =======  =======  =======  =======  =======  =========  ================

Every lane that overflowed was later realigned (``EV_DESKEW_ALIGNED``). The
largest passing offset is 5,252 ns, where the deep lanes read D = 816 words
and every lane peaks at 1,020 words. At 5,256 ns (D = 817) the run fails:

.. code-block:: text

   FIGURE deskew_depth_peak_lane3 1022
   ERROR 875353.6 ns: line events during the burst (deskew overflow or realignment)
   NOTE  875353.6 ns: line event at 696593.3 ns: code 0x09 lane 3 AU-4 0 TU-12 63 info 0 stamp 557179
   NOTE  875353.6 ns: line event at 696617.1 ns: code 0x09 lane 2 AU-4 0 TU-12 63 info 0 stamp 557198
   BENCH FAIL (1 errors)

The run without ``+burst_skew_ns`` printed the same log as the 5,950 ns run,
line for line, and its first error is the one that the sign-off command's
bench run reports:

.. code-block:: text

   ERROR 774204.6 ns: demap channel 5 block 1 is 1b66586528d38c91, expected 1b664bff34c0e319

The table below compares the bench's offset with the best figure.

==============================  ==============  ==============
Figure                          5,950 ns        5,252 ns
==============================  ==============  ==============
D, deep lanes (words)           925             816
Peak depth, lanes 0 to 2        1,023           1,020
Peak depth, lane 3              912             1,020
Overflow events                 10              0
Verdict                         FAIL (21)       PASS
==============================  ==============  ==============

The probe was repeated on the testbench of release 1.0 (26a9c51, with its
new clock edges and waits) at 5,200, 5,248, 5,252, 5,256, 5,260, 5,300 and
5,950 ns. It gave the same limit and the same peak depths:

.. code-block:: text

   largest passing delay: 5252 ns (816.8 words), smallest failing above it 5256 ns (817.4 words)
   PASS burst_probe 7 runs, largest passing delay 5252 ns

3. Cause
========

A lane leaves alignment when its deskew buffer reaches 1,021 words
(specification, section 4.2), so the burst passes only while every peak stays
at 1,020 or below. The peak rises by about 0.8 word for each word of D, and
its excess over D falls from 272 words at D = 466 to 204 words at D = 816.
Section 6.2 budgets 168 words of burst growth and 2.5 words of drift and
resolution above D, which would allow D = 849. The measured limit is 33 words
lower.

Lane 3 holds no differential delay, yet its peak matches the deep lanes'
within 2 words in every passing run. Word issue serves the lane with the most
words first (section 4.2), and a deep lane's count includes the D words that
it holds ahead of lane 3. The figures agree with lane 3 being served only
once its own depth has climbed to theirs, so that all four lanes end the
burst at one depth. Near the limit (5,256 to 5,280 ns) lane 3 raises
``EV_DESKEW_OVERFLOW`` first, one word above the others, since ties go to
the lowest lane number. At 5,950 ns the deep lanes overflow before lane 3
catches up, and lane 3 stops at 912 words.

Above the limit the overflowing lanes are realigned alone, their demap blocks
break and the run fails with up to 31 errors.

4. Repeat with register reads
=============================

The probe was run again on the repaired RTL and bench of 0edae5b, whose
``burst_offset`` run reads TU-12 context words back to back through the
burst (record ``repairs_1_4``), four runs at a time:

.. code-block:: text

   make burst_probe BURST_DELAYS="4800 5000 5100 5200 5252 5400" BURST_RESOLUTION=4

The limit is unchanged. The peaks of each lane below are those of the runs
without reads at the same offsets, within one word.

======  ==========================  =========
Offset  Peaks, lanes 0 to 3         Verdict
(ns)    (words)                     (errors)
======  ==========================  =========
4,800   964, 964, 964, 964          PASS
5,000   989, 989, 989, 990          PASS
5,100   1,001, 1,002, 1,002, 1,002  PASS
5,200   1,013, 1,013, 1,014, 1,015  PASS
5,252   1,020, 1,020, 1,020, 1,020  PASS
5,258   1,021, 1,021, 1,021, 1,022  FAIL (9)
5,264   1,022, 1,022, 1,023, 1,023  FAIL (9)
5,282   1,023, 1,023, 1,023, 1,023  FAIL (15)
5,400   1,023, 1,023, 1,023, 1,023  FAIL (27)
======  ==========================  =========

.. code-block:: text

   largest passing delay: 5252 ns (816.8 words), smallest failing above it 5258 ns (817.7 words)
   PASS burst_probe 14 runs, largest passing delay 5252 ns

The probe was not run with the reads on the RTL before the repair of the
register read's precedence. The bench reads only, so context writes through
the burst were not tried.

5. Release 1.5
==============

The probe was run again, with the same command, on the RTL and bench of
release 1.5 at 73160a2, in which every V byte is a context writer and the
bench's model restarts a lane that drops a word. The peaks and verdicts of
every offset above are unchanged, and the failing runs give 9, 15 and 27
errors as before. The limit stands.

.. code-block:: text

   5252   816.8   1020   1020   1020   1020    816/816/816/0  BENCH PASS                -
   5258   817.7   1021   1021   1021   1022    817/817/817/0  BENCH FAIL (9 errors)     EV_DESKEW_OVERFLOW 4 (lanes 0,1,2,3), EV_DESKEW_ALIGNED 4 (lanes 0,1,2,3)
   largest passing delay: 5252 ns (816.8 words), smallest failing above it 5258 ns (817.7 words)
   PASS burst_probe 14 runs, largest passing delay 5252 ns

6. Not checked
==============

All four lanes ran at the bench's rx period of 6.429 ns, with no rate
difference between them, and only lanes 0 to 2 led lane 3. The drift that a
rate difference adds (section 6.1) was not tried. Between the coarse points
below 5,000 ns the search assumes that a larger offset never passes where a
smaller one failed, and the 19 runs agree with it. The runs used the
two-state compiled model only, with no four-state or gate-level run. The
bench's own ``burst_offset`` run keeps its offset of 5,950 ns and still
fails.
