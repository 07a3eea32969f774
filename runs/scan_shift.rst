..
   ============================================================================
   scan_shift.rst
   Shift simulation of the stitched scan chains
   ============================================================================

==============================================
Run scan_shift: the stitched chains in shift
==============================================

1. Setup
========

The stitched layout (``build/layout/scan_stitch.odb``) was built by
``make place`` from the RTL at 7c1320c with DEMAP_CHANNELS 32. It holds
24,889 SDFHx1 flops in 16 chains. Each flop passes its inverted output QN to
the scan input SI of the next, so a chain of odd length inverts.

``make scan`` writes a Verilog netlist from that database with
``tests/scan/scan_netlist.tcl``. The script traces every chain from its
``scan_in`` pin through SI and QN to ``scan_out`` and stops with an error when
a net feeds no scan input, or more than one, or when a traced length differs
from ``scan_stitch.chains.rpt``. The netlist then runs in four states in the
simulator, with the platform's cell models (renamed for the L and SL flavours,
timing paths off) and the behavioural SRAM models.

The bench drives the pins below for the whole run.

================================ ==================================
Pin                              Value
================================ ==================================
core_clk, mgmt_clk, rx_clk0..3   10 ns period, in phase
scan_en                          1
scan_in[15:0]                    pattern of each chain
every other input                0
================================ ==================================

2. Pattern and check
====================

Each chain of traced length L gets a flush of L + 32 zeros, one marker bit
at 1, and L + 64 bits of eight-bit words (a walking one for eight words, then
a walking zero for eight). All chains shift together for 3 L\ :sub:`max` + 97
= 6,667 cycles. scan_out is sampled half a period after each rising edge, so a
bit driven in cycle t is seen in cycle t + L, inverted when L is odd.

The length found is the delay of the marker past the flush, taken at the
first change after 32 equal known bits. A chain passes when that length equals
the traced one and every sample from cycle L on matches the pattern with the
chain's polarity. The samples before cycle L were X, as expected for flops
that start unknown.

3. Results
==========

Every chain passed. The table gives the lines of ``build/scan/intact/shift.log``.

======= ========= ======== ========== ============
Chain   Clock     Length   Polarity   Bits checked
======= ========= ======== ========== ============
0       core_clk  2189     inverting  4478
1       core_clk  2190     in phase   4477
2       core_clk  2189     inverting  4478
3       core_clk  2190     in phase   4477
4       core_clk  2189     inverting  4478
5       core_clk  2190     in phase   4477
6       core_clk  2189     inverting  4478
7       core_clk  2190     in phase   4477
8       core_clk  2189     inverting  4478
9       core_clk  2190     in phase   4477
10      core_clk  2190     in phase   4477
11      mgmt_clk  92       in phase   6575
12      rx_clk0   178      in phase   6489
13      rx_clk1   178      in phase   6489
14      rx_clk2   178      in phase   6489
15      rx_clk3   178      in phase   6489
======= ========= ======== ========== ============

The lengths add up to the 24,889 flops of the scan swap, so no flop is left
out of a chain.

.. code-block:: text

   Scan: 16 chains traced, lengths agree with the stitching report
   SCAN shift of 6667 cycles at 10.0 ns, scan_en 1
   SCAN simulated 66665 ns
   16 passed, 0 failed

4. Broken chain
===============

``SCAN_BREAK="CHAIN LINK"`` swaps the SI nets of flops LINK and LINK + 1 in
the simulated copy only. Flop LINK then shifts its own QN and drops out, so
the chain is one flop shorter and of the opposite polarity. The table below
gives the two breaks that were run. Both failed on exactly the broken chain,
and the other 15 chains passed.

======================================== ======= =============== ===============
Command                                  Chain   Length found    Bits wrong
======================================== ======= =============== ===============
``make scan SCAN_BREAK="5 1000"``        5       2189 of 2190    3947 of 4477
``make scan SCAN_BREAK="12 40"``         12      177 of 178      6431 of 6489
======================================== ======= =============== ===============

.. code-block:: text

   Scan: chain 5 links 1000 and 1001 swapped (u_demap.write_pointer\[53\]$_DFF_P_, u_demap.write_pointer\[57\]$_DFF_P_)
   FAIL chain 5 length found 2189, netlist 2190 on core_clk, 3947 of 4477 bits wrong from cycle 2190
   15 passed, 1 failed
   make: *** [Makefile:266: scan] Error 1

``make scan-broken`` runs the first break and passes only when chain 5 alone
fails, so it serves as a check of the check.

5. Run time
===========

The figures below are wall times on the 15-core machine, with the simulator
limited to four threads.

====================================== ==========
Step                                   Time (s)
====================================== ==========
Netlist and chain table                1.2
Four-state simulation, 6,667 cycles    5.0
``make scan`` in all                   8.6
``make scan-broken`` in all            7.3
====================================== ==========

A compiled two-state model of the same bench and netlist, built by hand in
``build/scan/compiled``, took 14 s to build and 0.6 s to run, and also
reported 16 passed. The four-state run is the one that ``make scan`` uses,
because it also shows that the chains flush their unknown start values.

6. Open points
==============

- Only the stitched layout was simulated. Detailed placement, repair and the
  clock trees can put buffers on chain nets, and the tracer follows QN to SI
  directly, so it must learn to pass buffers before the routed netlist is run.
- The clocks run in phase and without delays, so hold between domains and
  along each chain is left to static timing.
- No capture cycle (scan_en 0) was simulated.
- The simulator warns 1,483 times that a buffer of the scan_en tree (such as
  ``scan_en_leaf_0``) names both an instance and a net, as the stitching stage
  gives each buffer and its output net one name. Both simulator modes accepted
  the netlist, but a stricter reader may not.
