..
   ============================================================================
   release_1_1.rst
   Release 1.1: the whole sign-off run of the clock-gated design
   ============================================================================

=============================================
Run release_1_1: make signoff at release 1.1
=============================================

1. Setup
========

``make signoff`` ran once, in one call, in a clean clone of commit 0ff16f4
with an empty build folder: ``SIGNOFF_ARGS=--record SIGNOFF_JOBS=12 make
signoff``. It rebuilt synthesis, the layout to GDS and the hand-off views
(485 s, eight threads), ran the sign-off command with ``--record`` on twelve
jobs (9,514 s), and then the own checks with their failing cases. The
whole call took 3 h 13 min and ended ``16 passed, 1 failed`` with one step
open as listed: the failed step is the sign-off command itself, and the
open one is ``release_equiv``. ``runs/signoff.csv`` was written by this
run. Its final DEF equals, byte for byte, that of the
committed flow built before it (record ``cts_gate_clusters``).

The design is release 1.0 with 474 clock gates (specification, section
8.2): 17,383 of its 24,889 flip-flops sit behind them, every one on
``core_clk``.

.. image:: release_1_1_layout.png
   :width: 300

2. Verdict
==========

The sign-off command ended ``SIGNOFF FAIL``. The four checks that the bench
run at the specification's known limit keeps open are open as in release
1.0, and one check failed: rtl could not read the RTL.

.. code-block:: text

   SIGNOFF FAIL ptr_analyzer (not signed off): 23 passed; failed: rtl; open:
     bench, coverage, mutants, gatesim; not applicable: frozen, antenna,
     rebuilt, levels, faults, record
   ERROR rtl  0 of 1 items passed, 206 s
     error run read_slang: these cells are in no Liberty file and no
     [[macro]]: $mem_v2; read_verilog: yosys exited with 1:
     rtl/line_elastic_buffer.sv:7: ERROR: syntax error, unexpected
     TOK_IMPORT

The rtl check reads the RTL into word-level cells and maps every array to
registers. Nine arrays were left as memories: the write queue slots of both
TU-12 banks (``queue_address``, ``queue_data``) and the counter rows of both
AU-4 banks and of the channels (``pointer_rows``, ``v5_rows``,
``channel_rows``). Each of their rows is now written on its own gated clock,
and the reader's memory mapping refuses a memory whose write ports sit on
different clocks ("write clock 2 is incompatible with other clocks"). The
other reader, which the check tries next, does not take the RTL's packages.
The arrays of the AU-4 interpreter, the event queue and the deskew control,
which are packed vectors, were mapped as registers.

The fix (commit ddb20f5) declares the nine arrays as packed vectors, as the
others are. Nothing else in the RTL changes. With it the same reader leaves
no memory unmapped, and the bench gives the same result (14 of 15 items,
``burst_offset`` open as listed). The rtl check of the fixed RTL against
this run's layout passes (``signoff run --only design,bench,rtl`` with this
run's final stage):

.. code-block:: text

   PASS  rtl  7 of 7 items passed, 902 s
     note: not a full proof: 6 of 75618 compare points rest on 20000 random
     cycles (u_events.drop_total[0], u_events.drop_total[1], ... and 3 more)

The release stays 1.0 until a whole run of the fixed commit ends
``SIGNOFF OPEN`` or better.

The table gives every check with its items.

============ ======= =============================================================
Check        Items   Figures
============ ======= =============================================================
lock         3/3
design       14/14
bench        14/15   open: run/test=burst_offset, BENCH FAIL (21 errors), first at
                     774204.6 ns; seven runs, 674 s of simulation
coverage     1/2     open: no figure while run/test=burst_offset fails
mutants      0/1     open: needs every run to pass with no mutant on
gatesim      12/14   open: burst_offset on the synthesized and the final netlist,
                     from all four starts; every other run passes on both
size         2/2     72,035 synthesized cells (72,125 with buffers and ties)
equiv        6/6
rtl          0/1     failed: the RTL could not be read (above)
structure    6/6
crossings    12/12   739 crossings
placement    4/4     82,948 cells placed
macros       19/19
grid         7/7
routing      6/6     0 violations, 609 mm of wire, 881,029 vias, no net above M7
power        8/8     66.6 mW on the workload run (TT, mode func)
ir           2/2     VDD 1.04% (7.31 mV), VSS 0.88% (6.16 mV), limit 2%
drc          3/3     0 violations beyond the stock markers, 258 rules
lvs          7/7     0 opens of 84,107 nets, 0 shorts
corners      11/11
parasitics   3/3
slack        36/36   setup +54.1 ps (func SS), hold +12.8 ps (func FF)
clocks       40/40   skew 29.9 ps, clock slew 38.6 ps, port skew 12.0 ps
electrical   13/13
sdc          27/27
constrained  19/19
exceptions   3/3     50 exceptions
goals        3/3     622.08 line words per us (at least 621.9); die 52,812 um2
                     (at most 52,813); power 66.6 mW (at most 81.0)
============ ======= =============================================================

The worst setup path at func SS is now a port path, from ``demap_ready`` to
``u_demap.demap_data[29]`` (+54.1 ps), where release 1.0's was inside the
AU-4 interpreter (+129.0 ps). Its ready input counts from the mean
``core_clk`` arrival at the port registers, which the gated branches moved.


3. Own checks
=============

Every own check of ``make signoff`` passed on this build but the one that is
listed, and every failing case failed as it should (``16 passed, 1
failed``, the failed step being the sign-off command). Their figures are given
below.

=============== ==================================================================
Step            Figures
=============== ==================================================================
clock           core_clk 247.7 ps insertion, 30.0 ps skew, 24,097 sinks with
                17,383 behind the 474 gates (SRAM pins 221.2 to 237.9 ps, gated
                flip-flops 217.7 to 247.7 ps, the gates' own clock pins 106.1 to
                188.2 ps and not counted); mgmt_clk 94.8 / 4.3 ps; rx_clk0..3
                66.7 to 92.9 / 2.2 to 4.5 ps; limits 350 / 80 ps
clock_bad       a skew limit of 1 ps fails
gray            8 buses pass: spread 5.0 to 12.8 ps, source to first synchronizer
                141.0 to 146.4 ps; limits 200 ps and 1.0 ns
gray_bad        a spread limit of 1 ps fails every bus
cells           SLVT 1.84% (1,525 of 82,948 cells), limit 32%
cells_bad       a limit of 1% fails
floorplan       die 52,812.5 um2 as fixed, aspect 1.300, utilization 48.7%,
                52 of 52 items
scan            the kit's clock gate model passes alone in the R, L and SL
                flavours; 16 of 16 chains shift on the final netlist
scan_bad        a swapped link fails its chain (15 passed, 1 failed)
scan_gate_bad   a clock gate model that ignores its test enable fails
latency         8 cycles over 1,440 records, limit 8
xcheck          control outputs known for 2,240 cycles after reset
elastic         write side 2, read side 0 to 1 of 8 words on every lane at
                +100, +35, -45 and -100 ppm over 500 us; no overflow or
                underflow; LANE_OCCUPANCY agrees with the probe
elastic_bad     a least read of 2 words fails every lane
release_equiv   open, listed: the job ``release_gated`` proves the synthesized
                gated netlist equal to the gated RTL; the job ``release``
                against release 1.0's RTL ends INCONCLUSIVE (exit 2) after
                776 s of search
shift_power     16.1 mW vectorless estimate at TT, every gate open
=============== ==================================================================

4. Power before and after
=========================

The sign-off command's power of the workload run (TT, mode func) is given by
group below, for run ``release_1_0`` (no clock gates) and this run. The
macros' group adds the stated 22.0 mW of the ten macros to their Liberty
power in both runs.

========================  ===============  ===============  ==========
Group                     ``release_1_0``  ``release_1_1``  Change
========================  ===============  ===============  ==========
macros                    49.2 mW          49.2 mW          0.0 mW
sequential                25.4 mW          10.1 mW          -15.2 mW
clock network             12.3 mW          4.9 mW           -7.3 mW
combinational             3.2 mW           2.4 mW           -0.9 mW
total                     90.1 mW          66.6 mW          -23.5 mW
========================  ===============  ===============  ==========

The total is 26.1% below release 1.0, against the goal of at most 81.0 mW.
The flip-flops' power by unit, from the command's own table of instances
(``power/instances.tsv``, tallied by ``scripts/power_by_unit.py``), shows
where it went.

=====================  ===========  ==========  ==========  ==========
Unit                   Flip-flops   Gates       Before      After
=====================  ===========  ==========  ==========  ==========
``line_framer`` (x4)   4,092        28          4.24 mW     1.32 mW
``counters``           5,334        161         5.37 mW     0.76 mW
``au4_interpreter``    4,476        135         4.49 mW     1.06 mW
``event_queue``        2,984        36          2.89 mW     0.83 mW
``tu12_interpreter``   2,088        38          2.24 mW     0.98 mW
``deskew_control``     1,456        75          1.47 mW     0.47 mW
``register_port``      251          1           0.18 mW     0.15 mW
``demapper``           3,093        0           3.86 mW     3.92 mW
others                 1,115        0           0.64 mW     0.65 mW
=====================  ===========  ==========  ==========  ==========

The 474 gates themselves draw 0.22 mW. The clock buffers fell from 12.29 mW
to 4.73 mW, because most leaves now sit below a gate and toggle only when it
opens. The estimate of the specification (76 to 80 mW) left the leaf
buffers' saving out and took each gate at two or three flip-flops' clock
power; the gate cell draws far less. The demapper's ring, which shifts every
cycle, is now the largest sequential load.

5. Clock gating checks
======================

Every gate's enable (ENA) and test enable (SE) is timed by the sign-off
command as a setup and hold check of the cell, 948 end points in each mode
and corner. The worst of each, from the command's end point table
(``timing/MODE/CORNER/sta.tsv``):

==================  ==================  ==========================================
Check               Slack               End point, from
==================  ==================  ==========================================
setup, func SS      +214.8 ps           ``u_events.u_slow_gate.u_cell/ENA``, from
                                        ``u_events.output_taken``
hold, func FF       +54.5 ps            ``u_deskew.u_time_gate.u_cell/ENA``, from
                                        ``u_deskew.time_carry``
setup, shift SS     +8,852.8 ps         ``u_events.u_slow_gate.u_cell/ENA``
==================  ==================  ==========================================

The final stage's own report (``build/layout/final.gating.rpt``) gives the
same worst paths at the slow corner with 5% OCV (ENA setup +201.3 ps, SE
setup +124.8 ps) and the full path of the worst setup check:

.. code-block:: text

   Startpoint: u_events.output_taken$_SDFF_PP0_
   Endpoint: u_events.u_slow_gate.u_cell (rising clock gating-check end-point clocked by core_clk)
      234.2   clock network delay (propagated)
      365.6 ^ u_events.output_taken$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
      ...   17 cells of the free-entry and slow-take logic
     1096.8 ^ u_events.u_slow_gate.u_cell/ENA (ICGx1_ASAP7_75t_L)
     1371.6   clock network delay at the gate (propagated)
      -38.0   clock uncertainty
      +20.1   clock reconvergence pessimism
      -55.7   library setup time
     1298.0   data required time
      201.3   slack (MET)

The gate's clock arrives 121.6 ps after the edge, against 217.7 to 247.7 ps
at its flip-flops, so the enable pays about 110 ps of the tree below the gate
plus the latch's 55.7 ps setup.

6. Before and after
===================

The table compares this run with release 1.0's.

======================== ===================== =====================
Figure                   ``release_1_0``       ``release_1_1``
======================== ===================== =====================
verdict                  SIGNOFF OPEN          SIGNOFF FAIL (rtl)
checks passed            24                    23
clock gates              0                     474, 17,383 flip-flops
cells placed             103,612               82,948
cell area                16,853 um2            14,867 um2
worst setup (func SS)    +129.0 ps             +54.1 ps
worst hold (func FF)     +11.8 ps              +12.8 ps
core_clk insertion, skew 254.0 ps, 41.5 ps     247.7 ps, 30.0 ps
static drop VDD / VSS    1.04% / 0.88%         1.04% / 0.88%
power (TT, workload)     90.1 mW               66.6 mW
bench simulation         160 s, seven runs     674 s, seven runs
gatesim                  3,769 s on 12 jobs    7,285 s on 12 jobs
sign-off command         5,040 s               9,514 s
======================== ===================== =====================

The cells fell by a fifth: the recirculating multiplexers of the gated
registers are gone, and the chains that keep each gate's flip-flops together
need far fewer hold buffers (record ``cts_gate_clusters``). The simulations
slowed, because every gated clock is a clock of its own in the simulator,
and the workload run on the final netlist needed more than the command's
default 40 minutes; the configuration raises its time-outs threefold.

7. Not checked or open
======================

The RTL was not checked against the final netlist in this run (rtl failed
to read it). The equiv check of this run proves the final netlist equal to
the synthesized one, and ``make equiv`` (in CI at af00a3e, with the same
RTL) and the job ``release_gated`` of ``make equiv-release`` prove the
synthesized netlist equal to the RTL. Coverage and mutants gave no figure, because both need
every bench run to pass. The proof against release 1.0 ended without an
answer (record ``equiv_release``). The frozen, rebuilt, levels and faults
checks have nothing to judge in this configuration, the kit has no antenna
rules, and the record check does not apply to a run that writes the record.
The SRAM timing rests on typical-only views and is an estimate, and so does
the SRAM power on the stated 2 and 3 mW per macro.
