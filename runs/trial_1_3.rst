..
   ============================================================================
   trial_1_3.rst
   Release 1.3: a whole make signoff ahead of the release run
   ============================================================================

===========================================
Run trial_1_3: make signoff of release 1.3
===========================================

1. Setup
========

``SIGNOFF_JOBS=12 make signoff`` ran in one call, without ``--record``, in
a clean clone of commit dac55b1 with an empty build folder outside the
clone, eight layout threads as the flow fixes them. For its first hour
other work ran beside it (a partial sign-off of the ECO stage and a CI
rehearsal), with a load of up to 25 on 15 cores. The whole call took
10,956 s (3 h 3 min): layout 695 s, the sign-off command 8,228 s (gate-level
runs 7,769 s), then the own checks. The views read-back and its failing case
were added to ``make signoff`` after dac55b1 and did not run in it. The
views and layout that it built are byte for byte those on which run
``views_check_1_3`` ran.

The layout step rebuilt the frozen base, synthesized the patched copy and
ran the ECO stage. ``make base-check`` found the base equal to release 1.2,
and a damaged patch and the detail-route DEF failed as they should.

.. image:: eco_context_write_area.png
   :width: 500

2. Verdict
==========

.. code-block:: text

   SIGNOFF FAIL ptr_analyzer_eco (not signed off): 25 passed; failed: record;
     open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults
   error run runs/signoff.csv has no row for ptr_analyzer_eco: run once with --record, and commit it

The only failure is ``record``, which needs the figures of a run with
``--record`` and can pass only in the release run. The four open checks are
the listed rows of the bench run at the specification's known limit. The
frozen check passed, and the report names the ECO stage's DEF and GDS, the
synthesis of the patched copy and the final DEF of release 1.2 (hash
``6b333ed9``) as its inputs.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 1018 s
   PASS  goals        8 of 8 items passed
           pass cells_added 4 (at most 4)
           pass cells_removed 0 (at most 0)
           pass cells_moved 0 (at most 0)
           pass cells_resized 0 (at most 0)
           pass nets_rerouted 15 (at most 16)
           pass power_mw 66.602 (at most 81)
   PASS  equiv        6 of 6 items passed, 698 s
   PASS  rtl          7 of 7 items passed, 2428 s
   OPEN  gatesim      12 of 14 items passed, 7769 s

3. Figures
==========

The figures are given below against run ``release_1_2``.

================================ ===================== =====================
Figure                           trial_1_3             release_1_2
================================ ===================== =====================
Setup, func SS                   +115.7 ps             +115.7 ps
Hold, func FF                    +12.7 ps              +12.5 ps
Hold, func SS                    +37.2 ps              +37.2 ps
Setup, shift SS                  +488.4 ps             +488.4 ps
Power, total                     66.6 mW               66.6 mW
Power, macros                    49.2 mW               49.2 mW
Power, sequential                10.1 mW               10.1 mW
Power, clock network             5.0 mW                5.0 mW
Power, combinational             2.3 mW                2.3 mW
Cells, synthesized               72,487 (patched copy) 72,426
Cells, placed                    83,178                83,174
Wire                             607.0 mm              606.8 mm
Vias                             878,039               877,961
Static drop, VDD / VSS           1.05% / 0.88%         1.05% / 0.88%
DRC, LVS                         3 of 3, 7 of 7        3 of 3, 7 of 7
core_clk insertion / skew        263.6 / 40.5 ps       263.6 / 40.5 ps
Gray spread                      4.7 to 16.3 ps        4.7 to 16.3 ps
SLVT share                       2.00%                 2.00%
Bench, seven runs                757 s                 755 s
Gate-level runs                  7,769 s               8,029 s
================================ ===================== =====================

The hold figure at FF moved by 0.2 ps on a scan path
(``u_registers.self_rdata[19]`` to the scan input of ``u_au4.tu_bytes[46]``),
from the extraction of the rerouted nets. The rtl check proved 24,890 of
24,896 next states, six resting on random cycles as in release 1.2.

4. Own checks
=============

The own checks ended ``24 passed, 1 failed``, the failure being the
sign-off step above, with ``release_equiv`` open as listed (no answer within
900 s). The new steps passed: ``base``, ``base_bad``, ``patch_bad``,
``eco_unit`` (25 s, exactly ``register_word[30:27]``) and ``eco_unit_bad``.
On the ECO stage the clock check gave core_clk 263.6 ps of insertion and
40.5 ps of skew, the scan check 16 of 16 chains, and the cell check 2.00%
SLVT (1,667 of 83,178 cells). On the patched copy the latency check gave 8
cycles over 1,537 records and the elastic check at most 2 of 8 words. The
unit proofs against release 1.0 passed on the frozen RTL in 397 s. The
shift power estimate is 16.1 mW.

5. What follows
===============

Nothing in the trial calls for a change of the design or the flow. The
views read-back joined ``make signoff`` afterwards. The release run is
``make signoff`` with ``--record`` from a clean clone, alone on the
machine, and writes the rows of ``ptr_analyzer_eco`` into
``runs/signoff.csv``.
