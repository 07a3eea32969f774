..
   ============================================================================
   scan_en_case.rst
   Scan enable held at 0 in mode func
   ============================================================================

=========================================
Run scan_en_case: scan_en in mode func
=========================================

1. Cause
========

Mode func timed ``scan_en`` as a core_clk input with 40% of the period, and
bounded it to 1.0 ns into the other domains. Once the trees stand, the input
delay counts from the core_clk mean arrival, which added about 275 ps to a
bound written to ignore clock latency (record ``groute_closing``). The worst
setup path of the committed flow was that bound (+27.7 ps at SS, record
``ir_macro_grid``, section 5), although ``scan_en`` never changes in
functional operation.

2. Fix
======

The chip holds ``scan_en`` low in functional operation and changes it only
with the clocks stopped between shift and capture. Mode func now holds it at 0
by case analysis, as mode shift holds it at 1. The layout flow still reads the
old timing of ``scan_en`` (the flag ``::scan_enable_timed`` set in
``read_timing``), so that repair sees the shift paths beside the functional
ones and the enable's buffer tree keeps a bound. The layout is therefore
unchanged, and only the sign-off view of mode func differs.

3. Figures
==========

The sign-off command's timing checks ran on the final database of the
committed flow (scripts at 2f5bfcb) with the new SDC
(``--only sdc,constrained,exceptions,timing -j 4``):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       40 of 40 items passed
   PASS  sdc          27 of 27 items passed
   figures: period_ns=1.25 setup_slack_ns=0.12902 hold_slack_ns=0.01179

The table compares the worst slack of each kind with the earlier run.

============================== ===================== =====================
Figure                         ``ir_macro_grid`` (5) ``scan_en_case``
============================== ===================== =====================
setup, func, SS                +27.7 ps, scan_en     +129.0 ps, AU-4
                               bound                 pointer to event
setup, func, TT / FF           +139.7 / +195.2 ps    +222.1 / +266.8 ps
hold, func, SS / TT / FF       +35.3 / +20.4 /       +35.3 / +20.4 /
                               +11.8 ps              +11.8 ps
setup, shift, SS               +492.8 ps             +492.8 ps
============================== ===================== =====================

The worst setup path at SS is now ``u_au4.s2_pointer[10]`` to
``u_au4.event_pointer[18]``, a register-to-register path of core_clk.

4. Not checked
==============

The other checks of the sign-off command were not run on this change. The
layout was not rebuilt for this run, since the flow reads the same
constraints as before.
