..
   ============================================================================
   cts_buffer_vt.rst
   Clock tree buffers, LVT against SLVT
   ============================================================================

==================================================
Run cts_buffer_vt: threshold of the clock buffers
==================================================

1. Setup
========

The clock tree stage ran twice from the detailed placement of the committed
flow (scripts at 5651113, RTL at 7c1320c), four threads each: once with
``flow/clock_tree.tcl`` as committed (BUFx12, SLVT) and once from a copy of it
with the one line ``set clock_buffer BUFx12_ASAP7_75t_L`` (LVT). Figures are
the stage's own reports: late arrivals at the slow corner with 5% OCV and
clock wires estimated on M5, before hold and setup repair. The SLVT run gave
exactly the clock figures of the main build, which ran at eight threads.

2. Figures
==========

The clock report of each tree:

.. code-block:: text

   LVT   clock core_clk   24097 sinks  12 macros  308.9  332.1 ps  spread 23.2  macros 315.8-332.1
   SLVT  clock core_clk   24097 sinks  12 macros  231.1  269.5 ps  spread 38.5  macros 248.7-269.5

The table compares the two trees.

================================ ============ ============
Figure                           LVT          SLVT
================================ ============ ============
core_clk insertion delay (ps)    332.1        269.5
core_clk skew, all sinks (ps)    23.2         38.5
SRAM clock pins (ps)             315.8-332.1  248.7-269.5
mgmt_clk insertion (ps)          130.3        112.3
rx_clk0..3 insertion (ps)        82.1-124.1   71.4-106.0
core_clk setup WNS (ps)          -71.8        -57.3
core_clk setup TNS (ps)          -359.4       -115.7
tree buffers and inverters       2,138 lines  2,040 lines
================================ ============ ============

The last row counts the lines of each DEF that name a clock buffer, a rough
size of each tree. Both trees route about 30.4 to 30.7 mm of clock wire.

3. Decision
===========

The LVT tree ends 18 ps under the 350 ps insertion limit before routing, and
the tree builder itself allows about 21 ps for the routed wires of a tree of
this size (record ``cts_sram_clock``). It also clocks the SRAMs 63 ps later,
and the register-to-SRAM paths lose setup slack by it (TNS three times
larger). The SLVT tree keeps 80 ps of margin for about 750 SLVT cells, so the
trees stay SLVT. The specification's section 8 gives the table.

4. Not checked
==============

The LVT tree was not repaired, routed or extracted, so its routed insertion
delay and the leakage of each tree were not measured.
