..
   ============================================================================
   release_1_1_run2.rst
   Release 1.1: the whole sign-off run of the fixed RTL
   ============================================================================

=================================================
Run release_1_1_run2: make signoff at release 1.1
=================================================

1. Setup
========

``make signoff`` ran once, in one call, in a clean clone of commit 4aaf967
with an empty build folder outside the clone: ``SIGNOFF_ARGS=--record
SIGNOFF_JOBS=12 make signoff``, eight layout threads as the flow fixes them.
It rebuilt synthesis, the layout to GDS and the hand-off views (557 s), ran
the sign-off command with ``--record`` on twelve jobs (8,006 s), and then
the own checks with their failing cases. The whole call took 2 h 50 min and
ended ``17 passed, 0 failed`` with one step open as listed
(``release_equiv``). ``runs/signoff.csv`` was written by this run.

The design is that of run ``release_1_1`` with the fix of ddb20f5: the nine
arrays whose rows are written on separate gated clocks (the TU-12 write queue
slots and the counter rows) are declared as packed vectors. The commit after
it changes only README.

.. image:: release_1_1_run2_layout.png
   :width: 300

2. Verdict
==========

The sign-off command ended ``SIGNOFF OPEN``. The four checks that the bench
run at the specification's known limit keeps open (section 6.2) are open as
listed, and every other check passed, rtl among them.

.. code-block:: text

   SIGNOFF OPEN ptr_analyzer (not signed off): 24 passed; open: bench,
     coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt,
     levels, faults, record
   PASS  rtl          7 of 7 items passed, 3258 s
     note: not a full proof: 6 of 75618 compare points rest on 20000 random
     cycles (u_events.drop_total[0], u_events.drop_total[1], ... and 3 more)

The table gives every check with its items.

============ ======= =============================================================
Check        Items   Figures
============ ======= =============================================================
lock         3/3
design       14/14
bench        14/15   open: run/test=burst_offset, BENCH FAIL (21 errors), first at
                     774204.6 ns; seven runs, 641 s of simulation
coverage     1/2     open: no figure while run/test=burst_offset fails
mutants      0/1     open: needs every run to pass with no mutant on
gatesim      12/14   open: burst_offset on the synthesized and the final netlist,
                     from all four starts; every other run passes on both
size         2/2     72,035 synthesized cells (72,125 with buffers and ties)
equiv        6/6
rtl          7/7
structure    6/6
crossings    12/12   739 crossings
placement    4/4     83,166 cells placed
macros       19/19
grid         7/7
routing      6/6     0 violations, 641 mm of wire, 892,589 vias, no net above M7
power        8/8     66.7 mW on the workload run (TT, mode func)
ir           2/2     VDD 1.04% (7.31 mV), VSS 0.88% (6.16 mV), limit 2%
drc          3/3     0 violations beyond the stock markers, 258 rules
lvs          7/7     0 opens of 84,328 nets, 0 shorts
corners      11/11
parasitics   3/3
slack        36/36   setup +110.9 ps (func SS), hold +12.8 ps (func FF)
clocks       40/40   skew 36.6 ps, clock slew 39.6 ps, port skew 15.3 ps
electrical   13/13
sdc          27/27
constrained  19/19
exceptions   3/3     50 exceptions
goals        3/3     622.08 line words per us (at least 621.9); die 52,812 um2
                     (at most 52,813); power 66.7 mW (at most 81.0)
============ ======= =============================================================

The worst setup path at func SS is the port path from ``event_ready`` to
``u_events.event_record[0]`` (+110.9 ps). At TT and FF it is the same path
(+214.5 and +263.1 ps). The worst hold is at func FF, from
``u_demap.write_pointer[127]`` to the scan input of
``u_demap.write_pointer[11]`` (+12.8 ps).

3. Own checks
=============

Every own check of ``make signoff`` passed and every failing case failed as
it should (``17 passed, 0 failed``). The proof against release 1.0 is open as
listed. Their figures are given below.

=============== ==================================================================
Step            Figures
=============== ==================================================================
clock           core_clk 258.7 ps insertion, 40.6 ps skew, 24,097 sinks with
                17,383 behind the 474 gates (SRAM pins 228.0 to 240.7 ps, gated
                flip-flops 221.9 to 258.7 ps, the gates' own clock pins 134.4 to
                202.0 ps and not counted); mgmt_clk 94.9 / 2.5 ps; rx_clk0..3
                64.3 to 97.1 / 2.6 to 8.3 ps; limits 350 / 80 ps
clock_bad       a skew limit of 1 ps fails
gray            8 buses pass: spread 4.2 to 24.3 ps, source to first synchronizer
                138.8 to 151.2 ps; limits 200 ps and 1.0 ns
gray_bad        a spread limit of 1 ps fails every bus
cells           SLVT 2.49% (2,068 of 83,166 cells), limit 32%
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
                against release 1.0's RTL ends INCONCLUSIVE (exit 2) when its
                900 s run out
shift_power     16.4 mW vectorless estimate at TT, every gate open
=============== ==================================================================

The unit-by-unit proof against release 1.0 (record ``equiv_release``,
section 3) was added to ``make signoff`` after 4aaf967 and is not part of
this run.

4. Against run release_1_1
==========================

The layout is not the same as that of run ``release_1_1``. Synthesis is the
first stage that differs: the two netlists have the same cell usage, and
their 5,952 differing lines name the flip-flops of the nine arrays, which
now carry one index into the packed vector (``queue_data[465]``) instead of
two (``queue_data[15][0]``). The DEF of every stage names those
flip-flops, so every stage differs from the floorplan on, and placement,
the tree and routing came out differently, as the table shows.

======================== ===================== =====================
Figure                   ``release_1_1``       ``release_1_1_run2``
======================== ===================== =====================
verdict                  SIGNOFF FAIL (rtl)    SIGNOFF OPEN
checks passed            23                    24
cells placed             82,948                83,166
cell area                14,867 um2            14,972 um2
SLVT share               1.84%                 2.49%
wire, vias               609 mm, 881,029       641 mm, 892,589
worst setup (func SS)    +54.1 ps              +110.9 ps
worst hold (func FF)     +12.8 ps              +12.8 ps
worst enable setup, SS   +214.8 ps             +206.3 ps
worst enable hold, FF    +54.5 ps              +59.7 ps
core_clk insertion, skew 247.7 ps, 30.0 ps     258.7 ps, 40.6 ps
clock buffers            1,023, 4.73 mW        1,267, 4.79 mW
power (TT, workload)     66.6 mW               66.7 mW
shift power estimate     16.1 mW               16.4 mW
======================== ===================== =====================

The worst setup path of run ``release_1_1`` (``demap_ready`` to the demap
output, +54.1 ps) is no longer the worst. Both port paths count from the
mean ``core_clk`` arrival at the port registers, which moves with the tree.
The gating checks are worst now at ``u_tu12.g_bank[0].u_queue_gate`` (setup,
from ``u_tu12.stage6_v1[0]``) and at the framers' stage 3 gates (hold, from
``s2_valid``), 948 end points in each mode and corner as before.

5. Against release 1.0
======================

The table compares this run with run ``release_1_0``. Power is the sign-off
command's, on the workload run at TT, by group.

======================== ===================== =====================
Figure                   ``release_1_0``       ``release_1_1_run2``
======================== ===================== =====================
verdict                  SIGNOFF OPEN          SIGNOFF OPEN
checks passed            24                    24
clock gates              0                     474, 17,383 flip-flops
cells placed             103,612               83,166
cell area                16,853 um2            14,972 um2
worst setup (func SS)    +129.0 ps             +110.9 ps
worst hold (func FF)     +11.8 ps              +12.8 ps
core_clk insertion, skew 254.0 ps, 41.5 ps     258.7 ps, 40.6 ps
static drop VDD / VSS    1.04% / 0.88%         1.04% / 0.88%
total power              90.1 mW               66.7 mW
macros                   49.2 mW               49.2 mW
sequential               25.4 mW               10.1 mW
clock network            12.3 mW               5.0 mW
combinational            3.2 mW                2.3 mW
bench simulation         160 s, seven runs     641 s, seven runs
gatesim                  3,769 s on 12 jobs    7,158 s on 12 jobs
sign-off command         5,040 s               8,006 s
whole call               1 h 41 min            2 h 50 min
======================== ===================== =====================

Power is 26.0% below release 1.0, against the goal of at most 81.0 mW. The
flip-flops' power by unit (``scripts/power_by_unit.py`` on the command's
``power/instances.tsv``) matches run ``release_1_1`` within 0.01 mW in every
unit. Every target of release 1.0 is held: slack, routing, DRC, LVS, static
drop, clock insertion and skew, Gray buses, elastic occupancy, latency,
scan and the SLVT share. The bench now takes four times release 1.0's
simulation time (record ``sim_profile_gates`` gives the cause).

6. Not checked or open
======================

Coverage and mutants gave no figure, because both need every bench run to
pass. The proof against release 1.0 is open: the whole-design job ended
without an answer in this run, and the unit-by-unit job, run outside it,
leaves the AU-4 interpreter open (record ``equiv_release``). The rtl check
rests 6 of 75,618 compare points on random cycles. The frozen, rebuilt,
levels and faults checks have nothing to judge in this configuration, the
kit has no antenna rules, and the record check does not apply to a run that
writes the record. The SRAM timing rests on typical-only views and is an
estimate, and so does the SRAM power on the stated 2 and 3 mW per macro.
