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

The testbench was built around the RTL at 4aaf967 and around the RTL of
release 1.0 (e72e721, taken with ``git archive``), in two ways:

* By the project's compiled simulation flow, the call that ``make latency``
  uses, with two build threads.
* By Verilator 5.046, the simulator of the sign-off command's bench check,
  with the command's options (``--binary --timing --x-initial unique
  --x-assign unique``, C++ at ``-O1``) and one build job.

The project's simulator writes no C++ of the design and its runtime has no
symbols, so its profile cannot name a function. The profile that ties the
time to constructs was therefore taken on the Verilator build, whose C++ lies
in the build folder. Both simulations run on one thread.

The bench has not changed since e72e721, so both designs see the same
stimulus. The common stimulus is the workload run stopped by the bench's
watchdog at 250 us of line time, 200,000 core_clk cycles
(``+test=workload +watchdog_us=250000``, a value that the bench reads in ns).
Every run of that window ended ``BENCH FAIL (watchdog)`` with no other error.
``make sim_profile`` repeats it in the project's flow.

The machine ran at a load average of 15 to 17 on its 15 cores throughout, and
a wall time moved by up to a quarter from one run to the next. The figures
are therefore medians, and builds were run in pairs side by side, so that
both saw the same load. The table lists the runs that the figures cite.

==== =========================================================================
Run  Content
==== =========================================================================
W    the window in the project's flow: 6 runs of release 1.0, 21 of the
     gated RTL, 3 pairs side by side
V    the window in Verilator: 5 runs of release 1.0, 13 of the gated RTL,
     3 pairs side by side
F    the whole workload run, release 1.0 and gated side by side, in each flow
M    ``make sim_profile``, three times, the third with the enable form
P    the window under ``perf record`` (999 Hz in Verilator, 499 Hz in the
     project's flow), one run a build, and under ``perf stat`` with probes on
     the Verilator scheduler's region functions
C    the window on copies of the RTL in the build folder in which every
     clocked block of the RTL counts its runs, with a model of the gate that
     counts its evaluations and its rising output edges
T    the window on trial builds of the gated RTL, each beside a gated run:
     two other gate models, the gates read as enables (copies of the RTL
     written by ``scripts/gates_as_enables.py``), two simulation threads and
     other build options
==== =========================================================================

2. Measured times
=================

The table compares the two designs on the same stimulus.

===================================== ============ ============ ==================
Figure                                Release 1.0  Gated        Ratio
===================================== ============ ============ ==================
Window, Verilator, median (V)         2.76 s       9.29 s       3.37
Window, Verilator, pairs (V)                                    4.19, 3.11, 3.51
Whole run, Verilator (F)              15.74 s      53.36 s      3.39
Window, project flow, median (W)      9.88 s       21.70 s      2.20
Window, project flow, pairs (W)                                 2.17, 2.27, 2.44
Window, ``make sim_profile`` (M)      9.78 s,      18.25 s,     1.87, 2.16, 2.02
                                      11.97 s,     25.80 s,
                                      9.89 s       19.97 s
Whole run, project flow (F)           100.85 s     223.88 s     2.22
Core cycles and verdict of every      1,408,099,   1,408,099,
whole run (F)                         BENCH PASS   BENCH PASS
===================================== ============ ============ ==================

Verilator comes close to the 4.2 of the sign-off command's seven runs (674 s
against 160 s). The project's flow is two to six times slower than
Verilator, but the gates cost it less, 2.2 times.

.. code-block:: text

   - Verilator: $finish at 250us; walltime 11.216 s; speed 23.446 us/s
   - Verilator: cpu 10.663 s on 1 threads; allocated 9 MB

3. Where the time went
======================

Verilator gives every gated clock a trigger of its own in the active region.
The gated RTL has 491 such triggers against 17 in release 1.0: the 474 gate
outputs and the bench's own. Every pass of the active region computes all of
them from each clock's previous value (``_eval_triggers_vec__act``, 2,513
lines of C++ against 135) and then tests each in the dispatch
(``_eval_act``, 22,497 lines against 1,165). For the flops behind a gate the
dispatch holds 7,056 copies of their next-state shadows, and the gate latches
themselves are evaluated there (``act_sequent`` functions, 1,162 against
129). The table groups the samples of runs P by function.

======================================== ============== ============== ==============
Samples, Verilator (P)                   Release 1.0    Gated          Gates as
                                                                       enables
======================================== ============== ============== ==============
Trigger computation of the active region 147 (4.9%)     3,021 (30.0%)  92 (3.1%)
Active region dispatch (``_eval_act``)   201 (6.7%)     2,828 (28.1%)  188 (6.3%)
Logic of the active region, gate latches 1,099 (36.4%)  1,560 (15.5%)  1,329 (44.8%)
Flops of the NBA region                  954 (31.6%)    710 (7.0%)     790 (26.6%)
Combinational logic after the NBA region                554 (5.5%)
NBA region dispatch (``_eval_nba``)      16 (0.5%)      507 (5.0%)     13 (0.4%)
Bench, timing, run time and the rest     602 (19.9%)    897 (8.9%)     557 (18.8%)
All                                      3,019          10,077         2,969
======================================== ============== ============== ==============

Of the 7,058 samples that the gated run adds, the trigger computation and the
dispatch of the active region take 5,501 (78%). The logic that the flops
compute changes little, and the flops of the NBA region even fall, because
the gated flops run less often. The cost is the number of clocks, not the
work behind them.

The project's simulator shows the same pattern in its own terms. Its runtime
takes 10,623 samples (77.2%) of the gated window against 3,817 (64.0%) of
release 1.0, and the compiled design 3,114 against 2,139. Two 4 KB pages of
the runtime (at 0xdde000 and 0x1220000) that release 1.0 hardly uses take
3,575 samples of the gated run, and a third (0x348c000) grows from 1,063 to
3,842. All three return to the release 1.0 figures when the gates are read as
enables, and the first two fall by half with a gate model that takes the
enable once a cycle. Together with the growth of the third they hold 46% of
the gated run.

4. Evaluations per core_clk edge
================================

The table gives the counts of runs P (Verilator) and C (copies of the RTL in
the project's flow), divided by the 200,000 core_clk rising edges of the
window. Block runs count every ``always_ff`` of the RTL files, not the SRAM
models. The ungated clocks are core_clk, mgmt_clk and the four rx clocks.

=============================================== =========== ========= =========
Per core_clk rising edge                        Release 1.0 Gated     Gates as
                                                                      enables
=============================================== =========== ========= =========
Time steps evaluated (P)                        2.78        2.78
Active region passes, all (P)                   11.1        11.1
Active region passes with a trigger set (P)     5.55        5.55
NBA region passes (P)                           2.78        2.78
Active triggers computed in each pass (P)       17          491       17
Block runs on ungated clocks (C)                307.5       227.5     227.5
Block runs behind the gates (C)                             15.7      926.0
Gated clock rising edges (C)                                14.7
Gate latch evaluations (C)                                  957.3
Gate output evaluations (C)                                 948.0
=============================================== =========== ========= =========

The gated RTL takes exactly as many region passes as release 1.0, so no gate
makes the scheduler loop again. Each pass is heavier. It computes 491
triggers instead of 17, 5,450 trigger evaluations per core_clk edge against
189. The gated RTL runs fewer blocks than release 1.0 (243.2 against 307.5),
because its gates hold registers that mostly keep their value. The mean gate
is open in 3.1% of the cycles. Each of the 474 gate models is evaluated at
both edges of its clock, as a latch and again as its output, which adds 1,905
evaluations per edge in the project's flow. Read as enables, the gates cost
no trigger, and the 926 blocks behind them run at every edge to test their
enable.

Note that the counting build of the gated RTL took 505.7 s for the window,
because its counters add three processes to every gate. Runs C give counts,
not times.

5. What could change
====================

The table gives the trial builds of runs T against the gated run beside
each. The row gates (352) are those of the AU-4 rows, the AU-4 and channel
counters, the event queue rows and the TU-12 write queue slots. Every trial
passed the bench over the window with no error.

======================================= ===== ======= ================ =========
Build (T)                               Runs  Median  Against gated    Saving
                                              (s)     beside it
======================================= ===== ======= ================ =========
**Verilator**
Gated RTL as committed                  13    9.29    1
Every gate read as an enable            3     3.88    0.42, 0.36, 0.36 58%
Gate model with the enable taken at the 3     9.24    1.15, 1.15, 1.05 none
falling clock edge
Gate model of one process, output set   3     9.81    1.07, 1.15, 0.99 none
at each clock edge
Two simulation threads                  3     10.23                    none
**Project's flow**
Gated RTL as committed                  21    21.70   1
Every gate read as an enable            6     23.46   0.95, 1.56, 1.13 none
The 352 row gates as enables            5     23.28   0.87 to 1.47     none
The other 122 gates as enables          5     21.75   0.79 to 1.32     none
Gate model with the enable taken at the 6     23.26   0.55 to 1.20     none
falling clock edge
Gate model of one process               6     27.34   1.02 to 1.46     slower
Two simulation threads                  3     24.39                    none
Highest C++ optimization                2     23.02                    none
No timing                                                              refused
======================================= ===== ======= ================ =========

With every gate read as an enable, the whole workload run took 23.17 s in
Verilator against 53.36 s gated and 15.74 s for release 1.0, and passed
(1,408,099 cycles). In the project's flow the same build took 185.69 s for
the whole run and passed, against 223.88 s for the gated build run earlier
under other load. Its windows show no saving (23.73 s against 19.97 s in the
third run M), because there the blocks that test their enable at every edge
cost about what the gate models did.

No gate model saves time in either simulator, since the gated clock and its
trigger remain. Built for two threads, Verilator takes twice the CPU time for
no shorter run, and the project's simulator still runs one thread. The
project's simulator builds the design image itself, so C++ options do not
reach it, and neither simulator accepts the bench without timing, because
the bench waits on delays and events.

The cost follows the number of gated clocks, so only the form of the RTL
recovers it. These changes were not made, and their savings are estimates
from the runs above:

* The gated flops written as ``always_ff @(posedge clk) if (enable)``, with
  the gates inserted by synthesis. The trial that reads every gate as an
  enable is this form in simulation. It saves 58% of the window and 57% of
  the whole run in Verilator, so the sign-off command's seven runs would take
  about 290 s instead of 674 s (release 1.0 took 160 s). The netlist keeps
  its gates, but synthesis would group them by enable, so the gate clusters
  of the clock tree and the equivalence with the RTL must be done again.
* One gate for each row array instead of one for each row, with the rows
  written by one indexed block as in release 1.0. The 352 row gates become
  13, so 339 of the 474 gated clocks go. At 58% of the Verilator time for the
  triggers and their dispatch, that saves about 40% (a window of about
  5.5 s). Every write then clocks its whole array, so the power of those
  arrays must be estimated again, and the sign-off command's rtl check must
  read arrays on one gated clock.
* A simulation-only gate that the simulator reads as an enable of the flops
  behind it. No hint of that kind was tried in either simulator. The gate's
  output net is what clocks the flops, so no model of the cell alone can do
  it, as the gate model trials show.

6. Not run
==========

The sign-off command itself was not run, so its figure of 674 s is estimated
from the Verilator window and whole runs, not measured again. Its build adds
models of its own for the kit cells, where these runs used the project's
model of the gate. The project's simulator names no function in a profile,
its Verilator-style profiling options write nothing for a compiled bench,
and valgrind cannot run its bench. perf counts no instructions or cycles on
this machine, so no instruction count backs the wall times, which carry the
load noise of section 1. The trial builds changed copies of the RTL in the
build folder. None changes the RTL of the branch, and only the enable trial
ran a whole run. The window covers the bring-up and the first two frames.
The later frames were not profiled apart, though the whole runs show the same
ratios. Verilator was not tried at a C++ level above the command's ``-O1``.
