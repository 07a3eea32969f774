..
   ============================================================================
   release_1_2.rst
   Release 1.2: the whole sign-off run of the verified gated design
   ============================================================================

=================================================
Run release_1_2: make signoff at release 1.2
=================================================

1. Setup
========

``make signoff`` ran once, in one call, in a clean clone of commit df409a6
with an empty build folder outside the clone:
``SIGNOFF_ARGS=--record SIGNOFF_JOBS=12 make signoff``, eight layout threads
as the flow fixes them, as in run ``release_1_1_run2``. It rebuilt
synthesis, the layout to GDS and the hand-off views (548 s), ran the
sign-off command with ``--record`` on twelve jobs (8,046 s), and then the own
checks with their failing cases. The whole call took 2 h 58 min and ended
``20 passed, 0 failed`` with one step open as listed (``release_equiv``). ``runs/signoff.csv`` was written by this run. Nothing on main
changed while it ran.

Against release 1.1 (4aaf967) the commit holds:

* the AU-4 row enables that name every update flag writing the row
  (ea7b650, specification section 8.2);
* the bench's new checks and stimulus, the model's multiframe fix and one
  coverage exclusion (record ``coverage_passing``, section 3);
* the repair stage's hold on the buffer or inverter of every port net
  (f777cc6, record ``trial_1_2``);
* the typical-corner views (492d7a8);
* ``patience = 5`` in the sign-off configuration (df409a6, below).

The run was first started at 5d4a023, with ``patience = 3``, and stopped
98 minutes in. Its layout stage took 553 s.
On the final netlist the collision run simulates 3.75 ms of bench time at
1.03 to 1.10 us a second: its start from seed 3 passed in 3,544 s, while its
start from all ones ended after about 60 minutes with an empty log and no
verdict, as all four starts had in run ``trial_1_2``. The synthesized
netlist runs about three times as fast (2.9 to 4.0 us a second). With
patience 5 the collision run has about 60% of its time left over. The change
touches no bar, check, constraint or layout script. The stopped start wrote
no record, and the run above was started again from a new clone and an
empty build folder. From its layout stage on, ``make coverage-passing`` ran beside it at the
lowest priority (section 5).

.. image:: release_1_2_layout.png
   :width: 300

2. Verdict
==========

The sign-off command ended ``SIGNOFF OPEN``. The four checks that the bench
run at the specification's known limit keeps open (section 6.2) are open as
listed, and every other check passed.

.. code-block:: text

   SIGNOFF OPEN ptr_analyzer (not signed off): 24 passed; open: bench,
     coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt,
     levels, faults, record
   OPEN  gatesim      12 of 14 items passed, 8029 s
     fail final/test=burst_offset: fails from seed1, seed2, seed3, ones:
       BENCH FAIL (21 errors), after: ERROR 774204.6 ns: demap channel 5
       block 1 is 1b66586528d38c91, expected 1b664bff34c0e319
   PASS  electrical   13 of 13 items passed, 4188 s
     pass port_buffers: 0 ports meet logic with no buffer or pad between
   PASS  rtl          7 of 7 items passed, 2402 s
     note: not a full proof: 6 of 75618 compare points rest on 20000 random
     cycles (u_events.drop_total[0], u_events.drop_total[1], ... and 3 more)

The table gives every check with its items.

============ ======= =============================================================
Check        Items   Figures
============ ======= =============================================================
lock         2/2     the one locked file unchanged
design       14/14
bench        14/15   open: run/test=burst_offset, BENCH FAIL (21 errors), first at
                     774204.6 ns; seven runs, 755 s of simulation
coverage     1/2     open: no figure while run/test=burst_offset fails
mutants      0/1     open: needs every run to pass with no mutant on
gatesim      12/14   open: burst_offset on the synthesized and the final netlist,
                     from all four starts; every other run passes on both
size         2/2     72,426 synthesized cells (72,502 with buffers and ties)
equiv        6/6
rtl          7/7
structure    6/6
crossings    12/12   739 crossings
placement    4/4     83,174 cells placed
macros       19/19
grid         7/7
routing      6/6     0 violations, 607 mm of wire, 877,961 vias, no net above M7
power        8/8     66.6 mW on the workload run (TT, mode func)
ir           2/2     VDD 1.05% (7.32 mV), VSS 0.88% (6.16 mV), limit 2%
drc          3/3     0 violations beyond the stock markers, 258 rules
lvs          7/7     0 opens of 84,336 nets, 0 shorts
corners      11/11
parasitics   3/3
slack        36/36   setup +115.7 ps (func SS), hold +12.5 ps (func FF)
clocks       40/40   skew 36.7 ps, clock slew 37.4 ps, port skew 14.4 ps
electrical   13/13   every port net meets a buffer or inverter
sdc          27/27
constrained  19/19
exceptions   3/3     50 exceptions
goals        3/3     622.08 line words per us (at least 621.9); die 52,812 um2
                     (at most 52,813); power 66.6 mW (at most 81.0)
============ ======= =============================================================

The worst setup path at func SS is the port path from ``event_ready`` to
``u_events.event_record[3]`` (+115.7 ps). At TT and FF the worst is the same
port path, to ``event_record[3]`` and ``event_record[56]`` (+222.0 and
+273.5 ps). The worst hold is at func FF, from ``scan_in[10]`` to the scan
input of ``u_au4.b3_previous[16]`` (+12.5 ps); at SS and TT it is +37.2 and
+22.0 ps, between scan neighbours in the framer of lane 3 and in the event
queue. Mode shift has setup +488.4 / +656.6 / +749.9 ps at SS / TT / FF.

3. Own checks
=============

Every own check of ``make signoff`` passed and every failing case failed as
it should (``20 passed, 0 failed``). The whole-design proof against release
1.0 is open as listed. The unit-by-unit proof, added to ``make signoff``
after release 1.1, ran in this call for the first time. Their figures are
given below.

=============== ==================================================================
Step            Figures
=============== ==================================================================
clock           core_clk 263.6 ps insertion, 40.5 ps skew, 24,097 sinks with
                17,383 behind the 474 gates (SRAM pins 228.0 to 242.8 ps, gated
                flip-flops 223.1 to 263.6 ps, the gates' own clock pins 142.4 to
                205.4 ps and not counted); mgmt_clk 100.0 / 2.0 ps; rx_clk0..3
                63.7 to 92.6 / 2.0 to 5.3 ps; limits 350 / 80 ps
clock_bad       a skew limit of 1 ps fails
gray            8 buses pass: spread 4.7 to 16.3 ps, source to first synchronizer
                138.5 to 147.8 ps; limits 200 ps and 1.0 ns
gray_bad        a spread limit of 1 ps fails every bus
cells           SLVT 2.00% (1,667 of 83,174 cells), limit 32%
cells_bad       a limit of 1% fails
floorplan       die 52,812.5 um2 as fixed, aspect 1.300, utilization 48.8%
scan            the kit's clock gate model passes alone in the R, L and SL
                flavours; 16 of 16 chains shift on the final netlist
scan_bad        a swapped link fails its chain
scan_gate_bad   a clock gate model that ignores its test enable fails
latency         8 cycles over 1,537 records, limit 8
xcheck          control outputs known for 2,240 cycles after reset
elastic         at most 2 of 8 words on either side on every lane at +100,
                +35, -45 and -100 ppm; reads find at least 1 word; no overflow
                or underflow
elastic_bad     a least read of 2 words fails
release_equiv   open, listed: the job ``release_gated`` proves the synthesized
                gated netlist equal to the gated RTL; the job ``release``
                against release 1.0's RTL ends INCONCLUSIVE (exit 2) when its
                900 s run out, 101,044 compare points undecided (947 s)
release_units   the top and every other file as in release 1.0 but for the
                ``scan_en`` connections; all seven gated units EQUIVALENT to
                their release 1.0 units, and each unit's gated netlist to its
                RTL, 14 verdicts in 408 s
units_bad       a damaged unit ends NOT-EQUIVALENT (exit 1)
wiring_bad      a top with a swapped reset fails the wiring check
shift_power     16.1 mW vectorless estimate at TT, every gate open
=============== ==================================================================

4. Against run release_1_1_run2
===============================

The RTL differs in the AU-4 interpreter's row enables, so synthesis and every
later stage differ. The bench differs in its new checks and stimulus, so the
latency check sees 1,537 records (1,440). Power is the sign-off command's,
on the workload run at TT, by group; the clock buffers' share comes from
``scripts/power_by_unit.py`` on the command's ``power/instances.tsv``.

======================== ===================== =====================
Figure                   ``release_1_1_run2``  ``release_1_2``
======================== ===================== =====================
commit                   4aaf967               df409a6
verdict                  SIGNOFF OPEN          SIGNOFF OPEN
checks passed            24                    24
open                     bench, coverage,      bench, coverage,
                         mutants, gatesim      mutants, gatesim
                         (burst_offset)        (burst_offset)
synthesized cells        72,035                72,426
cells placed             83,166                83,174
cell area                14,972 um2            14,870 um2
SLVT share               2.49%                 2.00%
wire, vias               641 mm, 892,589       607 mm, 877,961
worst setup (func SS)    +110.9 ps             +115.7 ps
worst hold (func SS/FF)  +36.8 / +12.8 ps      +37.2 / +12.5 ps
worst setup, shift SS    +469.4 ps             +488.4 ps
worst enable setup, SS   +206.3 ps             +230.2 ps
worst enable hold, FF    +59.7 ps              +50.2 ps
clock skew, slew (cmd)   36.6 ps, 39.6 ps      36.7 ps, 37.4 ps
port skew (cmd)          15.3 ps               14.4 ps
core_clk insertion, skew 258.7 ps, 40.6 ps     263.6 ps, 40.5 ps
other clocks insertion   64.3 to 97.1 ps       63.7 to 100.0 ps
gated flip-flops, gates  17,383, 474           17,383, 474
clock buffers            1,267, 4.79 mW        1,020, 4.77 mW
static drop VDD / VSS    1.04% / 0.88%         1.05% / 0.88%
total power              66.7 mW               66.6 mW
macros                   49.2 mW               49.2 mW
sequential               10.1 mW               10.1 mW
clock network            5.0 mW                5.0 mW
combinational            2.3 mW                2.3 mW
shift power estimate     16.4 mW               16.1 mW
bench simulation         641 s, seven runs     755 s, seven runs
gatesim                  7,158 s on 12 jobs    8,029 s on 12 jobs
sign-off command         8,006 s               8,046 s
whole call               2 h 50 min            2 h 58 min
======================== ===================== =====================

The gating checks, 474 enable setup and 474 enable hold end points in each
mode and corner, are worst at ``u_events.u_slow_gate`` (setup, from
``u_events.output_taken``, +230.2 ps) and at the lane 0 framer's stage 3
gate (hold, from ``s2_valid``, +50.2 ps), from the command's end point table
(``timing/MODE/CORNER/sta.tsv``).

The bench's 755 s are the command's own sum for its seven runs, taken while
``make coverage-passing`` ran three jobs beside it at the lowest priority;
run ``bench_tb`` gave 661 s for the same bench alone (record
``coverage_passing``, section 8). The gate-level time grew by 871 s. On the
final netlist the collision run took 3,413 to 3,434 s from its four starts
(3,544 s and over 3,600 s in the stopped start), and every run there
simulates about a third as fast as on the synthesized netlist.

Every target of release 1.1 is held: slack in both modes at every corner,
routing, DRC, LVS, static drop, clock insertion and skew, the Gray buses,
elastic occupancy, latency, scan, the SLVT share and power at most 81.0 mW.

5. Coverage and mutants over the passing runs
=============================================

Run ``coverage_passing_1_2`` is ``make coverage-passing PASSING_JOBS=12`` on
the same commit (df409a6), in a clone and build folder of its own, beside
the release run at the lowest priority (``nice -n 19``), started 72 minutes
after it and ended 102 min 45 s later. A first start with three jobs, beside
the same run from its start, was stopped after 71 minutes, since at that
rate it would have ended hours after the release run, and restarted with
twelve. The figures are lower bounds of the whole bench's, over the six runs
that pass, and not sign-off figures.

.. code-block:: text

   PASS  coverage     4 of 4 items passed, 722 s
     pass lines : 98.785 % (at least 90), 2358 of 2387 covered
     pass branches : 97.421 % (at least 90), 831 of 853 covered
   PASS  mutants      2 of 2 items passed, 6161 s
     pass all : 90 % (at least 85), 27 of 30 caught (0 others proved
       equivalent, 2 set aside)
     pass control : 90 % (at least 70), 18 of 20 caught (2 others proved
       equivalent)
   SIGNOFF PARTIAL ptr_analyzer_passing (not signed off): 2 passed

Every bar is met: 90% of lines and branches, 26 of 30 and 14 of 20 mutants.
Against run ``coverage_passing_tests`` (3b05207, before the AU-4 row enable
change) the lines rose from 98.66% to 98.785% and the branches from 97.19%
to 97.421%, as run ``coverage_passing_exclude`` had shown for coverage alone,
and mutant 92 is now caught in a whole run, so the control draw gives 18 of
20 (17). The survivors are 8, 12, 14 (all) and 97, 101 (control), the five
listed with their arguments in record ``coverage_passing``, section 5. The
command's list of points left uncovered has 23 entries (29 lines and 22
branches). Read against that record's section 6, each falls under one of its
causes: counter and loss count saturation, the deskew peak saturation that
only ``burst_offset`` reaches, the TU-12 run count and LOP entry, cycle-exact
register meetings, write queue slot 15, the elastic extremes, two pending
line codes and the framer's errored-frame cases.

6. Not checked or open
======================

Coverage and mutants gave no sign-off figure, because both need every bench
run to pass; section 5 gives their lower bounds over the six passing runs.
The proof of the gated RTL against release 1.0 has no single answer for the
whole design, and its unit-by-unit argument is listed (section 3). The rtl
check rests 6 of 75,618 compare points on random cycles. The frozen,
rebuilt, levels and faults checks have nothing to judge in this
configuration, the kit has no antenna rules, and the record check does not
apply to a run that writes the record. The SRAM timing rests on
typical-only views and is an estimate, and so does the SRAM power on the
stated 2 and 3 mW per macro. The hand-off views of this run were built but
not read back in the static timer.
