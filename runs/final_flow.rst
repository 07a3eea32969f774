..
   ============================================================================
   final_flow.rst
   The committed flow through ECO, GDS and hand-off views
   ============================================================================

============================================
Run final_flow: ECO, final stage, GDS, views
============================================

1. Setup
========

``make final gds views`` ran from an empty build folder on the RTL at
7c1320c and the scripts at 698d71e (DEMAP_CHANNELS 32), on eight threads.
Synthesis to GDS took about 20 minutes. Up to detailed routing every figure
equals run ``routed_flow``: the changes since then (one mean-arrival search
per clock in the SDC, scan_en tree nets named apart from their buffers) leave
the netlist and the timing as they were, and the synthesized netlist is
identical byte for byte.

2. ECO stage
============

``flow/eco.tcl`` extracts the routed database, repairs it at both corners
with the margins of the earlier stages (no setup margin, 10 ps of hold),
legalizes only new and resized cells, and reroutes the nets of every cell
that changed. Setup needed nothing. Fast-corner hold stood at +6.0 ps, met
but inside the 10 ps margin, and the repair added 2,270 hold buffers and
resized 49 cells. 2,171 of the buffers drive the scan input of a flop: in
the functional constraints scan_en is free, so the shift paths from one
flop's output to the next one's scan input are timed for hold at core_clk,
and after extraction many of them lay between 0 and 10 ps.

.. code-block:: text

   [INFO RSZ-0046] Found 16 endpoints with hold violations.
   [INFO RSZ-0132] Resized 49 instances.
   [INFO RSZ-0032] Inserted 2270 hold buffers.
   ECO: 2315 cells added, resized or moved, 0 removed, 65 nets rerouted
   [INFO DRT-0199]   Number of violations = 65.
   [INFO DRT-0199]   Number of violations = 11.
   [INFO DRT-0199]   Number of violations = 0.

The router took three passes and 6 s. The table gives the figures before and
after, at the slow corner unless a corner is named, on the flow's own
extraction.

================================== =============== ===============
Figure                             Detailed route  Final (ECO)
================================== =============== ===============
core_clk setup WNS (ps)            +142.4          +142.3
Bounded paths WNS (ps)             +27.6           +27.6
Setup WNS, fast corner (ps)        +188.3          +188.3
Hold WNS, slow / fast (ps)         +28.1 / +6.0    +36.7 / +13.1
Router violations                  0               0
Cells                              100,809         103,079
Cell area (um2)                    16,601.0        16,767.7
SLVT share of cells                1.9 %           1.85 %
================================== =============== ===============

3. Clock trees and Gray buses
=============================

The clock trees are those of ``routed_flow``: core_clk 257.0 ps of insertion
and 21.2 ps of skew with the twelve SRAM clock pins, the other clocks at most
102.2 ps and 3.2 ps. ``make clock_check`` passes every item.

The final stage now measures each Gray pointer bus on its bounded crossing
paths. The bus figures of the earlier records (spread at most 2.0 ps) were
the late arrival at the synchronizer pins, which the reset path into the
same flops sets, not the pointer bits. The table below gives the new figures
from ``build/layout/final.gray.rpt``. The delay counts from the source flop's
clock pin, and the arrival adds that pin's clock arrival.

======================================= ========== ============== ==========
Bus                                     Spread     Longest delay  Result
                                        (ps)       (ps)
======================================= ========== ============== ==========
lane 0, write pointer to core_clk       5.9        141.7          PASS
lane 0, read pointer to rx_clk0         14.7       140.1          PASS
lane 1, write pointer to core_clk       5.2        147.4          PASS
lane 1, read pointer to rx_clk1         14.1       143.4          PASS
lane 2, write pointer to core_clk       4.6        147.5          PASS
lane 2, read pointer to rx_clk2         3.2        138.3          PASS
lane 3, write pointer to core_clk       8.4        145.4          PASS
lane 3, read pointer to rx_clk3         6.8        143.5          PASS
======================================= ========== ============== ==========

The limits are 200 ps of spread and 1,000 ps of delay. A limit of 100 ps on
the delay fails all eight buses.

.. image:: final_layout.png

4. GDS and views
================

``scripts/gds_merge.py`` merged the kit's cell layouts under the final DEF in
about three minutes, with the four SRAM macros as black boxes, and found the
same 771,524 cells, 1,135,517 vias, wires on every layer, pin shapes and 309
labels as the DEF. On a DEF naming a cell with no layout, or a via that the
LEFs do not define, the merge fails. ``make views`` wrote the abstract LEF
(307 signal pins on M4 and M5, VDD and VSS on the M9 straps), both netlists,
the SDC, and the SPEF and Liberty model of each corner. In the models the
clock-to-output of event_valid from core_clk is 502.8 ps slow and 292.1 ps
fast (read on the detailed routing stage, before the ECO).

5. Not checked
==============

The figures above are the flow's own extraction. The sign-off command's
results on this database are in record ``signoff_full``. The hand-off views
were read back in the static timer on the detailed routing stage only. The
ECO's margin-driven hold buffers were not weighed against a smaller margin.
