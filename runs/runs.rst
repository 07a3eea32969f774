..
   ============================================================================
   runs.rst
   Table of implementation runs of ptr_analyzer
   ============================================================================

====
Runs
====

1. Runs
=======

Each run below decided something in the flow or the RTL, and has its own
record. Slack is setup slack in ps at the slow corner (SS, 0.63 V, 100 C) with
5% OCV, 10% on the SRAMs, the clock uncertainty, scan flops and ideal clocks;
the SRAM figures rest on typical-only models and are estimates. The hold
column is the worst hold slack with ideal clocks, before any hold repair.
Overflow is the global placer's final density overflow. No run has been
routed yet, so no DRC count exists. Area is the standard cell area after
detailed placement, without macros.

======================= ========== ============= ============== ========== ========= ========== ======== ==============
Run                     RTL        Stage reached core_clk WNS   core_clk   Bounded   Hold (ps)  Overflow Cell area
                                                 (ps)           TNS (ps)   crossings                     (um2)
                                                                           WNS (ps)
======================= ========== ============= ============== ========== ========= ========== ======== ==============
``synth_stubs``         834d0e0    synthesis     no timed path  0          none      not run    not run  11 (synthesis)
``place_crossings``     work tree  global place  -41.8          -596.4     not run   +20.0      0.099    not measured
``place_scan_enable``   work tree  detail place  -18.9          -167.3     -48.9     -8.1       0.099    not measured
``synth_kept_modules``  87c6141    detail place  -97.8          -4133.3    +10.9     -7.1       0.099    17,780
``synth_flat``          87c6141    detail place  -17.4          -30.7      -58.1     -8.2       0.100    17,766
``repair_wire_length``  758af6e    detail place  -48.4          -1393.6    -56.0     -8.3       0.100    17,704
``ci_macro_grid``       131a589    detail place  -33.6          -60.4      -71.4     -6.3       0.099    16,139
======================= ========== ============= ============== ========== ========= ========== ======== ==============

"work tree" marks runs on RTL copied from the working tree while the units
were being written, before they were committed. The last run is the figure
of record for this stage; the goal there is core_clk no worse than -62 ps.
The stitched netlist is proven equal to the RTL (commit e2eee8c) in two
proofs that chain through the synthesized netlist, in 50 s for both. The
record ``equivalence`` gives the figures and the earlier attempts.

2. Runs after placement
=======================

From the clock trees on, both corners are loaded and the SDC is read with
the trees built, so port budgets count from the mean clock arrival. Setup
slack is given at the slow corner and hold slack at the slow and fast
corners, after hold repair. Bounded paths are the crossings and port bounds
of ``set_max_delay``. Overflow is the global router's final overflow, and
the DRC count is the detailed router's final violation count. Cell area
counts standard cells without taps, fillers and macros. Every run below but
the last two starts from the RTL at e9522ed (DEMAP_CHANNELS 32), placed with
core_clk at +27.9 ps, bounded paths at -69.3 ps and a global placement
overflow of 0.0988. ``routed_flow`` is ``make droute`` on the RTL
and scripts at 6954eae.

==================== ============= ========= ========= ========= =============== ======== ===== ========= =====
Run                  Stage reached core_clk  core_clk  Bounded   Hold WNS        Overflow DRC   Cell area SLVT
                                   WNS (ps)  TNS (ps)  WNS (ps)  slow/fast (ps)                 (um2)
==================== ============= ========= ========= ========= =============== ======== ===== ========= =====
``cts_sram_clock``   clock tree    see note  see note  -65.6     before repair   not run  none  16,283    1.5 %
``cts_buffer_vt``    clock tree    -57.3     -115.7    -67.5     before repair   not run  none  not meas. n/m
``groute_closing``   repair        +67.3     0.0       -81.6     +26.2 / +10.0   not run  none  16,464    2.1 %
``groute_closing``   global route  +105.7    0.0       -9.7      +31.3 / +10.0   0        none  16,559    2.1 %
``droute_macro_…``   global route  +105.7    0.0       -9.7      +31.3 / +10.0   0        none  16,559    2.1 %
                     (routing
                     stopped)
``droute_macro_…``   detail route  +132.3    0.0       +27.3     +28.4 / +7.4    0        0     16,556    1.9 %
                     (trial)
``routed_flow``      detail route  +142.4    0.0       +27.6     +28.1 / +6.0    0        0     16,601    1.9 %
``final_flow``       final (ECO)   +142.3    0.0       +27.6     +36.7 / +13.1   0        0     16,768    1.9 %
``ir_macro_grid``    final (ECO)   +128.6    0.0       +10.1     +36.9 / +13.1   0        0     16,775    1.9 %
``scan_en_case``     final (ECO)   +129.0    0.0       met       +35.3 / +11.8   0        0     16,775    1.9 %
``release_1_0``      final (ECO)   +129.0    0.0       met       +35.3 / +11.8   0        0     16,775    2.0 %
``cts_gate_clu…``    final (ECO)   +60.1     0.0       +47.1     +34.6 / +13.1   0        0     14,867    1.8 %
``release_1_1``      final (ECO)   +54.1     0.0       met       +33.4 / +12.8   0        0     14,867    1.8 %
``release_1_1_run2`` final (ECO)   +110.9    0.0       met       +36.8 / +12.8   0        0     14,972    2.5 %
``release_1_2``      final (ECO)   +115.7    0.0       met       +37.2 / +12.5   0        0     14,870    2.0 %
``eco_context_wr…``  context_write +109.7    0.0       +27.9     +38.1 / +13.0   n/a      0     14,871    2.0 %
``trial_1_3``        context_write +115.7    0.0       met       +37.2 / +12.7   n/a      0     14,871    2.0 %
``release_1_4``      final (ECO)   +102.6    0.0       met       n/m / +13.0     0        0     15,444    2.1 %
``release_1_5``      final (ECO)   +80.4     0.0       met       +37.6 / +11.8   0        0     15,519    1.9 %
==================== ============= ========= ========= ========= =============== ======== ===== ========= =====

``cts_buffer_vt`` gives the SLVT tree of the committed flow; the LVT tree built
beside it is in its record (n/m: not measured).
The clock tree stage keeps the port delays of ideal clocks, so its port paths
are not comparable with the later rows; its clock figures are in its record.
``droute_macro_…`` stands for ``droute_macro_tracks``. Its detailed routing
stopped before the first pass (DRT-0073), because the macro pins lie off the
M4 tracks. Its trial row ran the same flow with the macros placed on a 2.16 um
grid in y by a copy of the macro stage outside the repository, and is routed
and extracted.

``final_flow`` is ``make final gds views`` on the RTL at 7c1320c and the
scripts at 698d71e: the ECO stage on the routed database, the final stage,
the GDS and the hand-off views. Record ``signoff_full`` gives the first
whole sign-off run on it: SIGNOFF FAIL, with 22 checks passed, setup
+22.6 ps and hold +12.8 ps on the command's own extraction, and the static
drop and the scan_out port buffers failed. ``ir_macro_grid`` is the same flow
with the denser upper power grid that cleared the drop (1.04% and 0.88%).

``release_1_0`` is ``make signoff`` in one call from a clean clone of
e72e721, release 1.0: the same layout rebuilt from empty, byte for byte, and
the whole sign-off run with ``--record`` (SIGNOFF OPEN, 24 checks passed,
only the listed bench run at the known limit open). Its slack figures are
the sign-off command's.

``cts_gate_clu…`` stands for ``cts_gate_clusters``: the committed flow on the
gated RTL (474 clock gates) at 964395c, with the flow's own slack figures at
its final stage. ``release_1_1`` is ``make signoff`` in one call from a clean
clone of 0ff16f4: the same layout rebuilt from empty, byte for byte, with
the sign-off command's slack figures. It ended SIGNOFF FAIL on the rtl
check, which could not read the RTL's arrays on separate gated clocks, so
it is not a release (record ``release_1_1``). ``release_1_1_run2`` is
``make signoff`` in one call from a clean clone of 4aaf967, with the nine
arrays declared as packed vectors: SIGNOFF OPEN, 24 checks passed, only the
listed bench run at the known limit open, with the sign-off command's slack
figures. It is release 1.1 (record ``release_1_1_run2``).

``trial_1_2`` is ``make signoff`` on a clean clone of 63e6eb6 ahead of
release 1.2, beside other work: SIGNOFF FAIL on the port buffer of
``event_ready``, which setup repair had removed, and on a gate-level
time-out. The repair stage now holds the port buffers (record
``trial_1_2``).

``release_1_2`` is ``make signoff`` in one call from a clean clone of
df409a6, with the AU-4 row enables, the bench's new tests, the port buffer
hold and a patience of five for the gate-level runs: SIGNOFF OPEN, 24 checks
passed, only the listed bench run at the known limit open, with the sign-off
command's slack figures, and the own checks 20 passed and 0 failed. It is
release 1.2 (record ``release_1_2``).

``eco_context_wr…`` stands for ``eco_context_write``: the release 1.3 ECO
stage on the final database of release 1.2, rebuilt byte for byte from the
frozen sources, with the flow's own figures (flow mode, scan_en timed, as in
the final stage of that build, whose figures it keeps to the tenth of a
picosecond). Four AO22 cells were added and 14 nets rerouted, with no global
route of the whole block (record ``eco_context_write``).

``trial_1_3`` is ``make signoff`` of release 1.3 on a clean clone of
dac55b1, without ``--record``: SIGNOFF FAIL on the record check alone, which
needs a recorded run, with the frozen check and the goals of the ECO passed,
the listed bench run at the known limit open, and the sign-off command's
slack figures (record ``trial_1_3``).

``release_1_4`` is ``make signoff`` in one call from a clean clone of
db7195e, the repaired RTL laid out again: SIGNOFF OPEN, 24 checks passed,
only the listed bench run at the known limit open, own checks 21 passed and
0 failed with ``latency`` and ``release_equiv`` open as listed (record
``release_1_4``; n/m: not measured).

``release_1_5`` is ``make signoff`` in one call from a clean clone of
73160a2, the V5 repairs laid out again: SIGNOFF OPEN, 23 checks passed (lock
not applicable in the clone), only the listed bench run at the known limit
open, own checks 19 passed and 2 failed (floorplan and views_check, repaired
at 5341b3a, record ``checks_1_5``) with ``latency`` and ``release_equiv``
open as listed (record ``release_1_5``).

``scan_en_case`` is ``ir_macro_grid`` judged with mode func holding scan_en
at 0; its setup figure is the sign-off command's worst at SS, and the
bounded paths of mode func are then only the crossings and resets, all met.

The bounded paths that miss all start at scan_en, whose bound the SDC counts
from the core_clk mean arrival once the tree stands (record
``groute_closing``).

3. Verification runs
====================

The table lists runs of the testbench and its probes, each with its record.

========================== ============= ====================================================
Run                        Bench         Result
========================== ============= ====================================================
``bench_speed``            26a9c51       seven runs, 9.7 M core cycles and 165 s of
                                         simulation (from eleven runs, 16.8 M and 382 s);
                                         only ``burst_offset`` fails, as listed
``burst_offset_probe``     868c4fc       the offset-pointer burst passes up to 5,252 ns of
                                         lead (816 words, every lane peaking at 1,020) and
                                         fails from 5,256 ns
``elastic_ppm``            868c4fc       at +-100 ppm the write side holds 2 and the read
                                         side 0 to 1 of 8 words on every lane, no overflow
                                         and no underflow; ``LANE_OCCUPANCY`` agrees
``equiv_release``          964395c (RTL) the gated RTL against release 1.0's, gates read as
                                         enables: no answer in any setting tried; the
                                         gated netlist against the gated RTL: proved
``equiv_units``            4aaf967 (RTL) unit by unit against release 1.0 (record
                                         ``equiv_release``, section 3): six of the seven
                                         gated units proved; the AU-4 interpreter without
                                         an answer at 1,397 s
``coverage_passing_base``  c33032f       coverage and mutants over the six passing runs
                                         (lower bounds): lines 97.65%, branches 95.20%,
                                         21 of 30 and 12 of 20 mutants caught, both
                                         mutant bars missed
``coverage_passing_tests`` 3b05207       the same after the new tests: lines 98.66%,
                                         branches 97.19%, 27 of 30 and 17 of 20 caught,
                                         every bar met; five survivors listed with their
                                         arguments (record ``coverage_passing``)
``coverage_passing_1_2``   df409a6       the same on the release 1.2 commit, beside the
                                         release run: lines 98.785%, branches 97.421%,
                                         27 of 30 and 18 of 20 caught, every bar met; the
                                         five listed survivors (record ``release_1_2``,
                                         section 5)
``equiv_units_1_2``        ea7b650 (RTL) unit by unit against release 1.0 (record
                                         ``equiv_release``, section 5): all seven gated
                                         units proved, the AU-4 interpreter in 31 s with
                                         its row enables naming every flag that writes the
                                         row; the whole design still without an answer at
                                         900 s
``sim_profile_gates``      4aaf967 (RTL) the workload run 3.4 times slower than on release
                                         1.0 in Verilator (53.4 s against 15.7 s) and 2.2
                                         times in the project's flow (224 s against 101 s).
                                         78% of the added Verilator time computes and
                                         dispatches the triggers of the 474 gated clocks,
                                         and gated flops written as enables save 58%. No
                                         gate model or build option saves time
``bench_eco_on_1_2``       cbcce7d on    the release 1.3 bench patch on the frozen RTL:
                           df409a6 RTL   resets fails (12 errors) and collisions fails (8),
                                         each on a ``context write`` check, as they should;
                                         ``burst_offset`` fails as listed (record
                                         ``bench_eco``)
``bench_eco``              cbcce7d       the patched copy: six runs pass, ``burst_offset``
                                         fails as listed with release 1.2's 21 error lines,
                                         584 s of simulation at four jobs (record
                                         ``bench_eco``)
``gatesim_bench_on_1_2``   cbcce7d on    the resets run with the new checks on both release
                           df409a6       1.2 netlists: fails from all four starts, 12
                                         errors, as it should (record ``bench_eco``)
``equiv_eco_unit``         7857f94 (RTL) the patched TU-12 interpreter against the frozen
                                         one: exactly ``register_word[30:27]`` differ, the
                                         failing case rejected on ``register_word[31]``
                                         (record ``equiv_eco_unit``)
``views_check_1_3``        ECO stage     the views read back in the static timer, within
                                         2.4 ps of the layout tool at every corner (record
                                         ``views_check``)
``latency_buffer_read``    f1d91b0 on    pointer records without contention from the deskew
                           e412ade RTL   buffer read: TU-12 10 cycles (1,008 records), AU-4
                                         7 (9), against the limit of 8; 8 and 5 from the
                                         issue register; a limit of 9 fails, 10 passes
``tb_final_on_e412ade``    da1cb84 on    the checks of the five faults on the release 1.3
                           e412ade RTL   RTL: resets, ready, burst and latency fail on
                                         them, as they should (record ``repairs_1_4``)
``bench_merged2``          0edae5b       the repaired RTL: six runs pass, ``burst_offset``
                                         fails as listed (12 errors), 825 s of simulation
                                         at seven jobs (record ``repairs_1_4``)
``burst_offset_probe``     0edae5b       with context reads back to back through the
                                         burst: passes up to 5,252 ns of lead and fails
                                         from 5,258 ns (record ``burst_offset_probe``,
                                         section 4)
``latency_ports``          5a659b0       stamp to port on the pacing lane at the nominal
                                         rate (``+latency_pace``): AU-4 at most 18 cycles
                                         (7 records), TU-12 at most 21 (246); the bench
                                         fails 4 AU4_STATE write-back checks at that rate,
                                         on two reads before a J1 written back after it
``bench_on_697dd4c``       73160a2 bench the first-V5 checks on the release 1.4 RTL: latency,
                           on 697dd4c    workload and ready fail on them, as they should
                                         (record ``repairs_1_5``)
``bench_1_5``              bc5c113 on    the repaired RTL: six runs pass, ``burst_offset``
                           5bac8e3 RTL   fails by the known limit alone (7 errors), 1,406 s
                                         of simulation at seven jobs (record
                                         ``repairs_1_5``)
``burst_offset_probe_1_5`` 73160a2       the limit unchanged: passes up to 5,252 ns of
                                         lead and fails from 5,258 ns (record
                                         ``burst_offset_probe``, section 5)
``next_taken_check``       8ecf165       an AU4_STATE write between an engine entry from LOP
                                         and its first J1, after an H4: passes, and fails
                                         on a copy without the engine's ``next_taken``
                                         clear (record ``repairs_1_5``, section 5)
``checks_1_5``             5341b3a on    the floorplan check reads all 16 chains and the
                           the release   views check passes within 0.2 ps at a tolerance
                           1.5 build     of 1 ps; both fail on bad inputs (record
                                         ``checks_1_5``)
``bench_phase_repeat``     b0479de       the model keeps the phase after a VC-4 ended
                                         before its H4 (specification 3.4): the seven runs
                                         give the logs of earlier runs, burst_offset fails
                                         by the known limit alone (7 errors), 778 s of
                                         simulation (record ``repairs_1_5``, section 5)
``coverage_passing_1_5``   d9b9780       coverage 4 of 4 items; mutants 25 of 30 in the
                           (RTL of       ``all`` draw, one short of 26, with survivors in
                           5341b3a)      AU-4 10's ``next_taken`` clear and the odd bank's
                                         V3 V5 clear (record ``coverage_passing_1_5``)
``bench_every_copy``       03af542       both checks widened to every copy: six runs pass,
                                         burst_offset fails by the known limit alone, 760 s
                                         of simulation; each new check fails on its bad copy
                                         (record ``coverage_passing_1_5``, section 4)
``coverage_every_copy``    03af542       the same draw with the widened checks: coverage 4 of
                                         4 items, mutants 27 of 30 in ``all`` and 18 of 20 in
                                         ``control``, both draws pass (record
                                         ``coverage_passing_1_5``, section 5)
========================== ============= ====================================================
