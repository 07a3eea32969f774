..
   ============================================================================
   groute_closing.rst
   Repair at both corners and global routing
   ============================================================================

=====================================================
Run groute_closing: timing repair and global routing
=====================================================

1. Setup
========

The flow ran on the RTL at e9522ed (DEMAP_CHANNELS 32) from the clock trees
of the run cts_sram_clock. Both corners are loaded from the repair stage on:
SS at 0.63 V and 100 C, and FF, each with 5% OCV and 10% on the SRAMs. The
SDC is read with the tree built, so port budgets count from the mean clock
arrival at the port registers. The repair stage fixes slew and load, then
setup, then hold with 10 ps in hand, on placement estimates. The global
routing stage routes M2 to M7, repairs setup and hold again on the routed
wires and updates the routes.

2. Results
==========

Setup of every clock and hold at both corners are met at global routing. The
router ended without overflow. Its first routes had overflowed 3,091 tracks
on 1,716 gcell edges, all of which it cleared:

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 3091 tracks on 1716 gcell edges, 1716 edges short of tracks.
   Total          8968669       1204244           13.43%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (141.4, 251.9) (143.6, 254.2) um: 118% of what detailed routing can fill; 0.2% of the die is above 100%.

The tightest area lies over the top of TU-12 bank 0, where only M5 to M7
cross the macro. The picture below draws the router's guides per gcell
against the tracks left to it (M2 to M7, less M2 to M4 over the macros). Its
densest spots, near 70%, are the pin edges of the two BIP-2 regfiles in the
channel between the banks, and 102 of 162,945 gcells have more guides than
tracks. The guides overstate the use of each gcell somewhat, so the map shows
where the wires gather rather than the router's own figure.

.. image:: groute_congestion.png

3. Failure
==========

The only paths that miss are the bounded ones from scan_en to the scan enable
pins of the lane flops, on the rx clocks:

.. code-block:: text

   500.0  774.3 v input external delay
     0.0  774.3 v scan_en (in)
   ...
    26.0  960.4 v scan_en_leaf_2/Y (BUFx12f_ASAP7_75t_SL)
     1.5  961.9 v g_lane[0].u_elastic.line_data_q[0]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
  1000.0 1000.0   max_delay
   -47.8  952.2   library setup time
           -9.7   slack (VIOLATED)

4. Diagnosis
============

The SDC gives scan_en a 500 ps input delay from the mean arrival of core_clk
(a reference pin), and bounds its paths into the other domains to 1000 ps
with clock latency ignored. Once the tree stands, the reference pin adds the
mean core_clk latency (274 ps) to the start of the bounded path, which the
bound does not ignore, so the scan enable tree across the core has 180 ps
left where it had 500 ps with ideal clocks. The repair rebuilt the upper
levels of the scan enable tree from SLVT inverters and brought the miss from
-331 ps after the tree to -81.6 ps at placement and -9.7 ps on routed wires.
No layout change can close it with margin. The bound must count from the
port without the reference pin's latency, or these paths, which only matter
while the clocks of the other domains stand still, need another exception.
The constraint is left to its owner. Because repair goes by the worst end,
it spent most of its setup work on these paths.

5. Figures
==========

The table gives the figures at the slow corner unless a corner is named.
Skew is the spread of late arrivals over every sink of core_clk, SRAM clock
pins included. The timer's own setup skew between joined registers
(``report_clock_skew``) is 47.3 ps of latency at global routing, less CRPR
and without the uncertainty.

================================== =============== ===============
Figure                             Repair          Global route
================================== =============== ===============
core_clk setup WNS (ps)            +67.3           +105.7
core_clk setup TNS (ps)            0.0             0.0
Bounded paths WNS (ps)             -81.6           -9.7
Bounded paths TNS (ps)             -39,108.6       -682.9
Setup WNS, fast corner (ps)        +118.1          +160.4
Hold WNS, slow / fast (ps)         +26.2 / +10.0   +31.3 / +10.0
Hold buffers added                 2,336           1,176
Global route overflow              not routed      0
core_clk insertion / skew (ps)     272.7 / 20.7    275.3 / 27.7
Cells                              98,940          100,101
Cell area (um2)                    16,464.1        16,559.1
SLVT share of cells                2.1 %           2.1 %
================================== =============== ===============

The other clocks stay under 140 ps of insertion and 3 ps of skew, and every
Gray pointer bus spreads by at most 22.9 ps at its first synchronizer stage
(``g_lane[2]`` read pointer, one bit of which repair made slower). The three
stages after detailed placement took 1, 5 and 6 minutes on eight threads. Most of
the last two is spent reading the SDC, whose mean-arrival helper times every
register once for each port group.

6. Not checked
==============

Shift-mode timing was not run. The SRAM figures rest on typical-only models
and are estimates. The congestion picture is drawn from the guides, not from
the router's own usage figures.
