..
   ============================================================================
   synth_flat.rst
   Flat synthesis on the complete RTL
   ============================================================================

==================================================
Run synth_flat: flat synthesis on the complete RTL
==================================================

1. Setup
========

All units were committed (87c6141, DEMAP_CHANNELS 64). Synthesis had kept
every module, with logic still optimised across their borders, so that the
flat netlist named each cell after its unit for the unit report.

2. Failure
==========

With the modules kept, synthesis names inner cells with a ``/``, and every
crossing exception of the flat constraints matched nothing there:

.. code-block:: text

   [SDC-002] constraints/func.sdc:155: get_pins: nothing is named
   g_lane[0].u_elastic.u_write_gray_sync.stage1*/D

   the clock of 1250 ps is missed by 172 ps, at core_clk, rx_clk0 by 242 ps

Synthesis therefore timed each synchronizer as a same-clock path with a few
ps to spare, missed the clock by far and relaxed core_clk as a whole. After
detailed placement core_clk missed by 97.8 ps.

3. Fix
======

The netlist for layout is synthesized flat again, so the crossing exceptions
reach it. The unit report comes from a second synthesis of the same RTL that
keeps the modules (about 20 s); its totals are within 1.5% of the flat
netlist (92,789 against 91,444 cells).

4. Figures
==========

The table compares the two synthesis forms on the same RTL, after detailed
placement.

============================ ============== ==============
Figure                       Modules kept   Flat
============================ ============== ==============
Synthesis estimate (ps)      -172           +1
core_clk WNS (ps)            -97.8          -17.4
core_clk TNS (ps)            -4133.3        -30.7
Bounded crossings WNS (ps)   +10.9          -58.1
Hold WNS, ideal clocks (ps)  -7.1           -8.2
Cell area (um2)              17,780         17,766
============================ ============== ==============

The stage goal of -62 ps on core_clk is met. The outline is 202.6 x 263.5 um
of core at 52.0% (16,893 um2 of cells with every flop at SDFHx1 area, and
10,841 um2 of macros). The placed design holds 105,450 instances, 6,038 of
them taps. SLVT is 1.6% of the 99,402 placed cells (RVT 66%, LVT 33%, taps left out).

5. Paths that miss
==================

Every core_clk endpoint that misses is a bit of the event output register,
reached from the event_ready port through 13 cells, where the plan expects
ready to drive only the load enable of the output stage:

.. code-block:: text

   event_ready (in)                         750.0 input external delay
   u_events.event_record[36]$_SDFFE_PP0P_/D 1201.3 arrival, -17.4 slack
   u_events.event_record[10]$_SDFFE_PP0P_/D -13.3 slack

The RTL of u_events should load event_record from a registered next record,
so that event_ready selects between two registers only.

The bounded paths that miss run from scan_en to the input registers of lane 3
(``g_lane[3].u_elastic.line_data_q[*]``, -58.1 ps): 500 ps of input budget and
about 460 ps through the scan enable tree across the die. The tree's timing
repair after clock tree synthesis is expected to close them.

6. Size by unit
===============

The second synthesis gave the cells, flops and area (um2, without macros) of
each unit below. The lanes are the same four times and are shown once.

==================== ======== ======== ==========
Unit                 Cells    Flops    Area
==================== ======== ======== ==========
lane elastic buffer  796      226      118.2
lane framer          3,048    1,023    512.4
u_au4                18,272   4,359    2,619.6
u_bip2               877      205      125.7
u_counters           17,654   6,971    3,082.4
u_demap              14,391   5,925    2,723.4
u_deskew             7,374    1,456    985.8
u_events             8,436    2,436    1,342.2
u_registers          728      251      121.0
u_tu12               9,198    2,083    1,297.6
top and resets       536      12       31.8
total                92,789   28,694   14,852.4
==================== ======== ======== ==========

The design is close to twice the planned 50,000 placed instances, with
28,694 flops against a plan that counted about 8,000 um2 of cells. A
synthesis of the same RTL at 32 demap channels gave 84,371 cells and
13,328 um2 (the demapper 7,459 cells, the counters 16,731), so each channel
costs about 260 cells, and DEMAP_CHANNELS alone cannot bring the design near
the planned size.

7. Not checked
==============

Equivalence of this netlist was not proved in this run; the proof ran on the
netlist of the run before (see the table of runs). Clock trees, hold repair,
routing and the shift mode were not run. The pictures below show the placed
layout and its cell density.

.. image:: flat_synthesis_layout.png

.. image:: flat_synthesis_density.png
