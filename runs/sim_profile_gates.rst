..
   ============================================================================
   sim_profile_gates.rst
   Bench simulation time with the clock gates
   ============================================================================

======================================================
Run sim_profile_gates: bench time with the clock gates
======================================================

1. Setup
========

The testbench was built by the project's compiled simulation flow, the call
that ``make latency`` uses, around the RTL at 4aaf967 and around the RTL of
release 1.0 (e72e721, taken with ``git archive``). Both builds ran two build
threads, and the simulation itself runs on one thread. The bench has not
changed since e72e721, so both designs see the same stimulus. The common
stimulus is the workload run stopped by the bench's watchdog at 250 us of
line time, 200,000 core_clk cycles (``+test=workload +watchdog_us=250000``,
a value that the bench reads in ns). Every run of that window ended ``BENCH
FAIL (watchdog)`` with no other error. ``make sim_profile`` repeats it.

The machine ran at a load average of 15 to 17 on its 15 cores throughout, and
a wall time moved by up to a quarter from one run to the next. The figures
are therefore medians, and the builds were also run in pairs side by side,
so that both saw the same load. The table lists the runs that the figures
below cite.

==== =========================================================================
Run  Content
==== =========================================================================
W    the window, timed: 6 runs of release 1.0, 21 of the gated RTL, 3 of
     them beside release 1.0
F    the whole workload run of both builds, once, side by side
M    ``make sim_profile``, twice
P    the window under ``perf record -F 499``, one run a build
C    the window on copies of the RTL in the build folder in which every
     clocked block of the RTL counts its runs, and a model of the gate that
     counts its evaluations and its rising output edges
T    the window on trial builds of the gated RTL: two other gate models,
     gates read as enables, two simulator options; 2 to 6 runs each, paired
     with a gated run
==== =========================================================================

The sign-off command builds the bench in its own way, and its seven runs took
674 s against 160 s for release 1.0. That build was not profiled here.

2. Measured times
=================

The table compares the two designs on the same stimulus.

=========================== ================= ================= ========
Figure                      Release 1.0       Gated (4aaf967)   Ratio
=========================== ================= ================= ========
Window, median (W)          9.88 s            21.70 s           2.20
Window, range (W)           7.67 to 12.12 s   15.82 to 27.70 s
Window, side by side (W)    three pairs                         2.17,
                                                                2.27,
                                                                2.44
Window (M)                  9.78 s, 11.97 s   18.25 s, 25.80 s  1.87,
                                                                2.16
Whole workload run (F)      100.85 s          223.88 s          2.22
Core cycles (F)             1,408,099         1,408,099
Verdict (F)                 BENCH PASS        BENCH PASS
=========================== ================= ================= ========

In this flow the gates make the bench 2.2 times slower, both in the window
and over the whole run. The sign-off command's build showed 4.2.

.. code-block:: text

   release  9.78 s wall
   ERROR 250000.0 ns: watchdog expired
   BENCH FAIL (watchdog)
   gated    18.25 s wall
   ERROR 250000.0 ns: watchdog expired
   BENCH FAIL (watchdog)

3. Where the time went
======================

The compiled simulator writes no C++ of the design. The bench program maps
the simulator's runtime, which has no symbols, and runs a compiled image of
the design beside it. The runtime schedules processes, evaluates triggers and
propagates events. A profile can therefore split the time between runtime
and design image, and name code regions of the runtime only by address. The
regions below are 4 KB pages of the runtime, and the trial builds tie them to
the gates. The table gives the samples of runs P.

=================== ============== ============== ============== ==============
Samples (P)         Release 1.0    Gated          Gates as       Gated,
                                                  enables        negedge model
=================== ============== ============== ============== ==============
Runtime             3,817 (64.0%)  10,623 (77.2%) 6,729 (55.0%)  9,216 (76.7%)
  page 0xdde000     7              2,705          7              1,310
  page 0x1220000    25             870            35             471
  page 0x348c000    1,063          3,842          1,064          2,874
  page 0x528f000    820            651            2,443          1,575
Design image        2,139 (35.9%)  3,114 (22.6%)  5,509 (45.0%)  2,794 (23.3%)
All                 5,961          13,753         12,245         12,014
=================== ============== ============== ============== ==============

Of the 7,792 samples that the gated run adds, 6,806 (87%) fall in the
runtime and 975 (13%) in the design image. Two pages that release 1.0 hardly
touches take 3,575 samples (26% of the gated run), and a third page that both
use grows from 1,063 to 3,842. All three return to the figures of release 1.0
when every gate is read as an enable, and the first two fall by half with a
gate model that takes the enable once a cycle. The first two pages and the
growth of the third hold 6,354 samples, 46% of the gated run, spent in the
runtime on the gate models and the 474 gated clock nets. The design's own logic costs little more than in
release 1.0.

4. Evaluations per core_clk edge
================================

The table gives the counts of runs C, divided by the 200,000 core_clk rising
edges of the window. Block runs count every ``always_ff`` of the RTL files
(not the SRAM models). The ungated clocks are core_clk, mgmt_clk and the four
rx clocks.

================================= =========== ============= ==============
Per core_clk rising edge (C)      Release 1.0 Gated         Gates as
                                                            enables
================================= =========== ============= ==============
Block runs on ungated clocks      307.5       227.5         227.5
Block runs behind the gates                   15.7          926.0
Gated clock rising edges                      14.7
Gate latch evaluations                        957.3
Gate output evaluations                       948.0
All evaluations counted           307.5       2,148.5       1,153.5
================================= =========== ============= ==============

The gated RTL runs fewer blocks than release 1.0 (243.2 against 307.5),
because the gates hold registers that mostly keep their value. The mean gate
is open in 3.1% of the cycles. Each of the 474 gate models is evaluated at
both edges of its clock, however, as a latch and again as its output, which
adds 1,905 evaluations to every core_clk edge, six times the block runs of
release 1.0. These evaluations fill the three pages of section 3. Read as
enables, the gates cost nothing, but then the 926 blocks behind them run at
every edge to test their enable, and the time moves into the design image.

Note that the counting build of the gated RTL took 505.7 s for the window
instead of about 20 s, because its counters add three processes to every
gate. Runs C give counts, not times.

5. What could change
====================

The table gives the trial builds of runs T against the gated build run beside
each of them. The rows (352 gates) are the per-row gates of the AU-4 rows, the
AU-4 and channel counters, the event queue rows and the TU-12 write queue
slots. The other 122 gates stay as committed in that trial, and the other way
round. The release 1.0 row is for comparison. Every trial passed the bench
over the window with no error.

==================================== ==== ========= ================ ============
Build (T)                            Runs Median    Against gated    Saving
                                          (s)       beside it
==================================== ==== ========= ================ ============
Gated RTL as committed               21   21.70     1                none
Gate model with the enable taken at  6    23.26     0.96             none seen
the falling clock edge                              (0.55 to 1.20)
Gate model of one process, output    6    27.34     1.23             slower
set at each clock edge                              (1.02 to 1.46)
Every gate read as an enable         6    23.46     1.13             none
                                                    (0.95 to 1.56)
The 352 row gates as enables         5    23.28     1.21             none
                                                    (0.87 to 1.47)
The 122 other gates as enables       5    21.75     1.07             none
                                                    (0.79 to 1.32)
Two simulation threads               3    24.39                      none
Highest C++ optimization             2    23.02                      none
No timing                                                            refused
Release 1.0 RTL                      6    9.88      0.44             55%
                                                    (0.41 to 0.46)
==================================== ==== ========= ================ ============

No change of the gate model or of the build saves time. The simulator still
runs one thread when built for two, and compiles only its host program
through C++. It refuses the bench without timing, because the bench waits on
delays and events. Reading the gates as enables in simulation alone moves the
cost from the gate models to the blocks behind them.

The cost follows the number of gates, so only an RTL change recovers it.
These changes were not tried, and their savings are estimates from runs P and
C:

* One gate for each row array instead of one for each row, with the rows
  written by one indexed block as in release 1.0. The 352 row gates become
  13, one for each array, which removes 339 of the 474 gate models. That is
  72% of the 46% of section 3, so about a third of the gated time (a window
  of about 14.5 s). Every write would then
  clock the whole array, so the power of those arrays must be estimated again,
  and the sign-off command's rtl check must read arrays on one gated clock.
* The RTL written with enables, as in release 1.0, and the gates inserted by
  synthesis. The simulation then runs as release 1.0, 55% less time than now
  (runs W), while the netlist keeps its gates. The gates of the netlist would
  follow synthesis's own grouping, so the gate clusters of the clock tree and
  the equivalence with the RTL must be done again.
* A clock-gate hint to the simulator, so that it reads each gate as an
  enable of the blocks behind it. No such hint was tried, and the
  simulator's help names none.

6. Not run
==========

The sign-off command's own build of the bench was not profiled, so its ratio
of 4.2 is not explained here. The project's simulator writes no C++ and its
runtime has no symbols, so no profile names a function and none could be
matched to generated code. Its own profiling options write nothing for a
compiled bench, gprof has no compiled design code to instrument, and
valgrind cannot run the bench. perf counts no instructions or cycles on this
machine, so no instruction count backs the wall times, which carry the load
noise of section 1. The trial builds were
run over the window only and never as a whole run, and none of them changes
the RTL of the branch. The window covers the bring-up and the first two
frames. The later frames were not profiled apart, though the whole run shows
the same ratio.
