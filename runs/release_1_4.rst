..
   ============================================================================
   release_1_4.rst
   Release 1.4: the whole sign-off run of the repaired design
   ============================================================================

=================================================
Run release_1_4: make signoff at release 1.4
=================================================

1. Setup
========

``make signoff`` ran once, in one call, in a clean clone of commit db7195e
with an empty build folder outside the clone:
``SIGNOFF_ARGS=--record SIGNOFF_JOBS=12 make signoff``, eight layout threads
as the flow fixes them, as in run ``release_1_2``. It rebuilt synthesis, the
layout to GDS and the hand-off views (558 s), ran the sign-off command with
``--record`` on twelve jobs (9,845 s), and then the own checks with their
failing cases. The whole call took 12,744 s (3 h 32 min) and ended
``21 passed, 0 failed`` with two steps open as listed (``latency`` and
``release_equiv``). ``runs/signoff.csv`` was written by this run.
``make coverage-passing PASSING_JOBS=6`` ran beside it at the lowest
priority from its start, in a clone of its own, and the port-latency work
and CI used some of the machine in its last hour.

Against release 1.2 (df409a6) the commit holds the exact TU-12 context
write and the repairs of five faults (record ``repairs_1_4``), the bench's
checks for them, the latency check counted from the deskew buffer read
(record ``latency_buffer_read``), and the gating proofs against release 1.0
taken on the RTL of release 1.2. The block was laid out again by the same
flow.

.. image:: release_1_4_layout.png
   :width: 300

2. Verdict
==========

.. code-block:: text

   SIGNOFF OPEN ptr_analyzer (not signed off): 24 passed; open: bench,
     coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt,
     levels, faults, record
   OPEN  bench        14 of 15 items passed, 403 s
     fail run/test=burst_offset: BENCH FAIL (12 errors), after: ERROR
       875398.9 ns: burst with context reads: 1 EV_DESKEW_OVERFLOW records
       on lane 0, first at 568869.6 ns
     note: the runs took 891 s in all
   OPEN  gatesim      12 of 14 items passed, 9825 s
     fail synth/test=burst_offset: fails from seed1, seed2, seed3, ones:
       BENCH FAIL (12 errors)
     fail final/test=burst_offset: fails from seed1, seed2, seed3, ones:
       BENCH FAIL (12 errors)
   PASS  slack        36 of 36 items passed, 4031 s

The four open checks are the listed rows of the bench run at the known
limit of specification 6.2. Every other check passed: lock, size,
structure, design, placement, equiv, crossings, grid, lvs, electrical,
parasitics, corners, slack, rtl, exceptions, constrained, clocks, sdc,
power, macros, ir, drc, routing and goals.

3. Own checks
=============

=============== ==================================================================
Step            Figures
=============== ==================================================================
clock           core_clk 268.5 ps insertion, 36.7 ps skew, 24,809 sinks;
                mgmt_clk 93.4 / 3.5 ps; rx_clk0..3 67.5 to 89.3 ps insertion;
                limits 350 / 80 ps
gray            8 buses within 200 ps spread and 1.0 ns delay
cells           SLVT 2.13% (1,869 of 87,582 cells), limit 32%
floorplan       die 52,812.5 um2, aspect 1.300, utilization 49.7%
scan            16 of 16 chains shift on the final netlist
latency         open, listed: 10 cycles from the buffer read over 1,080
                records without contention, limit 8
xcheck          control outputs known after reset
elastic         at most 2 of 8 words on either side on every lane
release_equiv   open, listed: the proof of release 1.2's gated RTL against
                release 1.0 ends INCONCLUSIVE when its budget runs out
release_units   all seven gated units of release 1.2 equivalent to release
                1.0's, 400 s
views_check     every view within 1.9 ps of the layout tool
shift_power     vectorless estimate, passed
=============== ==================================================================

Every failing case (``clock_bad``, ``gray_bad``, ``cells_bad``,
``scan_bad``, ``scan_gate_bad``, ``elastic_bad``, ``units_bad``,
``wiring_bad``, ``views_bad``) failed as it should.

4. Against run release_1_2
==========================

The table gives the main figures of both runs, from ``runs/signoff.csv``
and the own checks.

======================== ===================== =====================
Figure                   ``release_1_2``       ``release_1_4``
======================== ===================== =====================
commit                   df409a6               db7195e
verdict                  SIGNOFF OPEN, 24      SIGNOFF OPEN, 24
synthesized cells        72,426                75,539
cells placed             83,174                87,582
cell area                14,870 um2            15,444 um2
SLVT share               2.00%                 2.13%
wire                     607 mm                636 mm
worst setup (func SS)    +115.7 ps             +102.6 ps
worst hold (func FF)     +12.5 ps              +13.0 ps
core_clk insertion, skew 263.6 ps, 40.5 ps     268.5 ps, 36.7 ps
gated flip-flops, gates  17,383, 474           17,995, 474
static drop VDD / VSS    1.05% / 0.88%         1.04% / 0.88%
total power              66.6 mW               66.8 mW
bench simulation         755 s                 891 s
gatesim                  8,029 s               9,825 s
sign-off command         8,046 s               9,845 s
whole call               2 h 58 min            3 h 32 min
======================== ===================== =====================

The added cells are the per-AU-4 flags of the repairs (next phase taken,
phases since the last V2, phases cut by a break) behind the AU-4 row
gates, and their logic. Setup lost 13.1 ps on a new layout and stays
positive. The bench and gate-level times grew with the new checks, most of
all the latency run (1.0 to 2.1 M core cycles), which took about 40 minutes
on the final netlist from each start.

Every target of release 1.2 is held, power is at most 81.0 mW, and the run
ends with only the listed rows open, so release 1.4 is current. The latency
target, counted from the deskew buffer read since this release, is a listed
miss (10 cycles against 8), as it would have been in release 1.2.

5. Coverage and mutants over the passing runs
=============================================

Run ``coverage_passing_1_4`` is ``make coverage-passing PASSING_JOBS=6`` on
the same commit, in a clone of its own, beside this run at the lowest
priority (11,037 s). Coverage passed its four items over the six passing
runs. The mutant check failed its ``all`` draw:

.. code-block:: text

   PASS  coverage     4 of 4 items passed, 1315 s
   FAIL  mutants      1 of 2 items passed, 11032 s
     fail all: 80 % (at least 85), 24 of 30 caught (0 others proved
       equivalent, 2 set aside)

Against release 1.2 (27 of 30) three new survivors sit in the repaired
logic: 1 (``u_au4.cut_phases`` bit stuck at 0), 22 (a bit of the constant
105 in the V5 phase of the first-V5 flag, ``tu12_interpreter.sv`` line 702)
and 23 (the engine's clear of ``next_taken`` stuck at 0). The bench does
not yet drive a break that this one flag bit decides, a first V5 at a
pointer near 105, or an AU-4 entering NORMAL through the context engine
between an H4 and its J1. The survivors 8, 12, 14, 97 and 101 are those of
release 1.2. These figures are lower bounds over the passing runs, not
sign-off figures, and the three survivors need better tests.

6. Not run
==========

The power by group and the per-path tables were not extracted for this
record. The layout picture is of the detailed routing stage of the same
build (``make route_pictures``).
