..
   ============================================================================
   views_check.rst
   Hand-off views read back in the static timer
   ============================================================================

==================================================
Runs views_check_1_2 and views_check_1_3
==================================================

1. Setup
========

``make views-check`` reads each corner's views back in OpenSTA, in sessions
of their own (``scripts/views_timing.tcl``). The netlist session reads the
kit's libraries of the corner, the views' netlist, the func SDC and the
corner's SPEF, and gives the worst setup and hold slack over every path and
over the port paths. The model session reads ``ptr_analyzer_CORNER.lib`` as
a cell in a wrapper with the same ports, applies the same SDC at the
wrapper's ports and gives the model's port-path slack.
``scripts/check_views.py`` compares the netlist's figures with the layout
tool's own (``timing_CORNER.log`` of the views) and the model's with the
netlist's, and fails a difference above 5 ps, a missing figure or a view
that cannot be read.

Two changes to the SDC are made in the check. The ``set_driving_cell``
lines are left out, as the layout tool left them out when it timed and
wrote each corner, since they name the slow library at every corner. Kept
at the slow corner they give 110.0 and 38.1 ps, 12 and 6 ps off. In the
model session each budget tied to an internal reference pin is moved by
that pin's clock arrival, measured in the netlist session, since the model
has no internal pins.

``views_check_1_2`` ran on a copy of the views of the release 1.2 build
(final stage), and ``views_check_1_3`` on the views that ``make views``
wrote from the ECO stage ``context_write``, in 1 min 48 s.

2. Results
==========

Both sets of views gave the same figures, given below from
``views_check_1_3``.

.. code-block:: text

   corner   figure             timer_ps against      against_ps  diff_ps  verdict
   slow     netlist setup         124.2 layout tool       122.2     +2.0  PASS
   slow     netlist hold           29.5 layout tool        31.9     -2.4  PASS
   slow     model port setup      123.8 netlist           124.2     -0.4  PASS
   slow     model port hold        29.5 netlist            29.5     +0.0  PASS
   typical  netlist setup         223.7 layout tool       223.5     +0.2  PASS
   typical  netlist hold           16.5 layout tool        16.5     +0.0  PASS
   typical  model port setup      223.5 netlist           223.7     -0.2  PASS
   typical  model port hold        16.5 netlist            16.5     +0.0  PASS
   fast     netlist setup         273.3 layout tool       272.5     +0.8  PASS
   fast     netlist hold            9.1 layout tool         9.1     +0.0  PASS
   fast     model port setup      273.3 netlist           273.3     +0.0  PASS
   fast     model port hold         9.1 netlist             9.1     +0.0  PASS

The largest difference, 2.4 ps of slow hold, comes from the reference pin of
the port budgets. The layout tool's timing session picks it at one corner,
while the handed-off SDC names the pin picked over both closing corners.
Picking it the same way in the timer brings the figures within 0.3 ps of the
layout tool's. The tolerance of 5 ps is about twice the largest difference.

``make views-check-broken`` scales the capacitances of the ``event_ready``
net by 1,000 in a copy of the slow SPEF, and passes only when the check fails
on the slow netlist setup row. On the release 1.2 views that row fell to
105.7 ps against 122.2 ps (-16.5 ps), and the slow model row failed too
(+18.1 ps), in 1 min 42 s.

3. Not covered
==============

* The models cannot hold the 1,000 ps bound on the reset inputs, which the
  SDC gives with ``-ignore_clock_latency``: their setup arcs subtract the
  internal clock latency. Port by port at the slow corner, on the release
  1.2 views and outside the check, the model's reset slack was optimistic by
  189.2 ps on ``core_rst_n``, 77.4 ps on ``mgmt_rst_n`` and 42 to 53 ps on
  ``rx_rst0_n`` to ``rx_rst3_n``. The other 588 port and check pairs agreed
  within 0.7 ps. The check compares only the worst figures, so it does not
  see this.
* The abstract LEF, the shift SDC and the physical netlist are not read. The
  models have no shift mode and no arcs for ``scan_en``, and the minimum
  period and pulse width groups were not compared.
* SRAM timing in the models rests on typical-only macro views and is an
  estimate.
