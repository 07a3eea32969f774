# Captivator-PTR

Captivator-PTR (`ptr_analyzer`) is the receive analyzer of a transport network
tester. It takes four STM-16 lines of 16-bit words at 155.52 MHz, frames and
descrambles them, aligns them to one frame slot, interprets the pointers of
their 64 AU-4s and 4,032 TU-12s with B1, B2, B3 and V5 BIP-2 checks, copies up
to 32 selected VC-12s to the pattern analyzer and reports 64-bit event records
and counters. It is one flat block in the ASAP7 kit with a core clock of
800 MHz and ten SRAM macros. The design is **not signed off**: the state of
every target is in the table below and the open items are in `signoff/pending`
and `tb/pending`.

![Routed layout at 6954eae: deskew buffers south-west, TU-12 banks north-east, demap buffer south-east](runs/routed_layout.png)

## Targets

The table gives each target of the specification against the latest measured
figure and the run that measured it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at placement (slow corner, scan flops, 5% OCV, uncertainty, ideal clocks) | worst setup slack no worse than -62 ps | -33.6 ps after detailed placement | `make ci` trial at 131a589 (`build/layout/detail_place.timing.rpt`) |
| Throughput, workload run at +-100 ppm | at least 621.9 line words per us | 622.08 | sign-off bench, workload run (7b0792c) |
| Elastic buffer at +-100 ppm | no overflow or underflow | occupancy 1 to 1 word of 8, no overflow | sign-off bench, workload run (7b0792c) |
| Pointer byte to event record | at most 8 core cycles | 8 cycles, worst of 1,440 records | `make latency` (28c8912) |
| Setup and hold after detailed routing (SS and FF, OCV, the flow's own extraction) | no negative slack | core_clk setup +142.4 ps (SS) and +188.3 ps (FF), bounded paths +27.6 ps, hold +28.1 ps (SS) and +6.0 ps (FF) | `runs/routed_flow.rst` (RTL 6954eae) |
| Routing | no violation, signals on M1 to M7 | 0 violations, no global-route overflow | `runs/routed_flow.rst` |
| Insertion delay per domain (SS, OCV) | at most 350 ps | core_clk 257.0 ps (SRAM clock pins included), mgmt_clk 102.2 ps, rx clocks 69.6 to 96.4 ps | `runs/routed_flow.rst`, `make clock_check` |
| Skew per domain, SRAM pins included | at most 80 ps | core_clk 21.2 ps, the other clocks 1.5 to 3.2 ps | `runs/routed_flow.rst`, `make clock_check` |
| Gray pointer buses | spread at most 200 ps, at most 1.0 ns to the first synchronizer | spread at most 2.0 ps (6954eae); source to first synchronizer met with 825 ps or more to spare on the routed run at e9522ed | `runs/routed_flow.rst`, `runs/droute_macro_tracks.rst` |
| SLVT share of cells | at most 32% | 1.9% of 100,809 cells | `runs/routed_flow.rst` |
| Static IR drop per rail | at most 2% | not run | |
| Starting utilization, outline | 52%, 1.3 times as tall as wide | 52.3%, 1.300 | `make check-floorplan` (first placement) |
| Sign-off | SIGNOFF PASS at every level | not run in full; lock, design and bench give SIGNOFF PARTIAL with one listed miss | `make ci` |

## Open items

The open items below are also listed, with their figures, in
`signoff/pending`.

- The bench run with the even and odd AU-4 pointers 21 apart fails: the
  deep lanes reach 1,023 of 1,024 words and overflow, a known limit of the
  specification (design review, second review case 1). Each TU-12 context bank
  is single-ported and split by AU-4 parity, so this burst needs more bank
  bandwidth or a deeper deskew buffer than the memory list provides.
- Mutants, coverage and the gate-level runs cannot run while that run fails,
  and the eleven bench runs take about 1,100 s of simulation against an aim
  of 40 s.
- The design is larger than planned: about 85,000 cells after synthesis at
  32 demap channels against 50,000 placed instances (specification, section 1.3).
- The routed figures above come from the flow's own extraction. The GDS,
  the ECO stage and the full sign-off run on the routed database are not
  done, and static IR drop has not been run.
- The clock trees use SLVT buffers where the plan names LVT, because LVT
  trees missed the 350 ps insertion target once the SRAM clock pins joined
  the core_clk tree (run cts_sram_clock).
- The scan_en bound in the functional constraints counts from the core_clk
  mean arrival once the trees stand, which adds about 275 ps of latency to a
  bound meant to ignore it (run groute_closing).
- A register write to a TU-12 context keeps the received V1 bits [30:27] of
  the entry, and V5 RDI is not reported.
- The bench does not reach a TU-12 justification, an AU-4 state write that
  comes after its payload starts, or an in-range TU-12 pointer with an invalid
  NDF in AIS or LOP.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | the specification: data flow, coding, pipeline, memories, derived sizes, floorplan, clocking |
| `doc/interface.rst` | ports, registers, event records, reset and collision outcomes |
| `doc/design_review.rst` | the plan's review findings, their fixes and covering runs |
| `runs/runs.rst` | the table of implementation runs, with a record of each run that decided something |
| `tools/README.rst` | the tools of the flow, their versions and the tool that runs each step |

## Building

The flow needs the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, the
tools listed in `tools/README.rst`, Verilator, OpenROAD for the pictures, and
the sign-off command `signoff`, which judges every result. The build folder
`build/` is created on first use.

| Command | Result |
|---|---|
| `make synth` | synthesized netlist and per-unit cell report |
| `make place` | floorplan, macros, pins, power grid, scan swap, global placement, chain stitching |
| `make dplace pictures` | detailed placement and its pictures |
| `make cts repair groute droute` | clock trees, timing repair at SS and FF, global and detailed routing |
| `make eco final` | timing ECO on the routed database, and the final database with its reports |
| `make gds views` | GDS of the final stage, and the hand-off views: abstract LEF, netlists, SDC, SPEF and Liberty per corner |
| `make clock_check`, `make cell_check` | insertion delay, skew, Gray bus spread and delay, and SLVT share of the final stage |
| `make latency`, `make elastic`, `make xcheck` | pointer-to-event latency, elastic buffer occupancy at +-100 ppm, control outputs known after reset |
| `make scan` | scan shift through every chain, on the stitched netlist or on any later stage (`SCAN_STAGE=final`) |
| `make equiv` | equivalence of the stitched netlist with the RTL |
| `make ci` | the landing checks (the test command, run by `.ci/run`) |
| `make signoff` | every stage to GDS and the views, the whole sign-off run, and the own checks with their failing cases; it runs outside CI |

`make ci` runs the sign-off command's lock, design and bench checks, the flow
through placement with its own checks (unconstrained endpoints, constraints
that match nothing, macro legality, supplies), the equivalence check, the
early sign-off on the placed DEF, and the floorplan and scan check with its
test on a damaged layout. It ends with a line `N passed, N failed`. `make
signoff` ends the same way; a step listed in `signoff/pending` under a key
without a colon is counted as open.
