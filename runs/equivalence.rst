..
   ============================================================================
   equivalence.rst
   Equivalence of the stitched netlist, three job settings
   ============================================================================

===================================================
Run equivalence: stitched netlist against the RTL
===================================================

1. Setup
========

The stitched netlist of the flow (before detailed placement, RTL as copied
for the runs synth_kept_modules and synth_flat) was compared with the RTL,
with scan_en held at 0, scan_out taken off both sides and the ten macros as
boxes. Each attempt below changed one setting of the job.

2. Attempts
===========

The table lists the three settings that were tried and how each ended.

============================== ============ ===================================================
Setting                        Time         End
============================== ============ ===================================================
free registers, no reset       about 20 min no answer: no relation between the registers was
                                            found; the reset, such as core_rst_n=0, should be
                                            named
paired registers               about 15 min no answer: 53,837 registers have no partner
free registers, all six resets over 58 min  stopped by the outer time limit of the run, before
held low for 8 cycles                       the job's own budget of 3600 s ran out
============================== ============ ===================================================

The first attempt also showed that the macros must be read from their
Liberty files as well, or the reference is refused (fakeram_256x64 is
defined nowhere).

3. Result
=========

Equivalence of the stitched netlist with the RTL is not proven. The job now
names the six resets (the last setting). The next attempt should give the
run the job's full budget, and, if it still ends without an answer, compare
the synthesized netlist with the RTL first and the stitched netlist with the
synthesized one second, which splits the search in two smaller ones.
