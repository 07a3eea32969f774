..
   ============================================================================
   release_1_5.rst
   Release 1.5: the whole sign-off run of the V5 repairs
   ============================================================================

=================================================
Run release_1_5: make signoff at release 1.5
=================================================

1. Setup
========

``make signoff`` ran once, in one call, in a clean clone of commit 73160a2
with an empty build folder outside the clone:
``SIGNOFF_ARGS=--record SIGNOFF_JOBS=13 make signoff``, eight layout threads
as the flow fixes them. It rebuilt synthesis, the layout to GDS and the
hand-off views (282 s), ran the sign-off command with ``--record`` on 13
jobs (10,540 s), and then the own checks with their failing cases. The
whole call took 12,997 s (3 h 37 min) and ended ``19 passed, 2 failed`` with two steps open as listed (``latency`` and ``release_equiv``). ``runs/signoff.csv`` was written
by this run. CI and the checks of record ``checks_1_5`` used two to four
cores beside it.

Against release 1.4 (db7195e) the commit holds the repairs of two V5 BIP-2
faults (record ``repairs_1_5``), the bench's checks for them, the model's
lane restart, and the offset-pointer probe on the new RTL (record
``burst_offset_probe``, section 5). The block was laid out again by the
same flow.

.. image:: release_1_5_layout.png
   :width: 300

2. Verdict
==========

.. code-block:: text

   SIGNOFF OPEN ptr_analyzer (not signed off): 23 passed; open: bench,
     coverage, mutants, gatesim; not applicable: lock, frozen, antenna,
     rebuilt, levels, faults, record
   OPEN  bench        14 of 15 items passed, 279 s
     fail run/test=burst_offset: BENCH FAIL (7 errors), after: ERROR
       875398.9 ns: burst with context reads: 1 EV_DESKEW_OVERFLOW records
       on lane 0, first at 568869.6 ns
     note: the runs took 779 s in all
   OPEN  gatesim      12 of 14 items passed, 10529 s
     fail synth/test=burst_offset: fails from seed1, seed2, seed3, ones:
       BENCH FAIL (7 errors)
     fail final/test=burst_offset: fails from seed1, seed2, seed3, ones:
       BENCH FAIL (7 errors)
   PASS  slack        36 of 36 items passed, 1645 s
   PASS  ir           2 of 2 items passed, 6403 s

The four open checks are the listed rows of the bench run at the known
limit of specification 6.2, which now fails by the overflow and its line
events alone. Every other check passed: size, structure, design,
placement, equiv, crossings, grid, lvs, electrical, parasitics, corners,
slack, rtl, exceptions, constrained, clocks, sdc, power, macros, ir, drc,
routing and goals. The lock check found no lock folder beside the clean
clone and was not applicable there. Run in the working tree at 8c0b5a5
(``signoff run signoff/ptr_analyzer.toml --only lock``, run ``lock_1_5``)
it passed 2 of 2 items. The rtl check notes that 6 of 77,712 compare
points (``u_events.drop_total``) rest on 20,000 random cycles.

3. Own checks
=============

=============== ==================================================================
Step            Figures
=============== ==================================================================
clock           core_clk 262.3 ps insertion, 44.4 ps skew, 24,795 sinks;
                mgmt_clk 116.9 / 9.0 ps; rx_clk0..3 73.2 to 90.6 ps insertion;
                limits 350 / 80 ps
gray            8 buses within 200 ps spread and 1.0 ns delay
cells           SLVT 1.95% (1,721 of 88,298 cells), limit 32%
floorplan       **failed** 2 of 52 items, chain/2 and chains_cover_flops: the
                tracer stopped at the second buffer of a Q net (record
                ``checks_1_5``)
scan            16 of 16 chains shift on the final netlist
latency         open, listed: 10 cycles from the buffer read over 1,134 TU-12
                records without contention (AU-4 7 over 9), limit 8
xcheck          control outputs known after reset
elastic         at most 2 of 8 words on either side on every lane
release_equiv   open, listed: the proof of release 1.2's gated RTL against release
                1.0 ends INCONCLUSIVE when its 900 s budget runs out
release_units   all seven gated units of release 1.2 equivalent to release
                1.0's, 292 s
views_check     **failed**: netlist setup 5.2 to 6.5 ps below the layout tool,
                over 5 ps (record ``checks_1_5``)
shift_power     16.8 mW vectorless estimate at TT, every gate open
=============== ==================================================================

Every failing case (``clock_bad``, ``gray_bad``, ``cells_bad``,
``scan_bad``, ``scan_gate_bad``, ``elastic_bad``, ``units_bad``,
``wiring_bad``, ``views_bad``) failed as it should. The two failed steps
are repaired at 5341b3a, and on this layout both pass there (record
``checks_1_5``).

4. Against run release_1_4
==========================

The table gives the main figures of both runs, from ``runs/signoff.csv``,
the command's report and the own checks. Power by group is the command's;
the clock buffers come from ``scripts/power_by_unit.py`` on its
``power/instances.tsv``.

======================== ===================== =====================
Figure                   ``release_1_4``       ``release_1_5``
======================== ===================== =====================
commit                   db7195e               73160a2
verdict                  SIGNOFF OPEN, 24      SIGNOFF OPEN, 23 (lock
                                               not applicable)
synthesized cells        75,539                75,763
cells placed             87,582                88,298
cell area                15,444 um2            15,519 um2
SLVT share               2.13%                 1.95%
wire, vias               636 mm                663 mm, 935,272
worst setup (func SS)    +102.6 ps             +80.4 ps
worst hold (func FF)     +13.0 ps              +11.8 ps
worst setup, shift SS    n/m                   +469.9 ps
worst enable setup, SS   n/m                   +231.3 ps
worst enable hold, FF    n/m                   +59.8 ps
clock skew, slew (cmd)   n/m                   40.0 ps, 40.1 ps
port skew (cmd)          n/m                   12.6 ps
core_clk insertion, skew 268.5 ps, 36.7 ps     262.3 ps, 44.4 ps
gated flip-flops, gates  17,995, 474           17,995, 474
clock buffers            n/m                   1,329, 4.81 mW
static drop VDD / VSS    1.04% / 0.88%         1.05% / 0.88%
total power              66.8 mW               67.9 mW
macros                   n/m                   49.2 mW
sequential               n/m                   10.7 mW
clock network            n/m                   5.0 mW
combinational            n/m                   2.9 mW
workload run             1.76 ms               4.14 ms
bench simulation         891 s                 779 s
gatesim                  9,825 s on 12 jobs    10,529 s on 13 jobs
sign-off command         9,845 s               10,540 s
whole call               3 h 32 min            3 h 37 min
======================== ===================== =====================

The worst setup path is ``event_ready`` to ``u_events.event_record[63]`` at
every corner, an input budget, and setup lost 22.2 ps on the new layout. The
worst hold is the lane 2 deskew packing register into its SRAM's write data
(func FF). The gating checks are worst at the AU-4 row 52 gate (setup, from
``u_au4.side_state_write``) and at ``u_deskew.u_time_gate`` (hold, from
``time_carry``), from the command's end point tables
(``timing/MODE/CORNER/sta.tsv``). The added cells are the per-AU-4 flags of
the cut (``previous_phase``, ``previous_known``, ``cut_fresh``) and the V3
and V4 writers' logic, less the removed ``since_v2``. The bench took 779 s
(891 s in release 1.4) although its runs are longer, as the command's own
sum for its seven runs under other load. On the final netlist the ready run
(4.4 M core cycles) and the latency run (3.7 M) were the last to end.

Every target of release 1.4 is held, power is at most 81.0 mW, and the
command's run ends with only the listed rows open. Two own checks failed on
faults of their own. Both were repaired at 5341b3a, which changes no input
of synthesis or layout, and passed on this layout in run ``checks_1_5``, so
release 1.5 is commit 5341b3a with this run's layout.

5. Not run
==========

``make coverage-passing`` was not run on this commit, so no coverage or
mutant figure over the passing runs exists for release 1.5. The per-path
tables were not extracted. The check of the engine's ``next_taken`` clear
(8ecf165) came after this run, and its gate-level runs were not made. The
layout picture is of the detailed routing stage of the same layout
(``make route_pictures`` on the copy of record ``checks_1_5``).
