..
   ============================================================================
   equiv_eco_unit.rst
   Release 1.3: the patched TU-12 interpreter against the frozen one
   ============================================================================

===========================================
Run equiv_eco_unit: the points that differ
===========================================

1. Setup
========

``make equiv-eco-unit`` synthesizes the patched ``tu12_interpreter`` alone,
as the unit proofs against release 1.0 do, and proves it against the frozen
RTL of the unit, with ``scan_en`` held at 0 after four cycles of the unit's
reset and the clock gates compared as cells. The checker must find a
difference. The target lists every compare point that differs and passes
only when they are the next states of ``register_word[30:27]``, all four and
nothing else. Any other answer, a missing or cut report, or a list shorter
than the points found fails it. Every tool runs at four threads.

The registers are left free, as in the proofs against release 1.0. With
registers paired one to one the checker gave no answer even on the unpatched
unit, because the kit's flip-flop holds the complement of its input in its
Liberty model. With either polarity allowed the unpatched unit was proved
(about 37 s), but the patched one had no answer, since no polarity pairs a
register whose next state changed. The list that is judged is the checker's
diagnosis of the failing points, which pairs each register by name and does
follow the limit of reported differences (raised to 1,000). The checker
marks that diagnosis as not certified, so the list shows where the designs
differ but is not itself a proof that nothing else does.

2. Results
==========

The table below gives each case. The wall times are those of the runs in a
build of their own, at commit 7857f94, and of the run in ``make signoff``'s
own checks on the main build (27 s).

===================================== ================================== ========
Case                                  Result                             Wall
===================================== ================================== ========
``make equiv-eco-unit``               not equivalent, 4 of 4 points:     22.4 s
                                      ``register_word[27]`` to ``[30]``,
                                      none extra or missing: PASS
``make equiv-eco-unit-broken``        a copy that also takes             30.2 s
                                      ``register_word[31]`` from the
                                      port on a half-1 write: 5 points,
                                      ``register_word[31]`` extra, the
                                      proof rejected as required
unpatched copy (``ECO_PATCHES=``)     equivalent, so the target fails    5.8 s
===================================== ================================== ========

.. code-block:: text

   eco_unit: NOT-EQUIVALENT (exit 1, report 1)
   first trace: g_bank[0].u_bank.u_macro.wd_in[29] in frame 5194
   points that differ: 4 listed of 4, 0 undecided
     register_word[27]        _2262_[27]:data / register_word[27]$_DFF_P_:data
     register_word[28]        _2262_[28]:data / register_word[28]$_DFF_P_:data
     register_word[29]        _2262_[29]:data / register_word[29]$_DFF_P_:data
     register_word[30]        _2262_[30]:data / register_word[30]$_DFF_P_:data
   extra:    none
   missing:  none
   result:   PASS

Four more bad inputs were tried by hand on copies of the proof folders and
failed as they should: a limit of two reported differences (two of five
listed, the list incomplete), registers paired (no answer), a missing report
and a report cut off in the middle.

The proofs of release 1.2 against release 1.0 (``make equiv-release``,
``make equiv-release-units``, ``make release-wiring``) still read the frozen
RTL and were not changed.
