..
   ============================================================================
   droute_macro_tracks.rst
   Detailed routing stopped by macro pins off the M4 tracks
   ============================================================================

=========================================================
Run droute_macro_tracks: no access to the SRAM pins
=========================================================

1. Setup
========

Detailed routing started from the global routes of the run groute_closing,
which had no overflow and met setup on core_clk by 105.7 ps.

2. Failure
==========

The router stopped before its first pass, because not one of the 1,221 SRAM
signal and clock pins had an access point:

.. code-block:: text

   [WARNING DRT-0074] No access point for u_au4.u_context.u_macro/rd_out[4] (fakeram7_64x28).
   [ERROR DRT-0073] No access point for u_au4.u_context.u_macro/rd_out[0] (fakeram7_64x28).
     1221 pins have none (fakeram7_2048x39/addr_in[0] FN: 1, fakeram7_2048x39/addr_in[0] N: 1, ...

Every standard cell pin had access.

3. Diagnosis
============

The SRAM pins are M4 rectangles of 24 nm by 24 to 36 nm at the macro edge,
with centres on a 48 nm grid from the macro origin. M4 runs horizontally with
tracks at 12 nm plus multiples of 48 nm. The macro stage snaps each macro to
the rows (270 nm), which leaves its pins 6 to 42 nm off the M4 tracks unless
its origin is also a multiple of 48 nm, that is of 2.16 um (8 rows, 45
tracks) from the core origin. Of the ten macros only the demap buffer, at
the core origin, was so placed (AU-4 context at y = 143.370 um, for example,
has its pins 42 nm off).

A scratch session confirmed it. With the AU-4 context alone moved down to
y = 142.560 um, its 65 pins had access and 1,156 pins were left without. With
every macro snapped down to 2.16 um in y, every pin had access.

4. Fix
======

The macro stage must place each macro's lower edge on a multiple of 2.16 um
from the core origin, for example in its ``put_macro``:

.. code-block:: tcl

   set y [expr {$core_y0 + floor($y / (8 * $row_height) + 1e-6) * 8 * $row_height}]

This moves the macros down by at most 1.89 um, so the TU-12 banks end 1.62 um
below the north edge of the core. The trial below ran the whole flow from the
floorplan with that one line changed in a copy of the script, outside the
repository. The macro stage has since taken the same line (131a589).

5. Trial with the macros on the track grid
==========================================

The trial placed the macros as above and ran every later stage of the
committed flow unchanged. Global routing again ended without overflow. The
router then cleared its violations in five passes (8,392, 1,563, 473, 88, 38,
then 0) in 20 s on eight threads, with 690 mm of wire. Fillers of all three
threshold voltages were then placed and the routed wires extracted with the
platform's rules.

The table gives the trial at each stage, at the slow corner unless a corner
is named. Clock figures are as ``make clock_check`` reads them.

================================== =============== =============== ===============
Figure                             Repair          Global route    Detailed route
================================== =============== =============== ===============
core_clk setup WNS (ps)            +58.5           +125.0          +132.3
Bounded paths WNS (ps)             -77.2           -13.5           +27.3
Bounded paths TNS (ps)             -40,468.2       -3,816.3        0.0
Setup WNS, fast corner (ps)        +121.3          +160.5          +193.0
Hold WNS, slow / fast (ps)         +28.2 / +10.0   +29.8 / +10.0   +28.4 / +7.4
Overflow / router violations       not routed      0               0
core_clk insertion / skew (ps)     283.1 / 22.2    290.3 / 26.1    256.5 / 22.3
SRAM clock pins (ps)               268.6 to 283.1  273.6 to 290.3  243.5 to 256.5
Cells                              98,648          99,934          99,934
Cell area (um2)                    16,454.5        16,555.8        16,555.8
SLVT share of cells                2.0 %           1.9 %           1.9 %
================================== =============== =============== ===============

On the extracted wires mgmt_clk has 140.3 ps of insertion and 2.9 ps of
skew, rx_clk0 102.1 and 2.4 ps, rx_clk1 to rx_clk3 at most 82.3 and 3.1 ps,
and every Gray pointer bus spreads by 0.6 ps or less. The Gray pointer paths
meet their 1.0 ns bound from source flop to first synchronizer stage by
825.4 ps or more (lane 2 write pointer); lane 0's write pointer, for example,
arrives 144.5 ps after its source clock edge. The bounded scan_en
paths meet on extracted wires, by 27.3 ps, with the margin that the global
routes' estimate did not show. Cells and area count no taps and no fillers.

.. image:: routed_layout.png

6. Not checked
==============

The trial ran before the macro stage took the change, so its database was
built by hand, stage by stage, with the committed scripts. The sign-off
command was not run on the routed trial, so its extraction, clock slew and
port skew checks are still to come. The figures of the routed trial rest on
the flow's own extraction. There is no ECO stage yet. Shift-mode timing was
not run. The SRAM figures are estimates from typical-only models.
