..
   ============================================================================
   place_crossings.rst
   First placement: crossings, flop sizing and taps
   ============================================================================

=========================================================
Run place_crossings: first placement of the partial RTL
=========================================================

1. Setup
========

The RTL was copied from the working tree while the lanes, the TU-12
interpreter and several other units were still being written (82,883 cells,
the deskew control still a stub). The flow ran through global placement and
stopped in detailed placement.

2. Failures
===========

Three faults showed, each in its own stage.

The worst core_clk endpoints were the elastic buffer's read registers, timed as
same-clock paths from rx_clk with a common edge a few ps apart:

.. code-block:: text

   g_lane[0].u_elastic.word_data[3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_SL) 1253685.12 1253751.25  -66.36 (VIOLATED)
   clocks core_clk and rx_clk0 have no common period in reach.

Timing-driven global placement had resized scan flops to other strengths and
thresholds (SDFHx4_ASAP7_75t_SL, SDFHx1_ASAP7_75t_R), against the rule that
flops stay LVT SDFHx1.

Detailed placement stopped on the tap cells that lay under the hard
placement blockages of the macro pin keep-outs:

.. code-block:: text

   1898 of them are fixed and lie under a placement blockage
   detailed placement checks failed during check placement (DPL-0033)

3. Fixes
========

The functional constraints now bound each crossing on its own to 1000 ps
without clock latency, with no hold check: the Gray pointers, the clear
handshake both ways, the overflow toggle, the lock level and the buffer words
of every lane, and the request, answer and held fields of the register port.
Every stage that times the design bars all flops but SDFHx1 in LVT. The pin
keep-outs are made by cutting the rows 4.32 um short of each macro side
(the platform's tap cell script with a wider halo), so no tap lies under a
blockage.

4. Figures
==========

The table gives core_clk at global placement before and after the crossing
exceptions, on the same RTL.

===================== ================ ================
Figure                Before           After
===================== ================ ================
core_clk WNS (ps)     -66.4            -41.8
core_clk TNS (ps)     not measured     -596.4
Detailed placement    DPL-0033         legal
===================== ================ ================

The TNS before the fix was not measured, because the summary of that run
summed the wrong path group.
