..
   ============================================================================
   bench_eco.rst
   Release 1.3: the bench patch, failing first, then passing
   ============================================================================

============================================================
Runs bench_eco_on_1_2 and bench_eco: the new context checks
============================================================

1. Setup
========

The bench and model of release 1.3 are a patch on the frozen ``tb/``
(``eco/context_write_bench.patch``, cbcce7d), written from interface
sections 6.4 and 7 as release 1.3 states them. Three runs of
``signoff run CONFIG --only design,bench -j 4`` were made, each on a copy of
the sources that ``make eco-sources`` wrote, on a machine shared with other
work.

====================  ==================================================  ==========
Run                   Sources                                             Wall time
====================  ==================================================  ==========
``bench_base_1_2``    frozen RTL and bench, release 1.2 configuration     4 min 8 s
``bench_eco_on_1_2``  frozen RTL with the bench patch alone               4 min 26 s
                      (``ECO_PATCHES=eco/context_write_bench.patch``)
``bench_eco``         both patches (``make eco-sources``)                 3 min 48 s
====================  ==================================================  ==========

2. What the patch checks
========================

Every verdict line of the new checks starts with ``context write``.

* Exact read-back of both halves after a half-0 write that changes bits
  [30:27]: with the lanes disabled (resets run, 12 entries of both banks),
  and while the AU-4 suspends TU-12 interpretation (collisions run, AU-4 59
  in LOP in bank 1 and AU-4 60 just written to AIS in bank 0, with traffic
  on the other AU-4s of both banks).
* On the same 14 entries, a half-1 write alone with port bits [30:27] not
  zero and unlike the entry's, after which half 0 must read back unchanged.
  A wrong ECO that takes bits [30:27] from the port on a half-1 write too
  passes every other check and fails this one.
* In the collisions run, one TU-12 of each bank written between its V1 and
  its V2. Bank 0 (TU-12 1678) received an NDF normal and is written NDF
  enabled, so the model predicts a NEW_DATA record. Bank 1 (TU-12 1742)
  received an NDF enabled and is written NDF normal, so the model predicts
  none.

The model turns written bits [30:27] into a V1 byte of that class and value,
so the next V2 is decided from them, and after an ``AU4_STATE`` write the
first V2 is lone. The collisions run takes the records of TU-12 20 of AU-4
37, which it writes 60 times between a V1 and its V2, as free from its first
write in that window rather than after its last, as the restated row of
interface section 7 allows. No other check is loosened.

3. Results
==========

On the frozen RTL (run ``bench_eco_on_1_2``) the resets run fails with 12
errors, one for each entry, and the collisions run with 8. Some of the lines:

.. code-block:: text

   ERROR 6813.9 ns: context write, lane disabled, half 0 write: 0x204a reads 0x6f_82654222, expected 0x6f_a2654222
   ERROR 886453.9 ns: context write, AU-4 59 in LOP, half 0 write: 0x3e54 reads 0x7f_87fffdff, expected 0x7f_fffffdff
   ERROR 1082518.9 ns: context write, AU-4 60 in AIS, half 0 write: 0x2f00 reads 0x7f_a7fffffe, expected 0x7f_dffffffe
   ERROR 1798906.0 ns: context write, V2 window: TU-12 1678 (bank 0) written with V1 fields 1000 over 0100: V2 gave no record, predicted code 0x22 info 77
   ERROR 1798906.0 ns: context write, V2 window: TU-12 1742 (bank 1) written with V1 fields 0100 over 1000: V2 gave code 0x22 info 65, predicted no record

On the patched copy (run ``bench_eco``) six runs pass, and ``burst_offset``
fails with 21 errors, its error lines the same as in run ``release_1_2``:

.. code-block:: text

   NOTE  11584.0 ns: context write, lane disabled: 12 entries of both banks exact in both halves
   NOTE  886793.9 ns: context write, AU-4 59 in LOP: 0x3e54 exact in both halves
   NOTE  1082858.9 ns: context write, AU-4 60 in AIS: 0x2f00 exact in both halves
   NOTE  1798906.0 ns: context write, V2 window: TU-12 1678 (bank 0) written with V1 fields 1000 over 0100: V2 gave code 0x22 info 77 as predicted (no record from its own V1)
   NOTE  1798906.0 ns: context write, V2 window: TU-12 1742 (bank 1) written with V1 fields 0100 over 1000: V2 gave no record as predicted (code 0x22 info 65 from its own V1)

Two more cases were compiled by hand with the sign-off command's simulator
options and not kept. The release 1.2 bench on the patched RTL fails the
collisions run with ``missing event code 0x22 lane 2 AU-4 5 TU-12 20 info
78``, the failing case of the design review's release 1.3 table, which the
new window clears. A wrong ECO that takes bits [30:27] from the port on
half-1 writes too fails the half-1 check on every entry (resets 12 errors,
collisions 2), while the other checks pass.

The simulated time and the wall time of each run are given below. Only the
resets run grew, by 1,824 cycles (2.3 us). Wall times moved by 10 to 20%
between runs with no change in cycles, because of the load beside them.

============= =========== =========== ================== ==============
Run           Simulated   Simulated   Wall, release 1.2  Wall, patched
              1.2         1.3         (bench_base_1_2)   (bench_eco)
============= =========== =========== ================== ==============
workload      1,761.4 us  1,761.4 us  92.3 s             77.4 s
resets        1,886.6 us  1,888.9 us  102.6 s            83.2 s
collisions    3,752.2 us  3,752.2 us  183.1 s            173.4 s
ready         2,273.4 us  2,273.4 us  120.1 s            111.3 s
burst         875.4 us    875.4 us    41.3 s             38.4 s
burst_offset  875.4 us    875.4 us    37.1 s             39.2 s
latency       1,253.0 us  1,253.0 us  53.1 s             61.6 s
total                                 629 s              584 s
============= =========== =========== ================== ==============

4. Gate-level runs
==================

The new checks were also run on the netlists of both releases by the
sign-off command's gate-level check, from three random starts and from all
ones. On release 1.2 a one-off configuration in the build folder (not kept)
took the frozen configuration with the bench patch and the resets run alone
(run ``gatesim_bench_on_1_2``, 2,026 s on eight jobs):

.. code-block:: text

   fail synth/test=resets: fails from seed1, seed2, seed3, ones: BENCH FAIL (12 errors), after:
        ERROR 6813.9 ns: context write, lane disabled, half 0 write: 0x204a reads 0x6f_82654222, expected 0x6f_a2654222
   fail final/test=resets: fails from seed1, seed2, seed3, ones: BENCH FAIL (12 errors), after:
        ERROR 6813.9 ns: context write, lane disabled, half 0 write: 0x204a reads 0x6f_82654222, expected 0x6f_a2654222

On release 1.3, in run ``trial_1_3``, the resets and collisions runs passed
on the synthesized netlist of the patched RTL and on the ECO stage's netlist
from all four starts, each with the five ``context write`` verdicts of
section 3. The collisions run on the final netlist took 3,334 to 3,485 s.

5. Not covered
==============

* The lane-disabled case runs before any lane carries traffic, so its
  register writes never wait for a busy bank.
* The V2 window case writes two class changes (normal to enabled, enabled
  to normal). Written invalid and all-ones classes and non-zero value bits
  are modelled but not tested.
* The V2 window case relies on AU-4s 10 and 11 of lane 1 sharing one
  multiframe phase. If a bench change moves that, the case fails with "has
  no V1 in lane 1 frame N" rather than passing.
* No run writes ``AU4_STATE`` to NORMAL in traffic, so the lone V2 after
  such a write is tested only through the write to AIS.
* The collisions run's checks were not run on the release 1.2 netlists, only
  the resets run's. No coverage or mutant run was made on the patched copy.
