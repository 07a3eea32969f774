..
   ============================================================================
   latency_ports.rst
   Pointer record latency from the stamp to the port
   ============================================================================

=====================================================
Run latency_ports: latency from the stamp to the port
=====================================================

1. Measurement
==============

The port interface gives the latency of an AU-4 and a TU-12 increment,
decrement or NDF record from the time in its stamp field to its first cycle
at ``event_valid``, for the lane that sets the pace at the nominal line rate.
The latency probe takes this as ``core_time`` in that cycle less the stamp,
for records at an idle port with ``event_ready`` high whose word came from
the aligned lane with the least differential delay when it was read.

The default latency run drives every lane at 6.429 ns, 162 ppm above the
nominal 6.4300 ns, so stamps run ahead of line time by up to 16 cycles over
a frame, and its AU-4 justifications are on lanes 0 and 1. Lane 3, which comes
up last and sets the pace, then has TU-12 records only. The testbench option
``+latency_pace`` drives every lane at the nominal period and moves the
justifications of lane 0 (AU-4s 0 to 15) to lane 3 (AU-4s 48 to 63). The
commands wait for the next frame start of lane 3, because one frame sooner
they fall inside the hold-off after the acquiring NDF and are taken as
invalid pointers. Without the option the run is unchanged. The default run
of the build at 5a659b0 printed exactly the bench lines of a build at
8e5a4e8, ending ``FIGURE cycles 2116075`` and ``BENCH PASS``, and differed
only in the probe's added lines.

2. Results
==========

The run was the command below at 5a659b0, on the RTL of that commit.

.. code-block:: text

   make latency THREADS=1 BUILD=build/pace LATENCY_PLUSARGS=+latency_pace LATENCY_LIMIT=10

The probe's summary lines are shown below.

.. code-block:: text

   LATENCY AU-4 from the stamp, pace lane: 17 to 18 cycles, 7 records
   LATENCY TU-12 from the stamp, pace lane: 20 to 21 cycles, 246 records
   LATENCY AU-4 pace lane records by lane: 0 0 0 7
   LATENCY TU-12 pace lane records by lane: 0 0 0 246
   FIGURE port_latency_au4_worst_cycles 18
   FIGURE port_latency_tu12_worst_cycles 21
   PASS pointer_event_latency: 10 cycles from the buffer read over 1072 uncontended records, limit 10

The distribution is given in the table below, split at the cycle in which
the word left the deskew buffer.

======  ==============  ===============  ===================  =========
Record  Stamp to port   Stamp to buffer  Buffer read to port  Records
                        read
======  ==============  ===============  ===================  =========
AU-4    17              7                10                   6
AU-4    18              8                10                   1
TU-12   20              7                13                   230
TU-12   21              8                13                   16
======  ==============  ===============  ===================  =========

Every counted record came from lane 3. Seven of the eight AU-4
justifications of lane 3 were counted. The probe's rules left the eighth out,
and which rule did was not looked into.

3. Where the cycles go
======================

A word of the lane that sets the pace is released once the lane holds one
more word, which is written 5.14 cycles later on average. With the write and
release registers this gives 7 or 8 cycles from the stamp to the buffer
read, depending on where the line word falls against the core clock. The
other aligned lanes release the same position in the same cycle and hold
more words, so they are granted first, and the word of lane 3 waits 3 cycles
in the head register. The core pipeline then adds its 7 (AU-4) or 10 (TU-12)
cycles, as in run ``latency_buffer_read``. The 3 head cycles are read from the
figures and the grant rule, not traced cycle by cycle.

The figures are thus 3 cycles above the deskew wait and the pipeline alone
(14 to 15 cycles for an AU-4, 17 to 18 for a TU-12). With
lanes at 162 ppm (the default run) the same probe gives 5 to 21 cycles on
183 TU-12 records, with the stamp up to 8 cycles ahead of the buffer read.

4. Failures and not measured
============================

The run ended ``BENCH FAIL (4 errors)``, all four in the AU4_STATE write-back
case that follows the latency part. AU-4s 6 and 62 read phase 1 for
133.9 us, and their BIP-2 and REI counts were off the model. The same case
passes in the default run at 162 ppm. A copy of the testbench in which
the option sets the nominal period but leaves the justifications on lane 0
failed the same case on AU-4 62 alone (3 errors) and gave the same TU-12
figure, 21 cycles worst over 183 records. The failure therefore follows the
nominal line rate, at which the register writes keep one position against
the frame, and not the moved justifications. The pointer records timed
above all came before the first error.

The cause was then traced with temporary prints on AU-4s 6 and 62 (not
committed), in the same build and run. For each, the bench read
``AU4_STATE`` 15 to 19 ns before a J1 of the AU-4 (phase 1), the J1 moved
the phase to 2, and the write of the word read was applied 24 to 28 ns
after the J1, which set the new VC-4's phase back to 1 (AU-4 6: read at
1343029.6 ns, J1 at 1343048.3 ns, write applied at 1343072.1 ns). That VC-4
was taken with the wrong phase, so its BIP-2 and REI counts went wrong,
and the phase stayed 1 for about one frame more. The write sets the phase
of the VC-4 in which it is applied (port interface, section 7), so the
design behaves as specified, and the check's model, which expects no
effect from a save and restore, does not allow for a J1 between the read
and the write. These were the only two such orderings in the run, and the
11 writes per AU-4 that landed between an H4 and the next J1 left the
announced next phase in place.

The figures hold for one seed, lanes brought up 0, 1, 2 and 3 us apart and
words read from the SRAM. No record of the lane that sets the pace was read
from the packing register, none came behind another record or with
``event_ready`` low, and no line rate other than the nominal one was timed.
The netlists were not run, and neither was the bench of the sign-off
command. The default latency run was compared with a build of 8e5a4e8,
and the other bench runs were not run, since the option touches only the
latency run.
