..
   ============================================================================
   cts_sram_clock.rst
   Clock trees with the SRAM clock pins on the register tree
   ============================================================================

==========================================================
Run cts_sram_clock: SRAM clock pins and insertion delay
==========================================================

1. Setup
========

The flow ran from the RTL at e9522ed (DEMAP_CHANNELS 32) through detailed
placement, then the clock tree stage: 89,129 cells after synthesis, core_clk
met by 27.9 ps at detailed placement with ideal clocks. The tree was built
with the clock wires estimated on M5 and the skew that the tree builder may
spend on data paths bounded to 60 ps. Figures are late arrivals at the slow
corner with the 5% derate, as ``make clock_check`` reads them. Every SRAM
has a typical view only, so its figures are estimates.

2. Failures
===========

The first tree, of LVT BUFx12 cells with the SRAM clock pins left on their
clock, gave the SRAMs a short branch of their own. They were clocked about
180 ps ahead of the latest registers:

.. code-block:: text

   [INFO CTS-0901]  Latency 262.1 - 315.0 ps, skew 52.9 ps, largest slew at a register 41.4 ps
    148.78         network latency u_deskew.g_buffer[1].u_sram.u_macro/clk
            330.72 network latency g_lane[0].u_elastic.u_rx_handshake_sync.stage2[0]$_DFF_P_/CLK
   ---------------
    148.78  330.72 latency
            181.93 skew

The SRAM clock pins were then taken off the clock before the tree and
connected to the nearest leaf of the register tree after it. The timer lists
the regfiles' write clocks (``wclk``) as no register clock pins, so the pins
are now found as macro inputs on a clock network, 12 in all. The skew fell,
but the insertion delay reached the limit, and the latest sink was an SRAM:

.. code-block:: text

   32   70.93  89.67  69.56  330.99 ^ clkbuf_leaf_594_core_clk/Y (BUFx12_ASAP7_75t_L)
               77.64  19.16  350.16 ^ u_bip2.g_bank[1].u_bank.u_macro/rclk (fakeregfile_64x64)

3. Diagnosis
============

Each SRAM clock pin is 25 fF, as much as about 50 flop clock pins, so a leaf
that takes an SRAM pin on top of its 32 flops is slowed by some 20 ps, and
the pin itself lies up to 12 um off the leaf buffer. With LVT buffers the
register tree alone already spanned 308 to 317 ps, while the tree builder
expects routing to add about 21 ps to a tree of this size (CTS-0912).

4. Fix
======

Each SRAM clock pin now gets a buffer of its own, 2 um off the macro edge
that holds the pin, driven from the net that drives the nearest leaf buffer,
so it sits at the same depth as the registers around it. The trees are built
of SLVT BUFx12 cells, which cuts each of the six levels of core_clk by about
a sixth.

5. Figures
==========

The table gives core_clk at the clock tree stage for the three trees.

============================== ============= ============== ================
Figure                         SRAMs on own  SRAMs on       SRAM buffers,
                               branch, LVT   leaves, LVT    SLVT tree
============================== ============= ============== ================
Insertion delay (ps)           330.7         350.2          271.7
Skew over all sinks (ps)       181.9         42.6           19.7
SRAM pins (ps)                 148.8 and up  327.4 to 350.2 258.9 to 271.7
Tree buffers                   not recorded  842            741 + 12
SLVT share of cells            0.7 %         0.7 %          1.5 %
============================== ============= ============== ================

With the last tree mgmt_clk has 110.4 ps of insertion and 1.7 ps of skew,
rx_clk0 131.5 and 2.6 ps, rx_clk1 to rx_clk3 84 to 87 ps and at most 1.3 ps.
Every Gray pointer bus spreads by 1.0 ps or less at its first synchronizer
stage. ``make clock_check CLOCK_STAGE=clock_tree`` passes on this stage and
fails, as it should, with ``MAX_SKEW_PS=15``.

6. Not checked
==============

The first run read the SDC twice, before and after the tree, which left the
ideal-clock port delays standing beside the new ones (STA-3438). Its port
paths are therefore not comparable; the clock figures are. The clock tree
stage no longer reads the SDC again, and the port budgets follow the tree
from the repair stage on.
