..
   ============================================================================
   cts_gate_clusters.rst
   Clock tree and scan_en tree with 474 clock gates
   ============================================================================

=======================================================
Run cts_gate_clusters: the trees of the gated design
=======================================================

1. Setup
========

The gated RTL at 964395c (474 clock gates, 17,383 flip-flops behind them)
was taken through the committed flow from synthesis to the final stage at
eight threads, once for each change below. Each change was judged at the
clock tree stage and at the final stage. The figures are the stages' own
reports at the slow corner with 5% OCV (``build/layout/*.clock.rpt``,
``*.timing.rpt`` and ``*.gating.rpt``).

2. Causes and fixes
===================

With the tree settings of release 1.0 the tree builder hung each gate on a
buffer of its own over two to four leaves, and then delayed the rest of
``core_clk`` to match. The tree grew from about 900 to 1,655 buffers, and the
mean ``core_clk`` arrival rose. The ``scan_en`` bound into the rx domains,
which the layout flow counts from that mean arrival (specification, section
2.2), then missed at the final stage. Sink clusters of up to 64 pins within
100 um put the flip-flops of one gate (32 in the median) under one leaf
buffer.

A gated branch is still a gate and a leaf deeper than an ungated one. With
BUFx12 at every level the mean ``core_clk`` arrival came to 316 ps and the
``scan_en`` bound missed by 24.2 ps. BUFx16f above the BUFx12 leaves drives
the upper wires faster.

Chains that jumped between the flip-flops of different gates needed 0.89
hold buffers a link, and a link within one leaf none. The stitching now
keeps the flip-flops of one gate together, which took the final stage from
94,177 to 83,682 cells.

The ``scan_en`` tree was shared by all domains on M2 to M4, and repair strung
ten inverters down the west side to reach the rx domains, which left the
bound at -0.1 ps. The loads outside ``core_clk`` now get a tree of their own
from a second root, and the upper levels of both trees are kept on M6 and
M7. Every gate's test enable is on the ``scan_en`` tree (474 of 474).

3. Figures
==========

The table gives each step in the order it was made.

=========================================  ==============  ==============  ==============  ==============
Figure                                     Release 1.0     Gated, default  Clusters of 64  BUFx16f upper
                                           settings        clusters                        levels
=========================================  ==============  ==============  ==============  ==============
``core_clk`` tree buffers                  about 900       1,655           955             not counted
``core_clk`` latency at the tree (ps)      231.1-269.5     256-297         245-274         232-267
``core_clk`` skew at the tree (ps)         38.5            40.9            28.9            34.8
``scan_en`` bound into rx, final (ps)      met             -16.1           +21.1           +22.7
=========================================  ==============  ==============  ==============  ==============

With the chains kept per gate and the second ``scan_en`` tree, the final
stage of the committed flow gave the figures below.

.. code-block:: text

   clock core_clk  24097 sinks  12 macros  17383 gated  217.7  247.7 ps  spread 30.0
                   macros 221.2-237.9  gated 217.7-247.7  474 gates at 106.1-188.2
   corner  setup_wns  hold_wns
   slow       47.1      34.6
   fast      211.5      13.1
   ENA  setup slow  201.3  u_events.u_slow_gate.u_cell
   ENA  hold  fast   56.2  u_deskew.u_time_gate.u_cell
   SE   setup slow  124.8  u_deskew.g_buffer[1].u_head_gate.u_cell

The gates' own clock pins see an earlier clock by design, so they are listed
apart and not counted in insertion delay or skew. Every gated flip-flop and
every SRAM clock pin is counted, and no SRAM clock pin hangs behind a gate.

4. Not checked
==============

The ``scan_en`` bound is the flow's own limit, not a sign-off one, and it
moved by about 25 ps either way between placements of the same RTL. The
vectorless clock network power after the tree (7.9 mW for the BUFx16f
levels, 7.6 mW for BUFx12 alone, at TT) is no sign-off figure. The whole
sign-off run of the committed flow is run ``release_1_1``.
