# Captivator-PTR

Captivator-PTR (`ptr_analyzer`) is the receive analyzer of a transport network
tester. It takes four STM-16 lines of 16-bit words at 155.52 MHz, frames and
descrambles them, aligns them to one frame slot, interprets the pointers of
their 64 AU-4s and 4,032 TU-12s with B1, B2, B3 and V5 BIP-2 checks, copies up
to 32 selected VC-12s to the pattern analyzer and reports 64-bit event records
and counters. It is one flat block in the ASAP7 kit with a core clock of
800 MHz and ten SRAM macros.

Release 1.0 is commit e72e721 (tag `v1.0`). The block is **not signed off**:
its whole sign-off run ends `SIGNOFF OPEN`, because one bench run drives a
known limit of the specification (section 6.2) and fails, as listed in
`signoff/pending`. Every other check of the sign-off command and every own
check passes. The ECOs, hand-off views and this release come from that
database. The RTL froze at 7c1320c.

![Routed layout of release 1.0: deskew buffers south, TU-12 banks east, demap buffer south-east](runs/release_layout.png)

## Targets

The table gives each target of the specification against its figure in run
`release_1_0`, which is `make signoff` in one call from a clean clone of
e72e721 (record `runs/release_1_0.rst`, figures in `runs/signoff.csv`).

| Target | Limit | Measured | Check |
|---|---|---|---|
| Setup and hold, modes func and shift, SS, TT and FF, extracted, 5% OCV | no negative slack | 36 of 36 items; worst setup +129.0 ps (func SS), worst hold +11.8 ps (func FF) | slack |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits | 13 of 13 items | electrical |
| Routing | no violation, open or short, signals on M1 to M7 | 6 of 6 items, 712 mm of wire; the kit has no antenna rules | routing |
| DRC and LVS of the GDS | no marker beyond a stock block's, every pin on its net | DRC 3 of 3 items, LVS 7 of 7 | drc, lvs |
| Static IR drop per rail | at most 2% | VDD 1.04% (7.31 mV), VSS 0.88% (6.16 mV) | ir |
| Power, workload run | reported | 90.1 mW (TT, mode func) | power |
| Crossings, equivalence, RTL match | every crossing listed, netlist equal to RTL | crossings 12 of 12 (739 crossings), equiv 6 of 6, rtl 7 of 7 | crossings, equiv, rtl |
| Size | 180,000 cells (locked limit) | 89,997 cells after synthesis, 103,612 placed | size |
| Outline | die at most 52,813 um2, 1.3 times as tall as wide | 52,812.5 um2, 1.300, utilization 52.3% | goals, `make check-floorplan` |
| Throughput, workload run at +-100 ppm | at least 621.9 line words per us | 622.08 | goals |
| Insertion delay per domain (SS, OCV) | at most 350 ps | core_clk 254.0 ps with the SRAM clock pins, other clocks 68.1 to 103.0 ps | `make clock_check` |
| Skew per domain, SRAM pins included | at most 80 ps | core_clk 41.5 ps, other clocks 2.2 to 17.1 ps | `make clock_check` |
| Gray pointer buses, per bit | spread at most 200 ps, at most 1.0 ns from source flop to first synchronizer | 8 buses pass, spread 4.8 to 14.8 ps, delay 135.9 to 147.2 ps | `make gray` |
| Elastic buffer at +-100 ppm | at most 5 of 8 words on either side, no overflow or underflow | write side 2, read side 0 to 1 word on every lane, no drop, no empty read | `make elastic` |
| Pointer byte to event record | at most 8 core cycles | 8 cycles, worst of 1,440 records | `make latency` |
| SLVT share of cells | at most 32% | 1.99% of 103,612 cells | `make cell_check` |
| Scan | every chain shifts on the final netlist | 16 of 16 chains | `make scan SCAN_STAGE=final` |
| Control outputs after reset | never unknown | known for 2,240 cycles after reset | `make xcheck` |
| Bench on RTL and both netlists | every run passes | 6 of 7 runs; `burst_offset` fails at the known limit (open, listed) | bench, gatesim |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants caught | no figure while `burst_offset` fails (open, listed) | coverage, mutants |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 24 checks pass; bench, coverage, mutants and gatesim open on the listed run | `make signoff` |

Each own check is also run once on a bad input (a limit below its figure, a
damaged layout or netlist, a missing reset) and fails, in `make signoff` or in
CI, as the record shows. The whole call
took 100 min 45 s on this machine. CI (`.ci/run` with an empty HOME, at
6df67ac) took 13 min 40 s and ended `12 passed, 0 failed`, with the bench
and coverage open as listed.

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
  other six runs pass), and coverage and mutants give no figure.
- The bench's seven runs take 160 s of simulation against the aim of 40 s.
  A TU-12 justification is accepted only four multiframes after acquisition,
  so the collisions run needs about 29 frames (record `bench_speed`).
- The locked size limit is written as twice the planned 90,000 synthesized
  cells, while the sign-off command reads it as the planned count and allows
  1.5 times it. The design's 89,997 cells meet either reading.
- A register write to a TU-12 context keeps the received V1 bits [30:27] of
  the entry, and V5 RDI is not reported.
- SRAM timing rests on typical-only views and is an estimate, in the sign-off
  timing and in the hand-off Liberty models.

Two choices that differ from the plan are settled with their figures: the
clock trees use SLVT buffers, since an LVT tree reaches 332.1 ps of the
350 ps insertion limit before routing (specification, section 8, record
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
| `make gds views` | GDS of the final stage, and the hand-off views: abstract LEF, netlists with and without physical cells, SDC of modes func and shift, SPEF and Liberty for the slow and fast corners (doc/integration.rst, section 11) |
| `make clock_check`, `make gray`, `make cell_check` | insertion delay and skew, the per-bit Gray bus report, and the SLVT share of the final stage |
| `make latency`, `make elastic`, `make xcheck` | pointer-to-event latency, elastic buffer occupancy on both sides at +-100 ppm, control outputs known after reset |
| `make burst_probe` | the offset-pointer burst at a list of leads, outside the bench |
| `make scan` | scan shift through every chain, on the stitched netlist or on any later stage (`SCAN_STAGE=final`) |
| `make equiv` | equivalence of the stitched netlist with the RTL |
| `make ci` | the landing checks (the test command, run by `.ci/run`) |
| `make signoff` | every stage to GDS and the views, the whole sign-off run, and the own checks with their failing cases; it runs outside CI |

`make ci` runs the sign-off command's lock, design, bench and coverage checks, the flow
through placement with its own checks (unconstrained endpoints, constraints
that match nothing, macro legality, supplies), the equivalence check, the
early sign-off on the placed DEF, and the floorplan and scan check with its
test on a damaged layout. It ends with a line `N passed, N failed`. `make
signoff` ends the same way; a step listed in `signoff/pending` under a key
without a colon is counted as open.
