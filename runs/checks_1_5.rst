..
   ============================================================================
   checks_1_5.rst
   Floorplan and views checks repaired on the release 1.5 build
   ============================================================================

=========================================================
Run checks_1_5: two own checks on the release 1.5 layout
=========================================================

1. Setup
========

The synthesis, layout and views folders of run ``release_1_5`` (commit
73160a2) were copied, with their content stamps, into a second build folder
while that run's sign-off command was still going, so the figures of the
integration notes could be taken early. Every stamp matched the commit, so
no stage was redone. Two own checks failed on that layout, and neither
fault was in the layout. Both were repaired at 5341b3a, which changes no
input of synthesis or layout, and run again on the copy.

2. Faults and repairs
=====================

``make check-floorplan`` failed two of its 52 items:

.. code-block:: text

   FAIL chain/2                          1475 flops, clock core_clk, ends within 31% of the width of its flop nearest the scan pins, last u_deskew.issue_column\[0\]$_DFFE_PP_
   FAIL chains_cover_flops               24809 of 25587 scan flops on a chain

The chain tracer followed only the first buffer on a flop's output net. On
this layout repair put the scan connection of ``u_deskew.issue_column[0]``
behind the second of two buffers, so the tracer ended chain 2 there. The
scan report and ``make scan SCAN_STAGE=final`` both gave 2,253 flops on
that chain. The tracer now searches every buffer of the net, nearest first,
for the next scan input or the chain's ``scan_out`` pin.

``make views-check`` failed the netlist setup figure at every corner, with
the layout tool 5.8 ps (slow), 5.2 ps (typical) and 6.5 ps (fast) above the
netlist, against a tolerance of 5 ps. The timing view sessions sourced
``constraints/func.sdc`` again with one corner loaded, and its mean-arrival
search picked other reference pins for the port budgets than the handed-off
SDC, which the abstract session writes with both closing corners loaded.
The worst setup path starts at ``event_ready``, an input with such a
budget. The timing views are now written from the handed-off SDC without
its driving cells.

3. Result
=========

On the copy at 5341b3a ``make check-floorplan`` passes all 52 items, with
16 chains and all 25,587 scan flops, and ``make views`` rewrote the three
timing models and SPEF files. ``make views-check`` passes, every figure
within 0.2 ps, so its tolerance is now 1 ps:

.. code-block:: text

   corner   figure             timer_ps against      against_ps  diff_ps  verdict
   slow     netlist setup         109.9 layout tool       110.0     -0.1  PASS
   typical  netlist setup         215.1 layout tool       214.9     +0.2  PASS
   fast     netlist setup         270.8 layout tool       270.6     +0.2  PASS
   fast     netlist hold            9.4 layout tool         9.4     +0.0  PASS
   views-check PASS

Both checks fail as they should on bad inputs. ``make views-check-broken``
passed, so the views check failed over the 1 ps tolerance on a copy whose
slow SPEF has the capacitance of ``event_ready`` scaled by 1,000. The CI
damage case, which now also cuts one scan input from its chain, failed the
floorplan check with these lines, among others:

.. code-block:: text

   FAIL chain/3                          1066 flops, clock core_clk, ends within 113% of the width of its flop nearest the scan pins, last u_demap.demap_channel\[0\]$_SDFFE_PP0P_
   FAIL chains_cover_flops               24400 of 25587 scan flops on a chain

4. Not checked
==============

The sign-off run ``release_1_5`` ran its own checks at 73160a2, where both
checks fail as above (record ``release_1_5``). The views of that run were
not rewritten in its build folder. The model's reset ports were not
compared with the netlist again (integration notes, section 11).
