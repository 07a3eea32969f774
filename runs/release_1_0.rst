..
   ============================================================================
   release_1_0.rst
   Release 1.0: the whole sign-off run
   ============================================================================

=============================================
Run release_1_0: make signoff at release 1.0
=============================================

1. Setup
========

``make signoff`` ran once, in one call, in a clean clone of commit e72e721
(RTL at 7c1320c) with an empty build folder: ``SIGNOFF_ARGS=--record
SIGNOFF_JOBS=12 make signoff``. It rebuilt synthesis, the layout to GDS and
the hand-off views (738 s, eight threads), ran the sign-off command with
``--record`` on twelve jobs (5,040 s), and then the own checks with their
failing cases. The whole call took 100 min 45 s and ended with
``15 passed, 0 failed``. ``runs/signoff.csv`` was written by this run. Its
final DEF equals, byte for byte, that of the committed flow built before it
(records ``ir_macro_grid`` and ``scan_en_case``).

.. image:: release_layout.png
   :width: 300

2. Verdict
==========

The sign-off command ended ``SIGNOFF OPEN``: every failing item is on the
pending list, and all four open checks fail on the one bench run at the
specification's known limit (section 6.2).

.. code-block:: text

   SIGNOFF OPEN ptr_analyzer (not signed off): 24 passed; open: bench,
     coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt,
     levels, faults, record

The table gives every check with its items.

============ ======= =============================================================
Check        Items   Figures
============ ======= =============================================================
lock         2/2
design       14/14
bench        14/15   open: run/test=burst_offset, BENCH FAIL (21 errors), first at
                     774204.6 ns; seven runs, 160 s of simulation
coverage     1/2     open: no figure while run/test=burst_offset fails
mutants      0/1     open: needs every run to pass with no mutant on
gatesim      12/14   open: burst_offset on the synthesized and the final netlist,
                     from all four starts; every other run passes on both
size         2/2     89,997 synthesized cells (90,101 with buffers and ties)
equiv        6/6
rtl          7/7
structure    6/6
crossings    12/12   739 crossings
placement    4/4     103,612 cells placed
macros       19/19
grid         7/7
routing      6/6     0 violations, 712 mm of wire, 1,051,345 vias, no net above M7
power        8/8     90.1 mW on the workload run (TT, mode func)
ir           2/2     VDD 1.04% (7.31 mV), VSS 0.88% (6.16 mV), limit 2%
drc          3/3     0 violations beyond the stock markers, 258 rules
lvs          7/7     0 opens of 104,789 nets, 0 shorts
corners      11/11
parasitics   3/3
slack        36/36   setup +129.0 ps (func SS), hold +11.8 ps (func FF)
clocks       40/40   skew 34.1 ps, clock slew 23.6 ps, port skew 10.6 ps
electrical   13/13
sdc          27/27
constrained  19/19
exceptions   3/3     50 exceptions
goals        2/2     622.08 line words per us (at least 621.9); die 52,812 um2
                     (at most 52,813)
============ ======= =============================================================

3. Own checks
=============

Every own check of ``make signoff`` passed on this build, and every failing
case failed as it should. Their figures are given below.

=============== ==================================================================
Step            Figures
=============== ==================================================================
clock           core_clk 254.0 ps insertion, 41.5 ps skew (SRAM pins 230.7 to
                254.0 ps); mgmt_clk 103.0 / 2.2 ps; rx_clk0..3 68.1 to 98.5 /
                5.0 to 17.1 ps; limits 350 / 80 ps
clock_bad       a skew limit of 1 ps fails all six clocks
gray            8 buses pass: spread 4.8 to 14.8 ps, source to first synchronizer
                135.9 to 147.2 ps; limits 200 ps and 1.0 ns
gray_bad        a spread limit of 1 ps fails every bus
cells           SLVT 1.99% (2,060 of 103,612 cells), limit 32%
cells_bad       a limit of 1% fails
floorplan       die 52,812.5 um2 as fixed, aspect 1.300, utilization 52.3%
scan            16 of 16 chains shift on the final netlist; a swapped link fails
                its chain
latency         8 cycles over 1,440 records, limit 8
xcheck          control outputs known for 2,240 cycles after reset
elastic         write side 2, read side 0 to 1 of 8 words on every lane at
                +100, +35, -45 and -100 ppm over 500 us; no overflow or
                underflow; LANE_OCCUPANCY agrees with the probe
elastic_bad     a least read of 2 words fails every lane
=============== ==================================================================

The Gray report of the final database (``make gray``), one bus of eight:

.. code-block:: text

   Corner slow, extracted parasitics, derate 0.95 early and 1.05 late
   bus g_lane[1].u_elastic.u_read_gray_sync
    bit  source                                        clock    latency_ps  delay_ps  arrival_ps
      0  g_lane[1].u_elastic.read_gray[0]$_DFFE_PP_    core_clk      227.0     143.8       370.8
      1  g_lane[1].u_elastic.read_gray[1]$_DFFE_PP_    core_clk      227.1     128.9       356.0
      2  g_lane[1].u_elastic.read_gray[2]$_DFFE_PP_    core_clk      224.4     134.2       358.5
      3  g_lane[1].u_elastic.read_gray[3]$_DFFE_PP_    core_clk      225.0     135.9       360.9
   summary  bits 4  spread_ps 14.8  delay_max_ps 143.8  verdict PASS  worst_bit 0

4. Before and after
===================

The table compares this run with the first whole run.

======================== ===================== =====================
Figure                   ``signoff_full``      ``release_1_0``
======================== ===================== =====================
verdict                  SIGNOFF FAIL          SIGNOFF OPEN
checks passed            22                    24
failed                   ir, electrical,       none
                         gatesim
worst setup (func SS)    +22.6 ps              +129.0 ps
worst hold (func FF)     +12.8 ps              +11.8 ps
static drop VDD / VSS    2.83% / 2.18%         1.04% / 0.88%
power (TT, workload)     88.8 mW               90.1 mW
bench simulation         383 s, eleven runs    160 s, seven runs
gatesim                  10,381 s on 6 jobs    3,769 s on 12 jobs
whole run                2 h 58 min            1 h 41 min
======================== ===================== =====================

5. Not checked or open
======================

Coverage and mutants gave no figure, because both need every bench run to
pass. The frozen, rebuilt, levels and faults checks have nothing to judge in
this configuration, the kit has no antenna rules, and the record check does
not apply to a run that writes the record. The SRAM timing rests on
typical-only views and is an estimate.
