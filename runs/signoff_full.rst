..
   ============================================================================
   signoff_full.rst
   First whole sign-off run on the final layout
   ============================================================================

=======================================
Run signoff_full: whole sign-off run
=======================================

1. Setup
========

``signoff run signoff/ptr_analyzer.toml --record -j 6`` ran on the build of
run ``final_flow`` (RTL 7c1320c, scripts and configuration 29b2644): the
synthesized netlist, the final DEF and its GDS, both modes, the SS, TT and FF
corners. It took 2 hours 58 minutes. The gate-level runs took most of it,
since each bench run takes about 400 s on the netlist and gatesim repeats the
eleven runs from four starts on two netlists. ``runs/signoff.csv`` is the
file that this run wrote with ``--record``.

2. Verdict
==========

.. code-block:: text

   SIGNOFF FAIL ptr_analyzer (not signed off): 22 passed; failed: gatesim, ir,
   electrical; open: bench, coverage, mutants; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The table below gives every check that ran.

============ ======== ======= ===================================================
Check        Result   Items   Figures and notes
============ ======== ======= ===================================================
lock         PASS     2/2
design       PASS     14/14
bench        OPEN     18/19   burst_offset fails, listed; 622.08 words/us
coverage     OPEN     1/2     cannot run while burst_offset fails, listed
mutants      OPEN     0/1     needs every run to pass with no mutant on, listed
gatesim      FAIL     20/22   burst_offset fails on both netlists from all four
                              starts, as on the RTL; every other run passes
size         PASS     2/2     90,101 cells synthesized
equiv        PASS     6/6     compared with scan_en at 0
rtl          PASS     7/7     6 of 75,618 points on random cycles
structure    PASS     6/6
crossings    PASS     12/12   739 crossings, each under a listed scheme
placement    PASS     4/4     utilization 54.7% with macros
macros       PASS     19/19
grid         PASS     7/7
routing      PASS     6/6     708 mm of wire, 0 violations
power        PASS     8/8     88.8 mW, 49.2 mW of it in the SRAMs
ir           FAIL     0/2     VDD 2.83%, VSS 2.18% at the AU-4 context
drc          PASS     3/3     114 of 567 windows, 0 judged markers
lvs          PASS     7/7     SRAMs as black boxes
corners      PASS     11/11
parasitics   PASS     3/3
slack        PASS     36/36   setup +22.6 ps (SS), hold +12.8 ps (FF)
clocks       PASS     40/40   core_clk skew 20.1 ps
electrical   FAIL     12/13   11 scan_out ports without a port buffer
sdc          PASS     27/27
constrained  PASS     19/19
exceptions   PASS     3/3
goals        PASS     1/1     bench_core_words_per_us 622.08 (at least 621.9)
============ ======== ======= ===================================================

The worst setup path is the bounded scan_en path into lane 3's line
register (+22.6 ps at SS). Hold is worst at FF (+12.8 ps).

3. Failures and their fixes
===========================

The static drop failed at the AU-4 context SRAM:

.. code-block:: text

   fail drop/VDD: 2.8284 % (at most 2), 19.8 mV at u_au4.u_context.u_macro (69.685, 145.68)
   fail drop/VSS: 2.176 % (at most 2), 15.2 mV at u_au4.u_context.u_macro (69.685, 145.296)

Record ``ir_macro_grid`` gives the cause and the grid change that brought
both rails to 1.04% and 0.88%.

The electrical check found scan_out ports wired straight to the last flop of
their chain:

.. code-block:: text

   fail port_buffers: 11 ports meet logic with no buffer or pad between:
   scan_out[0], scan_out[10], scan_out[1], scan_out[2], scan_out[3] and 6 more

The port buffers are inserted before placement, when scan_out is still tied
low, and the stitching stage rewired the ports to the chains after it. The
other five ports had a buffer from the repair stages. The stitching stage now
puts a buffer beside each scan_out pin.

The gatesim failures are the bench's listed known limit (run
``burst_offset``), which fails the same way on the RTL.

4. Not checked
==============

The run judged the layout before the two fixes above. The fixes were judged
by partial runs on their own layouts (records ``ir_macro_grid`` and this one,
section 5), not by a second whole run. DRC ran on 114 of the die's 567
windows, as the command draws them. The SRAM timing and power rest on
typical-only models and are estimates.
