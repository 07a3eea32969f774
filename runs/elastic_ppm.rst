..
   ============================================================================
   elastic_ppm.rst
   Elastic buffer occupancy at +-100 ppm, both sides
   ============================================================================

==================================================
Run elastic_ppm: elastic buffer occupancy at ppm
==================================================

1. Setup
========

Each lane's ``line_elastic_buffer`` is an 8-word FIFO written on ``rx_clkN``
and read on ``core_clk``, with 4-bit Gray pointers crossing through
``sync_2ff``. The run is the testbench's workload run with a probe
(``tests/elastic/elastic_probe.sv``) that instantiates the testbench and
watches the four buffers inside ``dut``. The lanes run at +100, +35, -45 and
-100 ppm, so both signs are present at once, and the core is at full load
with 16 demap channels and justifications spread over the AU-4s and TU-12s.

The command was the make target with a build folder outside the repository
and the testbench taken from a copy of the committed files:

.. code-block:: text

   taskset -c 0-3 make elastic BUILD=FOLDER ELASTIC_BENCH="COPY/ptr_model_pkg.sv COPY/ptr_analyzer_tb.sv"

The sources are listed below.

=========================== ===================================================
Source                      Version
=========================== ===================================================
RTL (``rtl/``)              868c4fc, unchanged in the work tree
``tb/ptr_analyzer_tb.sv``   copy of 868c4fc (``git show HEAD:...``)
``tb/ptr_model_pkg.sv``     copy of 868c4fc, last changed in 5d1ceec
probe, check, Makefile      as committed in c99a07b
simulator                   compiled two-state model, version in tools/README.rst
=========================== ===================================================

2. Sampling
===========

The probe counts each side from its own pointer and the other side's
synchronized pointer, as the edge finds them, before the edge moves either
pointer. The sides are given in the table below.

=========== ==================================================== ==============
Side        Occupancy                                            Taken at
=========== ==================================================== ==============
write       ``write_binary`` less decoded ``read_gray_rx``        every rx_clkN
read        decoded ``write_gray_core`` less ``read_binary``      every core_clk
read_word   the read side, only at edges with ``read_enable``    core_clk reads
=========== ==================================================== ==============

Each side is kept twice: over the whole run from the lane's first write, and
over the window between the two ``LANE_OCCUPANCY`` reads of the workload run.
No clear of a buffer occurred after its first write.

``LANE_OCCUPANCY`` holds the extremes of the buffer's ``occupancy`` output,
which is loaded at each read with the read side, the word read included, and
held between reads. The deskew control folds it in at every ``core_clk`` edge
(skipping 0) and restarts from the held value one edge after each read of the
register. The probe keeps the same view from its own read side figures, so
the register must read exactly what the probe's read_word side gives over the
same edges.

Overflow and underflow are counted in two ways. The design flags an overflow
as ``write_drop`` (a word that finds the buffer full) and as the
``overflow`` pulse on the core side that feeds the counter and the event
queue. It has no underflow flag, since a read is gated by the empty
comparison. The probe counts a word that was valid and locked at the input
register and not written (lost), a side or a word count above 8, and a read
at an edge where fewer words had been written than read (underflow).

3. Run length
=============

A phase of two clocks here is the distance of an rx edge from the last edge
of the other clock, in whole picoseconds, since the simulator resolves 1 ps
and the testbench places every lane edge on a whole picosecond. The table
below counts, edge by edge from the testbench's clock settings, the longest
stretch from any starting word until every phase has occurred.

=============================== =============== ============= ===========
Clocks                          Difference      One slip      Every phase
=============================== =============== ============= ===========
lane 0 (+100) against core_clk  179.398 ps/word 9.7 us        209.7 us
lanes 1 to 3 against core_clk   180 ps/word     3.8 to 6.5 us 13.0 us
lanes 0, 3 (200 ppm)            1.286 ps/word   32.2 us       64.3 us
lanes 0, 2 (145 ppm)            0.932 ps/word   44.3 us       88.7 us
lanes 1, 3 (135 ppm)            0.868 ps/word   47.6 us       142.9 us
lanes 1, 2 (80 ppm)             0.514 ps/word   80.4 us       321.7 us
lanes 0, 1 (65 ppm)             0.418 ps/word   98.9 us       98.9 us
lanes 2, 3 (55 ppm)             0.354 ps/word   116.9 us      116.8 us
=============================== =============== ============= ===========

The core_clk rows give the step of the rx edge modulo 1.25 ns and the time
for the residue of seven steps to walk once through the core period. Because
every edge is rounded to a whole picosecond, the offset of two lanes moves in
steps of up to 2 ps, so some pairs skip a picosecond in one slip and need
further slips. The lanes at +35 and -45 ppm need four and set the length at
321.7 us. The check requires a window of at least 322 us
(``ELASTIC_WINDOW_US``).

The workload run's sustained window is two waits of two lane 0 frames, so it
lasts between 3 and 4 frames (375 to 500 us) depending on where in the frame
it starts. In this run the probe measured 492.5 us from the restart of
``LANE_OCCUPANCY`` on lane 0 (at 1,257.5 us) to its final read, which is
enough. A shorter bench run that keeps at least 322 us of sustained window
still covers every phase, and the check fails on one that does not.

4. Results
==========

The check passed. The table below gives the window figures in words, with the
register readings beside them. The whole-run figures are the same except
that the write side starts from 0 at each lane's first write.

==== ======= ======== ======== ======== ====== ====== ================ ==========
Lane Offset  Write    Write    Read     Read   Read   ``LANE_``        Window
     (ppm)   edges    side     edges    side   word   ``OCCUPANCY``    (us)
==== ======= ======== ======== ======== ====== ====== ================ ==========
0    +100    76,609   2 to 2   394,039  0 to 1 1 to 1 1 to 1           492.5
1    +35     76,610   2 to 2   394,071  0 to 1 1 to 1 1 to 1           492.6
2    -45     76,610   2 to 2   394,103  0 to 1 1 to 1 1 to 1           492.6
3    -100    76,612   2 to 2   394,135  0 to 1 1 to 1 1 to 1           492.7
==== ======= ======== ======== ======== ====== ====== ================ ==========

The overflow and underflow counts over the whole run are given below.

==== ======== ============== =============== ===== ============ ==========
Lane Words    ``write_drop`` ``overflow``    Lost  Above 8      Underflow
                             pulses
==== ======== ============== =============== ===== ============ ==========
0    273,758  0              0               0     0            0
1    273,414  0              0               0     0            0
2    273,610  0              0               0     0            0
3    273,019  0              0               0     0            0
==== ======== ============== =============== ===== ============ ==========

The largest count on either side is 2 of the bound of 5, against the
derivation's worst case of 5. Every read comes within the rx period that
wrote the word, so the read pointer returns after two rx edges and the write
side never counts more than the word just written and the one before. The
bench also passed, with 622.078 line words per us over the window.

.. code-block:: text

   ELASTIC register lane 0 read 2 min 1 max 1 window_ns 492548.8
   ELASTIC window lane 0 write edges 76609 min 2 max 2
   ELASTIC window lane 0 read edges 394039 min 0 max 1
   ELASTIC window lane 0 read_word edges 76609 min 1 max 1
   NOTE  1750043.6 ns: lane 0 at 100 ppm: elastic occupancy 1 to 1, deskew peak 740 words
   BENCH PASS
   PASS elastic_occupancy at most 2 of 8 words on either side, bound 5, reads find at least 1

The simulation runs on one thread and takes 95 to 120 s of wall time for
1,760 us of simulated time, with the check included.

5. Failing cases
================

The check was run with a bound below the measured figure and with the
minimum that ``scripts/signoff.sh`` uses for its failing case. Both failed on
every lane.

================================ ============================================ ====
Command                          Reason given, for each lane N of 0 to 3      Exit
================================ ============================================ ====
``make elastic ELASTIC_MAX=1``   lane N write side went outside at most 1     2
                                 words (0 to 2)
``make elastic ELASTIC_MIN=2``   lane N read_word side went outside 2 to 5    2
                                 words (1 to 1)
================================ ============================================ ====

.. code-block:: text

   FAIL elastic_occupancy at most 2 of 8 words on either side, bound 1, reads find at least 1
     lane 0 write side went outside at most 1 words (0 to 2)
   make: *** [Makefile:443: elastic] Error 1

To see that the probe itself finds an overflow, the same build was run with
``+period_ns=7.0``, so the core reads more slowly than any lane writes. The
bench failed, and so did the check, with the write side at 8 words, 28,806
words dropped on lane 0 and one overflow pulse for each drop. The register
agreed with the probe there too, at 4 to 5 words on every lane.

.. code-block:: text

   ELASTIC run lane 0 write edges 353425 min 0 max 8
   ELASTIC flags lane 0 drops 28806 overflow_pulses 28806
   ELASTIC probe lane 0 lost 28806 above_depth 0 underflow 0 clears 0 words 324619
   lane 0 LANE_OCCUPANCY 4 to 5, probe 4 to 5 over 484.0 us  PASS
   FAIL elastic_occupancy at most 8 of 8 words on either side, bound 5, reads find at least 1

A log cut short, a line of the probe that does not parse and a missing log
each failed the check as well.

6. Open items
=============

The simulation has no wire delay, so the crossing delay of up to 1.0 ns that
the derivation allows on the Gray buses was not exercised. The measured 2
words hold for crossings that arrive at once, and the bound of 5 covers the
rest only by the derivation. Underflow is counted by the probe alone, since
the design has no flag for it.
