..
   ============================================================================
   bench_speed.rst
   Testbench completeness and simulation time
   ============================================================================

=============================================
Run bench_speed: bench reach and bench time
=============================================

1. Setup
========

The sign-off command's lock, design and bench checks ran on the RTL at
7c1320c before and after the change of the testbench (``signoff run
--only lock,design,bench -j 4``; bench at 868c4fc before, as committed in
26a9c51 after). Wall times are each run's own, with four runs at a time; the after figures
were taken at a load average of about 11, so they run high. The cycle counts
are exact.

2. Where the time went
======================

A profile of the latency run showed about 35% of the time in the simulator's
scheduling of waits, because each of some 25 wait statements was its own
trigger, evaluated at every time step. The design's logic took about 47% and
the reference model 3 to 5%. The six clocks had all their edges at different
times, 3.2 time steps per ns. The rest of the time was run length: every run
brought the lanes up and waited a fixed 7 frames for TU-12 acquisition.

3. Changes
==========

* Every wait loops on one frame event, which cut scheduling to about 20%.
* The mgmt_clk edges fall on core_clk edges, and each rx falling edge is
  moved to the nearest core edge (the rising edges are unchanged, and no flop
  uses the falling edge), 2.2 time steps per ns. Both changes together ran
  1.64 times faster on the same run (46.1 to 75.5 us of line time per second).
* Acquisition ends once the model has every TU-12 in NORMAL, not after a
  fixed wait.
* Four runs were folded into others, each losing its bring-up: traffic and
  timebase into workload, au4_cases into collisions, lockloss into ready.
  Their checks stand as before.
* New reach: a TU-12 increment and a decrement (TU-12s 191 and 1531), with
  the positive stuff byte and the V3 data byte checked at the demap output
  and in the AU-4 BIP-2 counters; an AU4_STATE write 80 us into its lane's
  frame, after its payload starts; in-range TU-12 pointers with NDF 1100 in
  AIS (TU-12 3349) and in LOP (TU-12 3350); each of rx_rst0_n to rx_rst3_n
  alone in mid-traffic, and an access in the first cycle after every reset
  ends. Each new check was seen to fail on a copy of the model with the
  matching fault (stuff byte counted, V3 left out, NDF 1100 taken as normal,
  state write ignored, lock expected at once after an rx reset).

4. Figures
==========

The table gives each run before and after.

============== ============== ========== ============== ========
Run            Cycles before  s before   Cycles after   s after
============== ============== ========== ============== ========
traffic        1,607,979      38.5       in workload    -
timebase       1,405,923      29.7       in workload    -
workload       1,408,227      32.4       1,408,099      26.0
resets         1,604,015      34.5       1,504,031      27.8
collisions     3,026,755      68.5       3,001,767      54.2
au4_cases      2,601,767      57.2       in collisions  -
ready          1,700,923      41.1       1,501,947      27.2
lockloss       903,159        21.7       in ready       -
burst          700,315        17.5       700,315        11.3
burst_offset   700,315        17.5       700,315        12.5
latency        1,099,963      24.1       899,996        13.3
total          16,759,341     382        9,716,470      165
============== ============== ========== ============== ========

.. code-block:: text

   OPEN  bench        14 of 15 items passed
   (run/test=burst_offset: BENCH FAIL (21 errors), first error at 774204.6 ns,
    demap channel 5 block 1, as before)

5. Not met
==========

The runs take 165 s against the aim of 40 s. A TU-12 justification is
accepted only from the fourth pointer after its NDF (four multiframes, 16
frames) after acquisition (about 5 frames), and the AIS case needs six
multiframes after acquisition, so the collisions run cannot be much shorter
than about 29 frames, and the burst runs stay as written. Preloading
AU4_STATE through the register port was not used: the reference model builds
each frame whole at its start and cannot follow a state write made before
alignment, and TU-12 acquisition, which sets the run length, would not come
earlier. No gate-level run was made for this record.
