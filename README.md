# Captivator-PTR

Captivator-PTR (`ptr_analyzer`) is the receive analyzer of a transport network
tester. It takes four STM-16 lines of 16-bit words at 155.52 MHz, frames and
descrambles them, aligns them to one frame slot, interprets the pointers of
their 64 AU-4s and 4,032 TU-12s with B1, B2, B3 and V5 BIP-2 checks, copies up
to 32 selected VC-12s to the pattern analyzer and reports 64-bit event records
and counters. It is one flat block in the ASAP7 kit with a core clock of
800 MHz and ten SRAM macros. Release 1.1 puts 17,383 of its 24,889
flip-flops behind 474 integrated clock gates (specification, section 8.2).

The current release is 1.4, commit db7195e, judged in one whole run from a
clean clone (run `release_1_4`): `SIGNOFF OPEN`, with every check passed
but those that the one bench run at a known limit of the specification
(section 6.2) keeps open, as listed in `signoff/pending`. The block is
**not signed off**. Release 1.4 makes TU-12 context writes exact in all 39
bits and repairs five faults seen at the ports (record `repairs_1_4`), and
the block is laid out again. The pointer-to-record latency, counted from the
deskew buffer read since this release, misses its target (10 cycles against
8). The figures below are those of run `release_1_4` unless a row names
another run. The commits after db7195e change records, documents, and the
latency probe with an opt-in bench option whose default runs are unchanged.

![Routed layout of run release_1_4: deskew buffers south, TU-12 banks east, demap buffer south-east](runs/release_1_4_layout.png)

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

## Targets

The table gives each target of the specification against its figure in run
`release_1_4`, which is `make signoff` in one call from a clean clone of
db7195e (record `runs/release_1_4.rst`, figures in `runs/signoff.csv`).
Rows that name another run give that run's figure. The coverage and mutant
figures over the passing runs come from run `coverage_passing_1_4`, `make
coverage-passing` on the same commit.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Setup and hold, modes func and shift, SS, TT and FF, extracted, 5% OCV, clock gate enables included | no negative slack | 36 of 36 items; worst setup +102.6 ps (func SS), worst hold +13.0 ps (func FF) | slack |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits | 13 of 13 items | electrical |
| Routing | no violation, open or short, signals on M1 to M7 | 6 of 6 items, 636 mm of wire; the kit has no antenna rules | routing |
| DRC and LVS of the GDS | no marker beyond a stock block's, every pin on its net | DRC 3 of 3 items, LVS 7 of 7 | drc, lvs |
| Static IR drop per rail | at most 2% | VDD 1.04%, VSS 0.88% | ir |
| Power, workload run | at most 81.0 mW (the project's goal, 10% below release 1.0) | 66.8 mW (TT, mode func), from 90.1 mW in release 1.0 (run `release_1_0`) | power, goals |
| Crossings, equivalence, RTL match | every crossing listed, netlist equal to RTL | crossings 12 of 12, equiv 6 of 6, rtl 7 of 7 | crossings, equiv, rtl |
| Size | 180,000 cells (locked limit) | 75,539 cells after synthesis, 87,582 placed | size |
| Outline | die at most 52,813 um2, 1.3 times as tall as wide | 52,812.5 um2, 1.300, utilization 49.7% | goals, `make check-floorplan` |
| Throughput, workload run at +-100 ppm | at least 621.9 line words per us | 622.08 | goals |
| Insertion delay per domain (SS, OCV), every flip-flop behind the gates counted | at most 350 ps | core_clk 268.5 ps with the SRAM clock pins, other clocks 67.5 to 93.4 ps | `make clock_check` |
| Skew per domain, SRAM pins included | at most 80 ps | core_clk 36.7 ps, other clocks up to 3.5 ps | `make clock_check` |
| Gray pointer buses, per bit | spread at most 200 ps, at most 1.0 ns from source flop to first synchronizer | 8 buses pass | `make gray` |
| Elastic buffer at +-100 ppm | at most 5 of 8 words on either side, no overflow or underflow | at most 2 of 8 words on either side on every lane, every read finds at least 1, no drop, no empty read | `make elastic` |
| Pointer byte leaving the deskew buffer to its event record, without contention | at most 8 core cycles | **missed**: 10 cycles over 1,080 TU-12 records, AU-4 records 7 (open, listed) | `make latency` |
| SLVT share of cells | at most 32% | 2.13% of 87,582 cells | `make cell_check` |
| Scan | every chain shifts on the final netlist | 16 of 16 chains, every clock gate open | `make scan SCAN_STAGE=final` |
| Control outputs after reset | never unknown | known for 2,240 cycles after reset | `make xcheck` |
| Bench on RTL and both netlists | every run passes | 6 of 7 runs; `burst_offset` fails at the known limit (open, listed) | bench, gatesim |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants caught | no sign-off figure while `burst_offset` fails (open, listed); over the six passing runs (run `coverage_passing_1_4`): coverage 4 of 4 items passed; mutants **missed**: 24 of 30 caught in the `all` draw, with three new survivors in the repaired logic that need better tests | coverage, mutants, `make coverage-passing` |
| Equivalence with release 1.0 | the gated RTL proved equal to the RTL of release 1.0 | whole design: no answer within 900 s (open, listed); unit by unit: all seven gated units proved, and the top differs only by the `scan_en` connections | `make equiv-release`, `make equiv-release-units` |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 24 checks pass, and bench, coverage, mutants and gatesim are open on the listed run | `make signoff` |

Each own check is also run once on a bad input (a limit below its figure, a
damaged layout or netlist, a missing reset, a clock gate model that ignores
its test enable) and fails, in `make signoff` or in CI, as the record shows.
The whole call of run `release_1_4` took 3 h 32 min and ended `21 passed,
0 failed`, with `latency` and `release_equiv` open as listed. CI (`.ci/run`
with an empty HOME) at 851d49d took 26 min 36 s and ended `12 passed,
0 failed`, with the bench, coverage and latency open as listed; the commits
after it change only records and documents.

Release 1.2 had setup +115.7 ps, hold +12.5 ps, 263.6 ps of core_clk
insertion with 40.5 ps of skew, and 66.6 mW (run `release_1_2`). Release
1.0 had setup +129.0 ps, hold +11.8 ps and 90.1 mW (run `release_1_0`).
Every target of release 1.2 is held in release 1.4; the latency target is
counted from the deskew buffer read since release 1.4, and misses.

## Open items

The items below are open. Those that a check fails are also listed, with
their figures, in `signoff/pending`.

- The bench run `burst_offset` fails by a known limit of the specification
  (section 6.2): with even and odd AU-4 pointers 21 apart, every TU-12
  changing and lanes 0 to 2 5,950 ns ahead, the deep lanes fill and overflow.
  No design within the memory list meets it, and the specification lists
  each one tried. The same burst passes up to a lead of 5,252 ns (816 words)
  and fails from 5,256 ns (record `burst_offset_probe`).
- Because of that run, the gate-level check is open on both netlists (the
  other six runs pass), and coverage and mutants give no sign-off figure.
  `make coverage-passing` runs both checks over the six passing runs, from a
  copy of the sign-off configuration that leaves that run out; its figures
  are lower bounds of the whole bench's (records `coverage_passing` and
  `release_1_2`). Five mutants survive there, each listed with the argument
  that bounds it; one of them (lane 3's prefetch) is a weakness of the
  bench, which does not measure when words reach the issue register. 23
  points stay uncovered over the six passing runs (one of them is reached by `burst_offset`), each with its
  cause.
- The proof of the gated RTL against the RTL of release 1.0, with the clock
  gates read as enables, ends without an answer for the whole design (run
  `release_1_2`, 900 s). Unit by unit, all seven gated units are proved
  since the AU-4 row enables name every flag that writes a row (ea7b650,
  record `equiv_release`, section 5; run `release_1_2`), and the top differs from release 1.0
  only by the `scan_en` connections. The unit proofs cover the design by
  that argument, not by one proof. The gated netlist is proved equal to the
  gated RTL.
- The bench's seven runs take 755 s of simulation against the aim of
  40 s (run `release_1_2`, with other work at the lowest priority beside
  it; 661 s alone, run `bench_tb`), against release 1.0's 160 s (run
  `release_1_0`), because each gated clock is a clock of its own in the
  simulator. In the sign-off command's simulator 78% of the added time goes
  to the triggers of the 474 gated clocks, and gated flip-flops written as
  enables would save about 57% (record `sim_profile_gates`). A TU-12
  justification is accepted only four multiframes after acquisition, so the
  collisions run needs about 29 frames (record `bench_speed`). The
  gate-level runs of the sign-off command slowed in step: on the final
  netlist the collision run took 3,413 to 3,434 s, and over 3,600 s from
  one start of a stopped run, so the configuration raises the command's
  time-outs fivefold (record `release_1_2`, section 1).
- A TU-12 pointer record reaches the event port 10 core cycles after its
  word leaves the deskew buffer without contention, against the
  specification's 8 (section 4.3, run `latency_buffer_read`). The head and
  issue registers ahead of the core pipeline add the two cycles.
- The locked size limit is written as twice the planned 90,000 synthesized
  cells, while the sign-off command reads it as the planned count and allows
  1.5 times it. The design's 72,426 cells (run `release_1_2`) meet
  either reading.
- V5 RDI is not reported.
- After an AU-4 returns from AIS or LOP its TU-12s keep partial BIP-2 sums,
  and the RTL, as read, checks their first V5s; no bench run drives that case
  (record `repairs_1_4`, section 4).
- Three mutants survive in the repaired logic over the passing runs (run
  `coverage_passing_1_4`), so the `all` draw misses its bar (24 of 30).
- SRAM timing rests on typical-only views and is an estimate, in the sign-off
  timing and in the hand-off Liberty models. SRAM power rests on the stated
  2 and 3 mW per macro.
- Shift mode power is a vectorless estimate (16.1 mW at TT in run
  `release_1_2`, the macros' stated power aside), not a sign-off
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
