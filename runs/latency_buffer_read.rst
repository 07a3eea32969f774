..
   ============================================================================
   latency_buffer_read.rst
   Pointer latency counted from the deskew buffer read
   ============================================================================

=====================================================
Run latency_buffer_read: latency from the buffer read
=====================================================

1. Cause
========

The specification's latency target runs from the pointer byte leaving the
deskew buffer to its event record at the port. The latency check took its
cycle 0 at the deskew control's issue register instead. A word reaches that
register two cycles after it leaves the buffer: ``fetch`` selects it from the
packing register or the SRAM's read data into the lane's head register, and
the grant in its first head cycle loads the issue register. The 8 cycles that
the check reported therefore left those two cycles out.

2. Probe
========

The probe (``tests/latency/latency_probe.sv``) instantiates the testbench and
runs its latency run. It records three cycles for each word, keyed by lane
and stamp, as listed in the table below.

================  ============================================================
Point             Taken
================  ============================================================
buffer read       the cycle with ``fetch`` high; the stamp is read from
                  ``head_stamp`` one cycle later
issue register    the first cycle with ``issue.valid`` for that lane and stamp
event port        the first cycle of ``event_valid`` for an AU-4 or TU-12
                  increment, decrement or NDF record, with the port idle in
                  the cycle before and ``event_ready`` high
================  ============================================================

A record counts as without contention when its word was in the issue register
at most two cycles after the buffer read, so it was granted no later than in
its first head cycle. The limit is held against these records. The port-seen latency is
``core_time`` at the record's first ``event_valid`` less its stamp, taken for
records whose word came from the lane that set the pace (the aligned lane
with the least differential delay when the word was read).

3. Results
==========

The run was ``make latency`` at f1d91b0, with the RTL and testbench of
e412ade, built with two threads (``THREADS=2``). The bench printed
``BENCH PASS``. The same command at 7f90422, whose probe also keeps a word
issued sooner, gave the same log lines. The check's summary lines are shown below.

.. code-block:: text

   LATENCY AU-4 from the buffer read, uncontended: 7 to 7 cycles, 9 records
   LATENCY AU-4 from the issue register, idle port: worst 5 cycles, 10 records
   LATENCY AU-4 from the stamp, pace lane: no record
   LATENCY TU-12 from the buffer read, uncontended: 10 to 10 cycles, 1008 records
   LATENCY TU-12 from the issue register, idle port: worst 8 cycles, 1527 records
   LATENCY TU-12 from the stamp, pace lane: 5 to 21 cycles, 183 records
   LATENCY uncontended words read from the packing register: 0, from the SRAM: 1017
   LATENCY left out: 520 records granted after their first head cycle, 0 without a buffer read
   FAIL pointer_event_latency: 10 cycles from the buffer read over 1017 uncontended records, limit 8

The distribution of the uncontended records is given in the table below,
with the figure from the issue register for the same records and the old
figure over every record at an idle port.

=========  ====================  =====================  =======================
Record     From the buffer read  From the issue         From the issue register,
           (uncontended)         register (same)        every record at an idle
                                                        port
=========  ====================  =====================  =======================
TU-12      10 cycles: 1,008      8 cycles: 1,008        8 cycles worst: 1,527
AU-4       7 cycles: 9           5 cycles: 9            5 cycles worst: 10
=========  ====================  =====================  =======================

Every uncontended record took exactly its pipeline's figure, so the TU-12
path misses the target by two cycles. The 520 records left out waited in the
head register behind deeper lanes or the TU-12 hold.

Lane 3 set the pace for all 183 port-seen records, all TU-12 NDF records.
Each took 13 cycles from its buffer read, three of them waiting for the grant
behind the deeper lanes. The stamp to port figures are given in the table
below, split at the buffer read.

===================  ===================  =========
Stamp to port        Stamp to buffer      Records
                     read
===================  ===================  =========
5                    -8                   14
6                    -7                   18
7                    -6                   72
8                    -5                   25
9                    -4                   17
10                   -3                   17
11                   -2                   5
20                   7                    8
21                   8                    7
===================  ===================  =========

In 168 of the records the word left the buffer before the time in its
stamp, so the stamp lies up to 8 cycles behind the word's arrival there. The
cause of that offset was not looked into. The latency run makes no AU-4
pointer event on the lane that sets the pace, so no AU-4 port-seen figure
exists.

4. Failing case
===============

The CI steps ``latency`` and ``latency_bad`` were run alone through the
step runner of ``scripts/steps.sh``, with the ``latency`` row in
``signoff/pending``. ``latency`` failed at the limit of 8 and was counted
open (126 s), and ``latency_bad`` passed (107 s), since ``make latency
LATENCY_LIMIT=9`` failed on the figure as it must. ``make latency
LATENCY_LIMIT=10`` passed on the same build.

.. code-block:: text

   FAIL pointer_event_latency: 10 cycles from the buffer read over 1017 uncontended records, limit 9
   PASS pointer_event_latency: 10 cycles from the buffer read over 1017 uncontended records, limit 10

5. Not run
==========

No uncontended record came from the packing register, so that path of the
buffer read is not measured. The RTL was not changed, and the figures will
be taken again when the repaired units land. Neither ``make ci`` nor
``make signoff`` was run as a whole.
