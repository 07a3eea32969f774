..
   ============================================================================
   repair_wire_length.rst
   Repair without a wire length limit, RTL at 758af6e
   ============================================================================

=====================================================
Run repair_wire_length: the latest RTL at placement
=====================================================

1. Setup
========

The flow ran on the RTL committed at 758af6e (DEMAP_CHANNELS 64), with the
flat synthesis of the run synth_flat. Since that run the AU-4 interpreter and
the demapper had changed; the event queue had not.

2. Failure
==========

core_clk missed by 173.9 ps after detailed placement, against 17.4 ps in the
run before. All 40 worst endpoints were again bits of the event output
register, reached from event_ready. The repair before legalization had put a
weak repeater of its wire length limit on the fan-out of the decoded ready:

.. code-block:: text

   11   15.4  102.3   58.8 1032.5 ^ rebuffer4866/Y (BUFx2_ASAP7_75t_L)
   13   17.4  142.0  116.2 1148.7 ^ max_length6906/Y (BUFx2_ASAP7_75t_R)
    1    4.6   79.2  122.5 1271.3 ^ _140249_/Y (OA332x1_ASAP7_75t_R)
   u_events.event_record[44]$_SDFFE_PP0P_/D  -173.9 slack (VIOLATED)

The limit of 60 um had been set for the upper levels of the scan enable tree.

3. Fix
======

Detailed placement now repairs slew, capacitance and fan-out only, with no
wire length limit. The upper levels of the scan enable tree still get sized
and buffered by that repair.

4. Figures
==========

The table gives detailed placement on the same RTL and placement, with and
without the limit.

============================ ============== ==============
Figure                       Limit 60 um    No limit
============================ ============== ==============
core_clk WNS (ps)            -173.9         -48.4
core_clk TNS (ps)            -2913.3        -1393.6
Bounded crossings WNS (ps)   -61.1          -56.0
Bounded crossings TNS (ps)   -8539.9        -10,902.7
Hold WNS, ideal clocks (ps)  -8.3           -8.3
============================ ============== ==============

This is the figure of record for the stage: core_clk -48.4 ps against the
goal of -62 ps. At global placement core_clk was -50.1 ps (TNS -1444.9), with a
final density overflow of 0.0996. The core is 202.6 x 263.5 um at 51.9%
(16,884 um2 of cells at scan flop area, 10,841 um2 of macros). Synthesis gave
92,016 cells and 28,700 flops (14,833 um2); after placement there are 98,069
cells and 6,038 taps, 17,704 um2 of cell area, of which SLVT is 1.3% of the
cells (RVT 66.0%, LVT 32.6%). The flow's own checks (constraints, macros,
supplies) and the floorplan and scan check (50 items) passed on this run.

5. Paths that miss
==================

Every core_clk endpoint among the worst 40 is a bit of
``u_events.event_record`` (worst bits 24, 14, 20, 26 at -48.4 to -42.7 ps),
reached from event_ready through the pop decision and the selection of the
next record. The RTL should load the output register from a registered next
record, so that event_ready drives only the load enable, as the plan intends.

The bounded paths that miss run from scan_en to the lane registers in the
south (``g_lane[2].u_elastic.storage[*]``, -56.0 ps), as in the run before.

6. Not checked
==============

Equivalence was not proved on this netlist. Clock trees, hold repair, routing
and shift-mode timing after placement were not run.

.. image:: repair_wire_length_layout.png

.. image:: repair_wire_length_density.png
