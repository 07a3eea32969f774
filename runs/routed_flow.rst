..
   ============================================================================
   routed_flow.rst
   The committed flow from synthesis to detailed routing
   ============================================================================

=================================================
Run routed_flow: synthesis to detailed routing
=================================================

1. Setup
========

``make droute`` ran from an empty build folder on the RTL and scripts at
6954eae (DEMAP_CHANNELS 32), with the macros on the 2.16 um grid of 131a589.
Synthesis gave 90,089 cells. At detailed placement, with ideal clocks,
core_clk missed by 33.6 ps and the bounded paths by 71.4 ps, and the global
placement ended at a density overflow of 0.0990. The whole run took 17.5
minutes on eight threads.

2. Results
==========

The design routes with no violation, and every clock meets setup and hold at
both corners on extracted wires. The router cleared its violations in five
passes (8,368, 1,544, 508, 89, 31, then 0) in 20 s, with 707 mm of wire:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 31.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO LPN-0001] detailed_route: wall 19.58 s, cpu 123.77 s, peak 2629 MB

Global routing ended without overflow, after 3,011 tracks on 2,084 gcell
edges had overflowed in its first routes. Its tightest spot, over the top of
TU-12 bank 0 at (151.6, 248.5) um, is 120% of what detailed routing can fill,
and 0.5% of the die is above 100%. The map below draws the density of the
router's guides per gcell, as in the run groute_closing. The pin edges of
the BIP-2 regfiles are again the densest spots.

.. image:: routed_flow_congestion.png

The table gives the stages after detailed placement, at the slow corner
unless a corner is named.

================================== =============== =============== ===============
Figure                             Repair          Global route    Detailed route
================================== =============== =============== ===============
core_clk setup WNS (ps)            +34.0           +120.9          +142.4
Bounded paths WNS (ps)             -97.1           -10.6           +27.6
Bounded paths TNS (ps)             -46,068.2       -1,213.7        0.0
Setup WNS, fast corner (ps)        +102.6          +159.0          +188.3
Hold WNS, slow / fast (ps)         +24.7 / +10.0   +29.3 / +10.0   +28.1 / +6.0
Hold buffers added                 2,197           1,163           none
Overflow / router violations       not routed      0               0
Cells                              99,630          100,809         100,809
Cell area (um2)                    16,508.1        16,601.0        16,601.0
SLVT share of cells                1.8 %           1.9 %           1.9 %
================================== =============== =============== ===============

Cells and area count no taps and no fillers (664,891 fillers were placed).

3. Clock trees
==============

The table gives each clock on the extracted wires of the routed database, as
``make clock_check`` reads them (late arrivals at the slow corner with the 5%
derate, over every register and SRAM clock pin).

========== ======= ================ ========= ======
Clock      Sinks   Insertion (ps)   Skew (ps) Result
========== ======= ================ ========= ======
core_clk   24,097  257.0            21.2      PASS
mgmt_clk   92      102.2            2.8       PASS
rx_clk0    178     69.6             1.5       PASS
rx_clk1    178     96.4             3.2       PASS
rx_clk2    178     77.1             2.3       PASS
rx_clk3    178     76.7             1.7       PASS
========== ======= ================ ========= ======

The twelve SRAM clock pins arrive between 237.4 and 257.0 ps, and every sink
of core_clk between 235.7 and 257.0 ps. Every Gray pointer bus spreads
by 2.0 ps or less at its first synchronizer stage, against the limit of
200 ps.

.. image:: routed_flow_layout.png

4. Remarks
==========

Fast-corner hold is met by 6.0 ps on the extracted wires, less than the 10 ps
that repair keeps in hand on estimated wires. The bounded scan_en paths, which
missed by 10.6 ps on the global routes (record groute_closing), meet by
27.6 ps once extracted. Both are the flow's own extraction, not sign-off's.

5. Not checked
==============

The sign-off command was not run on this database. There is no ECO stage
yet. Shift-mode timing was not run. The SRAM figures rest on typical-only
models and are estimates. The layout picture was drawn at 420 pixels without
the fillers and the M1 to M3 layers, to keep it small.
