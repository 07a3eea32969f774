..
   ============================================================================
   signoff_bench.rst
   Bench and mutant runs of the sign-off command
   ============================================================================

=================================================
Run signoff_bench: bench and mutants on the RTL
=================================================

1. Setup
========

The sign-off command ran its lock, design, bench and mutants checks on the
RTL at 7b0792c with four cores (``--only lock,design,bench,mutants -j 4``).
The bench has eleven runs. One of them, the all-TU-12 burst with the even
and odd AU-4 pointers 21 apart, fails by a known limit of the specification
and is listed in ``signoff/pending``.

2. Failure
==========

The bench passed apart from the listed run, but the mutants check could not
start. It first runs every bench run on the RTL as the mutation front end
reads it, with no mutant on, and every run failed there:

.. code-block:: text

   OPEN  bench        18 of 19 items passed, 362 s
   OPEN  mutants      0 of 1 items passed, 531 s
     error run: with no mutant on, run test=traffic of ptr_analyzer_tb does not
     pass on the RTL as Yosys reads it: BENCH FAIL (220 errors), after:
     ERROR 750173.6 ns: AU4_STATE 2 reads pointer 0 state 2, expected pointer 564 state 0

3. Diagnosis
============

Each unit was read by that front end on its own and put back beside the
other units' RTL. Only the deskew control failed. A probe on its issue
register showed that words 1 to 3 of every four-word deskew entry came out
as zero, while word 0 was right:

.. code-block:: text

   RTL:          col=1 data=6b6b   col=2 data=6b6b   col=3 data=6b6b
   as read:      col=1 data=0000   col=2 data=0000   col=3 data=0000

The packing and unpacking of an entry used variable part-selects
(``pack[16*slot +: 16]``), which that front end read as a select of the first
word only. AU-4 pointers 0 and 1 of every lane sit in word 0 of their entry,
so they were acquired, and every other AU-4 stayed in LOP.

4. Fix
======

The four words are packed and unpacked by case statements (28c8912). The
whole design read by the front end then passed the traffic and resets runs.
The other variable part-selects of the RTL index constants in loops or
registers that the front end reads correctly, and the units that use them
passed on their own.

5. Figures
==========

The table gives the bench and mutants checks before and after the fix.

================================== ================ =====================
Figure                             7b0792c          28c8912
================================== ================ =====================
Bench items passed (RTL)           18 of 19         18 of 19
traffic run on the front end's RTL BENCH FAIL (220) BENCH PASS
resets run on the front end's RTL  BENCH FAIL (273) BENCH PASS
bench_core_words_per_us            622.08           622.08
================================== ================ =====================

6. Not checked
==============

The mutants check itself still cannot run, because the listed run fails with
no mutant on. The eleven runs take about 1,100 s of simulation, against an
aim of 40 s for gate-level and mutant runs.
