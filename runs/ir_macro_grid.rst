..
   ============================================================================
   ir_macro_grid.rst
   Static drop at the small SRAMs and the denser upper grid
   ============================================================================

=====================================================
Run ir_macro_grid: static drop at the small SRAMs
=====================================================

1. Failure
==========

The first whole sign-off run on the layout of run ``final_flow`` (record
``signoff_full``) failed the static drop limit of 2% per rail at the AU-4
context SRAM:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 7026 s
           fail drop/VDD: 2.8284 % (at most 2), 19.8 mV at u_au4.u_context.u_macro (69.685, 145.68)
           fail drop/VSS: 2.176 % (at most 2), 15.2 mV at u_au4.u_context.u_macro (69.685, 145.296)

Every other node stayed under 1.6%: the BIP-2 regfiles lowest at 0.689 V
and the worst standard cell at 0.693 V, against 0.700 V at the M9 pins.

2. Diagnosis
============

The segment currents that the analysis writes (``ir/VDD.current.csv``) show
the macro's 3.5 mA entering the grid at the middle of its M4 pins and
leaving through one via stack. The macro is 6 um tall, so only one M6 strap
of the core grid (pitch 5.4 um) crossed it, and only one M7 strap (pitch
10.8 um) crossed that M6 strap over the macro. That M7 strap then carried
2.5 mA for 3.9 um down to the nearest VDD strap of M8 (pitch 21.6 um), about
7 mV on its own. The lines below are the largest currents near the macro.

.. code-block:: text

   M6,70.0420,143.4570,M7,70.0480,143.4570,3.541e-03
   M7,70.0480,139.5840,M7,70.0480,143.4570,2.502e-03
   M8,70.2820,139.4280,M8,73.4190,139.5870,2.313e-03
   M5,70.0420,143.4570,M6,70.0420,143.4570,2.170e-03

3. Fix
======

``flow/grid.tcl`` gives the two small macro types (the AU-4 context and the
BIP-2 regfiles) a macro grid of their own, with M6 straps at 2.16 um over
them beside the M5 straps, connected to every M7 strap that crosses them.
The core grid's M7 pitch goes from 10.8 to 5.4 um and its M8 and M9 pitch
from 21.6 to 10.8 um, so three M7 straps now cross the AU-4 context and the
M8 straps lie closer. A first try that gave the small macros their own M7
straps as well left those straps short of any M8 strap, since a macro grid
ends at the macro's halo, and was dropped before routing.

4. Result
=========

The flow was rebuilt from the grid stage in a separate build folder with the
committed scripts, and the sign-off command judged that layout with
``--only grid,power,ir``:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 303 s
   PASS  power        8 of 8 items passed, 2270 s
   PASS  ir           2 of 2 items passed, 2698 s
   figures: power_mw=88.837

============================== ============== ==============
Figure                         Before         After
============================== ============== ==============
Static drop, VDD               2.83 %         1.04 %
Static drop, VSS               2.18 %         0.88 %
Worst node, VDD                AU-4 context   AU-4 context
Worst node, VSS                AU-4 context   BIP-2 regfile 1
M9 pin shapes per rail         9              18
core_clk setup WNS (ps)        +142.3         +128.6
Bounded paths WNS (ps)         +27.6          +10.1
Hold WNS, slow / fast (ps)     +36.7 / +13.1  +36.9 / +13.1
Router violations              0              0
Cells                          103,079        103,135
============================== ============== ==============

The timing rows are the flow's own extraction at the final stage. Power is
88.8 mW on the workload run, 49.2 mW of it in the SRAMs. The drop figures
rest on the 2 mW and 3 mW that the specification gives each SRAM and on
typical-only SRAM models, so they are estimates.

5. With the scan_out buffers
============================

The committed flow at 2f5bfcb adds a buffer beside each scan_out pin (record
``signoff_full``, section 3) to this grid. ``make final gds views`` rebuilt it
from an empty build folder, and the sign-off command judged the result with
``--only timing,routing,grid,structure,lvs`` (12 checks passed, SIGNOFF
PARTIAL):

.. code-block:: text

   PASS  structure    6 of 6 items passed, 110 s
   PASS  grid         7 of 7 items passed, 861 s
   PASS  lvs          7 of 7 items passed, 880 s
   PASS  electrical   13 of 13 items passed, 1239 s
   PASS  slack        36 of 36 items passed, 1252 s
   PASS  routing      6 of 6 items passed, 1814 s
   PASS  clocks       40 of 40 items passed, 2397 s
   PASS  sdc          27 of 27 items passed, 2398 s

The grid's layout of section 4, without the port buffers, also passed drc
(3 of 3 items, on 114 windows), lvs, placement, macros, routing and slack in
a run of its own (``--only timing,placement,macros,routing,drc,lvs``); its
electrical check failed on the 11 unbuffered ports, as in ``signoff_full``.

The table gives the committed flow's figures. Slack is the sign-off
command's, on its own extraction. The clock and Gray bus figures are the
final stage's (``make clock_check``).

==================================== ========================================
Figure                               Value
==================================== ========================================
Setup WNS, func SS / TT / FF (ps)    +27.7 / +139.7 / +195.2
Hold WNS, func SS / TT / FF (ps)     +35.3 / +20.4 / +11.8
Setup WNS, shift SS (ps)             +492.8
core_clk insertion, skew (ps)        254.0, 41.5
Other clocks, insertion, skew (ps)   68.1 to 103.0, 2.2 to 17.1
Gray buses, spread, delay (ps)       4.8 to 14.8, 135.9 to 147.2
Cells, SLVT share                    103,612, 1.99 %
Router violations                    0
==================================== ========================================

The core_clk skew doubled from 21.2 ps, since the clock tree is routed on M4
to M7 and the M7 straps now take twice the tracks. It stays within the
80 ps limit. ``make scan SCAN_STAGE=final`` passes 16 of 16 chains on this
netlist.

.. image:: final_grid_layout.png

6. Not checked
==============

The whole sign-off run was not repeated on this layout. Its power, drop and
DRC were judged on the layout without the scan_out buffers (section 4), and
its equivalence and crossings only in ``signoff_full``. Current density is not judged by the sign-off
command and was not checked.
