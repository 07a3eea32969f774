# Captivator-PTR

Captivator-PTR (`ptr_analyzer`) is the receive analyzer of a transport network
tester. It takes four STM-16 lines of 16-bit words at 155.52 MHz, frames and
descrambles them, aligns them to one frame slot, interprets the pointers of
their 64 AU-4s and 4,032 TU-12s with B1, B2, B3 and V5 BIP-2 checks, copies up
to 32 selected VC-12s to the pattern analyzer and reports 64-bit event records
and counters. It is one flat block in the ASAP7 kit with a core clock of
800 MHz and ten SRAM macros. It puts 17,995 of its 25,587 flip-flops behind
474 integrated clock gates (specification, section 8.2).

The current release is 1.5, commit 5341b3a. Its whole sign-off run from a
clean clone of 73160a2 (run `release_1_5`) ends `SIGNOFF OPEN` with 23
checks passed, and only bench, coverage, mutants and gatesim open on the one
bench run at a known limit of the specification (section 6.2), as listed in
`signoff/pending`. The lock check finds no lock folder beside a clean clone,
and it passed in the working tree at 8c0b5a5 (run `lock_1_5`). The block is
**not signed off**. Release 1.5 repairs which V5 BIP-2 checks are left out
after a change (specification, section 3.5, record `repairs_1_5`), and the
block is laid out again. Two own checks failed in that run on faults of
their own, not of the layout: the floorplan check's scan chain tracer and
the port budget references of the timing views. Commit 5341b3a repairs both
and changes no input of synthesis or layout, and run `checks_1_5` passes
both on the release build (record `checks_1_5`). The pointer-to-record
latency misses its target (10 cycles against 8). The figures below are
those of run `release_1_5` unless a row names another run.

![Routed layout of run release_1_5: deskew buffers south, TU-12 banks east, demap buffer south-east](runs/release_1_5_layout.png)

## Releases

The table gives each release by its commit. No release is tagged in the
repository. A release needs a whole run that ends `SIGNOFF OPEN` with only
the listed known-limit run open, or `SIGNOFF PASS`.

| Release | Commit | Sign-off run | Verdict | What changed |
|---|---|---|---|---|
| 1.0 | e72e721 | `release_1_0` | SIGNOFF OPEN, only the listed `burst_offset` run open | the first full pass: RTL, layout to GDS, hand-off views |
| not released | 0ff16f4 | `release_1_1` | SIGNOFF FAIL on rtl; the rest as in 1.0 | 474 clock gates; the rtl check could not read nine arrays written on separate gated clocks |
| 1.1 | 4aaf967 | `release_1_1_run2` | SIGNOFF OPEN, only the listed `burst_offset` run open | 474 clock gates, the nine arrays declared as packed vectors (ddb20f5); power 66.7 mW against 90.1 mW |
| 1.2 | df409a6 | `release_1_2` | SIGNOFF OPEN, only the listed `burst_offset` run open | AU-4 row enables that close the unit proofs against release 1.0; new bench checks, with coverage and mutants over the passing runs (`coverage_passing_1_2`); port buffers held in repair; typical-corner views; gate-level time-outs five times the default; power 66.6 mW |
| not released | 5ad39b0 | trial `trial_1_3` only: SIGNOFF FAIL on the record check alone | | release 1.3, a functional ECO of 1.2 with exact TU-12 context writes (four AO22 cells, run `eco_context_write`); deferred, and its change taken into 1.4; `eco/` keeps its scripts, which run at 5ad39b0 |
| 1.4 | db7195e | `release_1_4` | SIGNOFF OPEN, only the listed `burst_offset` run open | exact TU-12 context writes and five repairs (register reads behind the write queue, AU4_STATE restore after the H4, reads across a core reset, state restart after a lane break, the first V5 after a change), laid out again; latency counted from the deskew buffer read (missed); power 66.8 mW |
| 1.5 | 5341b3a | `release_1_5` at 73160a2, own checks `checks_1_5` | SIGNOFF OPEN, only the listed `burst_offset` run open | which V5s go unchecked: the first-V5 mark ends at the V byte after the V5, and every cut of an AU-4 (return to NORMAL, NDF, new pointer, AU4_STATE write) leaves its V5s unchecked until a whole VC-4 of their phase has passed; V3 and V4 bytes are context writers; the bench's model follows a lane restart; timing views from the handed-off SDC; laid out again; power 67.9 mW |

## Targets

The table gives each target of the specification against its figure in run
`release_1_5`, which is `make signoff` in one call from a clean clone of
73160a2 (record `runs/release_1_5.rst`, figures in `runs/signoff.csv`).
Rows that name another run give that run's figure.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Setup and hold, modes func and shift, SS, TT and FF, extracted, 5% OCV, clock gate enables included | no negative slack | 36 of 36 items; worst setup +80.4 ps (func SS), worst hold +11.8 ps (func FF) | slack |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits | 13 of 13 items | electrical |
| Routing | no violation, open or short, signals on M1 to M7 | 6 of 6 items, 663 mm of wire; the kit has no antenna rules | routing |
| DRC and LVS of the GDS | no marker beyond a stock block's, every pin on its net | DRC 3 of 3 items, LVS 7 of 7 | drc, lvs |
| Static IR drop per rail | at most 2% | VDD 1.05%, VSS 0.88% | ir |
| Power, workload run | at most 81.0 mW (the project's goal, 10% below release 1.0) | 67.9 mW (TT, mode func), from 90.1 mW in release 1.0 (run `release_1_0`) | power, goals |
| Crossings, equivalence, RTL match | every crossing listed, netlist equal to RTL | crossings 12 of 12, equiv 6 of 6, rtl 7 of 7 | crossings, equiv, rtl |
| Size | 180,000 cells (locked limit) | 75,763 cells after synthesis, 88,298 placed | size |
| Outline | die at most 52,813 um2, 1.3 times as tall as wide | 52,812.5 um2, 1.300, utilization 49.7% | goals, `make check-floorplan` |
| Throughput, workload run at +-100 ppm | at least 621.9 line words per us | 622.08 | goals |
| Insertion delay per domain (SS, OCV), every flip-flop behind the gates counted | at most 350 ps | core_clk 262.3 ps with the SRAM clock pins, other clocks 73.2 to 116.9 ps | `make clock_check` |
| Skew per domain, SRAM pins included | at most 80 ps | core_clk 44.4 ps, other clocks up to 9.0 ps | `make clock_check` |
| Gray pointer buses, per bit | spread at most 200 ps, at most 1.0 ns from source flop to first synchronizer | 8 buses pass | `make gray` |
| Elastic buffer at +-100 ppm | at most 5 of 8 words on either side, no overflow or underflow | at most 2 of 8 words on either side on every lane, every read finds at least 1, no drop, no empty read | `make elastic` |
| Pointer byte leaving the deskew buffer to its event record, without contention | at most 8 core cycles | **missed**: 10 cycles over 1,134 TU-12 records, AU-4 records 7 (open, listed) | `make latency` |
| SLVT share of cells | at most 32% | 1.95% of 88,298 cells | `make cell_check` |
| Scan | every chain shifts on the final netlist | 16 of 16 chains, every clock gate open | `make scan SCAN_STAGE=final` |
| Control outputs after reset | never unknown | known for 2,240 cycles after reset | `make xcheck` |
| Bench on RTL and both netlists | every run passes | 6 of 7 runs on the RTL and on both netlists from all four starts; `burst_offset` fails at the known limit, with 7 errors (open, listed) | bench, gatesim |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants caught | no sign-off figure while `burst_offset` fails (open, listed); over the six passing runs, on the RTL of release 1.5 with the bench at 03af542 (run `coverage_every_copy`): coverage 4 of 4 items (lines 98.91%, branches 97.65%), mutants 27 of 30 and 18 of 20 caught, both draws pass | coverage, mutants, `make coverage-passing` |
| Equivalence with release 1.0 | the gated RTL proved equal to the RTL of release 1.0 | whole design: no answer within 900 s (open, listed); unit by unit: all seven gated units proved, and the top differs only by the `scan_en` connections | `make equiv-release`, `make equiv-release-units` |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 23 checks pass, and bench, coverage, mutants and gatesim are open on the listed run; lock passed in the working tree | `make signoff` |

Each own check is also run once on a bad input (a limit below its figure, a
damaged layout or netlist, a missing reset, a clock gate model that ignores
its test enable) and fails, in `make signoff` or in CI, as the record shows.
The whole call of run `release_1_5` took 3 h 37 min and ended `19 passed,
2 failed`, with `latency` and `release_equiv` open as listed. The own
floorplan and views checks failed there on faults of their own, repaired at
5341b3a and passed on the release build in run `checks_1_5`. CI (`.ci/run` with an empty HOME) ended `12 passed,
0 failed`, with the bench, coverage and latency open as listed, at 5341b3a
(38 min 54 s) and at 7db5eb8 (21 min 46 s), which adds the check of
record `repairs_1_5`, section 5, both beside the sign-off run. The commits
after 7db5eb8 change records and documents.

Release 1.4 had setup +102.6 ps, hold +13.0 ps, 268.5 ps of core_clk
insertion with 36.7 ps of skew, and 66.8 mW (run `release_1_4`). Release
1.2 had setup +115.7 ps, hold +12.5 ps and 66.6 mW (run `release_1_2`), and
release 1.0 setup +129.0 ps, hold +11.8 ps and 90.1 mW (run `release_1_0`).
Release 1.5 holds every target of release 1.4. Setup lost 22.2 ps on a new
layout and stays positive. Power is 1.1 mW above release 1.4's. Against
release 1.2, whose power by group is recorded, the rise is in the sequential
(10.7 against 10.1 mW) and combinational (2.9 against 2.3 mW) shares. The
workload run on which it is measured now lasts 4.14 ms instead of 1.76 ms
and takes AU-4s through AIS and LOP, and the rise was not split between
that and the design.

## Open items

The items below are open. Those that a check fails are also listed, with
their figures, in `signoff/pending`.

- The bench run `burst_offset` fails by a known limit of the specification
  (section 6.2): with even and odd AU-4 pointers 21 apart, every TU-12
  changing and lanes 0 to 2 5,950 ns ahead, the deep lanes fill and overflow.
  It fails with 7 errors, the overflow and its line events alone. No design
  within the memory list meets it, and the specification lists each one
  tried. The same burst, with TU-12 context reads back to back, passes up to
  a lead of 5,252 ns (816 words) and fails from 5,258 ns, on release 1.5 as
  on release 1.4 (record `burst_offset_probe`).
- Because of that run, the gate-level check is open on both netlists (the
  other six runs pass, in run `release_1_5`, whose bench lacks the checks
  of 8ecf165 and 03af542), and coverage and mutants give no sign-off figure.
  `make coverage-passing` runs both checks over the six passing runs; its
  figures are lower bounds of the whole bench's. On the RTL of release 1.5
  with the bench at d9b9780 (run `coverage_passing_1_5`) the `all` draw
  missed its bar with 25 of 30. Two survivors lay in logic that the RTL
  repeats for each AU-4 or each bank, where the checks drove one copy: the
  context engine's clear of `next_taken` and the first-V5 clear by a V3
  that carries the V5. The checks now drive every copy, and the same draw
  on the bench at 03af542 (run `coverage_every_copy`) caught 27 of 30 and
  18 of 20, so both draws pass over the passing runs (record
  `coverage_passing_1_5`).
- No bench run checks these cases of the specification: a VC-4 that an NDF
  or a new pointer in NORMAL ends before its H4 (section 3.4), a return to
  NORMAL by an NDF or by an `AU4_STATE` write, an AU-4 new pointer in
  NORMAL, a forward jump of the multiframe phase with errors, a TU-12
  increment that moves the V5, the onset of AU-AIS, and every TU-12 changing
  to pointers 0 to 2 at once. The first is driven by the collisions run on
  the AU-4s above pointer 435, but no count there depends on the phase in
  question, and a model that counts the phase on passes it too (record
  `coverage_passing_1_5`, section 6). The list is not known to be complete.
- The proof of the gated RTL against the RTL of release 1.0, with the clock
  gates read as enables, ends without an answer for the whole design
  (run `release_1_5`: INCONCLUSIVE when its 900 s ran out). Unit by unit, all seven gated units are proved
  since the AU-4 row enables name every flag that writes a row (ea7b650,
  record `equiv_release`, section 5), and the top differs from release 1.0
  only by the `scan_en` connections (run `release_1_5`, 292 s). The unit proofs
  cover the design by that argument, not by one proof, and they take the
  RTL of release 1.2, the last whose function is that of release 1.0. The
  gated netlist is proved equal to the gated RTL.
- The bench's seven runs take 779 s of simulation against the
  aim of 40 s (run `release_1_5`), against 891 s in release 1.4 and 160 s in
  release 1.0 (run `release_1_0`). The checks of release 1.5 add 7.6 ms of
  bench time, and each gated clock is a clock of its own in the simulator,
  where 78% of the time added since release 1.0 went to the triggers of the
  474 gated clocks (record `sim_profile_gates`). The gate-level runs took
  10,529 s on 13 jobs, within the command's time-outs, which the
  configuration raises fivefold (record `release_1_2`, section 1).
- A TU-12 pointer record reaches the event port 10 core cycles after its
  word leaves the deskew buffer without contention, against the
  specification's 8 (section 4.3, run `latency_buffer_read`). The head and
  issue registers ahead of the core pipeline add the two cycles.
- The locked size limit is written as twice the planned 90,000 synthesized
  cells, while the sign-off command reads it as the planned count and allows
  1.5 times it. The design's 75,763 cells (run `release_1_5`)
  meet either reading.
- V5 RDI is not reported.
- After a cut that keeps an AU-4's phase known (an NDF or a new pointer in
  NORMAL, an `AU4_STATE` write), a TU-12 whose V5 lies after the cut in the
  VC-4 of the cut has that V5 and its next one unchecked (specification,
  section 3.5). Checking the next one would need the cut's place in the
  VC-4 for every AU-4.
- SRAM timing rests on typical-only views and is an estimate, in the sign-off
  timing and in the hand-off Liberty models. SRAM power rests on the stated
  2 and 3 mW per macro.
- Shift mode power is a vectorless estimate (16.8 mW at TT in run
  `release_1_5`, the macros' stated power aside), not a sign-off
  figure (doc/integration.rst, section 8).

Two choices that differ from the plan are settled with their figures: the
clock trees use SLVT buffers, since an LVT tree reaches 332.1 ps of the
350 ps insertion limit before routing (specification, section 8.1, record
`cts_buffer_vt`), and `scan_en` is held by case analysis in both modes and
timed only inside the layout flow (specification, section 2.2, record
`scan_en_case`).

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | the specification: data flow, coding, pipeline, memories, derived sizes, floorplan, clocking |
| `doc/interface.rst` | ports, registers, event records, reset and collision outcomes |
| `doc/design_review.rst` | the plan's review findings, their fixes and covering runs |
| `doc/integration.rst` | the block as chip integration sees it: outline, pins, grid, clocks, budgets, resets, scan, power, views |
| `runs/runs.rst` | the table of implementation runs, with a record of each run that decided something |
| `tools/README.rst` | the tools of the flow, their versions and the tool that runs each step |
| `eco/` | the release 1.3 ECO on the layout of release 1.2: RTL and bench patches, the ECO stage, its picture and sign-off configuration, and the hashes of its base; they run at commit 5ad39b0 and are outside the build and CI |

## Building

The flow needs the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, the
tools for synthesis, layout, simulation and equivalence that `tools/README.rst`
lists with their versions and steps, OpenROAD for the pictures, and the
sign-off command `signoff`, which judges every result. The build folder
`build/` is created on first use.

| Command | Result |
|---|---|
| `make synth` | synthesized netlist and per-unit cell report |
| `make place` | floorplan, macros, pins, power grid, scan swap, global placement, chain stitching |
| `make dplace pictures` | detailed placement and its pictures |
| `make cts repair groute droute` | clock trees, timing repair at SS and FF, global and detailed routing |
| `make eco final` | timing ECO on the routed database, and the final database with its reports |
| `make gds views` | GDS of the final stage, and the hand-off views: abstract LEF, netlists with and without physical cells, SDC of modes func and shift, SPEF and Liberty for the slow, typical and fast corners (doc/integration.rst, section 11) |
| `make clock_check`, `make gray`, `make cell_check` | insertion delay and skew, the per-bit Gray bus report, and the SLVT share of the final stage |
| `make latency`, `make elastic`, `make xcheck` | pointer-to-event latency, elastic buffer occupancy on both sides at +-100 ppm, control outputs known after reset |
| `make burst_probe` | the offset-pointer burst at a list of leads, outside the bench |
| `make sim_profile` | one 250 us window of the workload run on the current RTL, on that of release 1.0 and on a copy of the current RTL with the gates read as enables, with the wall time of each (record `sim_profile_gates`) |
| `make scan` | scan shift through every chain, on the stitched netlist or on any later stage (`SCAN_STAGE=final`), after a run of the clock gate cell model alone |
| `make equiv` | equivalence of the stitched netlist with the RTL |
| `make equiv-release` | the proof of the gated RTL of release 1.2 against the RTL of release 1.0, with the clock gates read as enables |
| `make equiv-release-units` | the same proof unit by unit for the seven gated units, after a check that the top and the other files of release 1.2 are as in release 1.0 but for `scan_en` |
| `make shift_power` | a vectorless estimate of shift mode power on the final stage |
| `make coverage-passing` | the sign-off command's coverage and mutants checks over the bench runs that pass, from a copy of the sign-off configuration without the known-limit run; lower bounds, outside CI (record `coverage_passing`) |
| `make views-check` | the hand-off views read back in the static timer, corner by corner, against the layout tool's slack |
| `make ci` | the landing checks (the test command, run by `.ci/run`) |
| `make signoff` | every stage to GDS and the views, the whole sign-off run, and the own checks with their failing cases; it runs outside CI |

`make ci` runs the sign-off command's lock, design, bench and coverage
checks, the flow
through placement with its own checks (unconstrained endpoints, constraints
that match nothing, macro legality, supplies), the equivalence check, the
early sign-off on the placed DEF, and the floorplan and scan check with its
test on a damaged layout. It ends with a line `N passed, N failed`. `make
signoff` ends the same way; a step listed in `signoff/pending` under a key
without a colon is counted as open.
