..
   ============================================================================
   synth_stubs.rst
   First synthesis, on the top with stub units
   ============================================================================

===========================
Run synth_stubs: first synthesis
===========================

1. Purpose
==========

The top level, the package and the memory and synchronizer wrappers were
committed (834d0e0) while every unit was still an empty module. Synthesis ran
on that RTL to prove the script, the libraries, the constraints and the
Makefile before any layout work.

2. Result
=========

Synthesis finished without an error and without an SDC warning, so every
command of the functional constraints was accepted. The report lines were:

.. code-block:: text

   155 cells, 0 of them registers, area 11.3; no timed path has logic on it,
   so the design is built for area

All registers, the reset synchronizers included, were removed because the
stub units read nothing. The ten macros were absent for the same reason.

3. Follow-up
============

The outline had to cover this case as well, so the floorplan takes the larger
of the size from the cell area and the size that the east macro column and the
south deskew strip need (about 167 x 217 um). Nothing else followed from this
run. Timing, placement and the unit report were not exercised.
