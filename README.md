# Captivator-PTR

Captivator-PTR (`ptr_analyzer`) is the receive analyzer of a transport network
tester. It takes four STM-16 lines of 16-bit words at 155.52 MHz, frames and
descrambles them, aligns them to one frame slot, interprets the pointers of
their 64 AU-4s and 4,032 TU-12s with B1, B2, B3 and V5 BIP-2 checks, copies up
to 32 selected VC-12s to the pattern analyzer and reports 64-bit event records
and counters. It is one flat block in the ASAP7 kit with a core clock of
800 MHz and ten SRAM macros. The design is **not signed off**: the state of
every target is in the table below, and the open items are listed with their
figures in `signoff/pending`. The RTL froze at 7c1320c.

![Routed layout, final stage: deskew buffers south-west, TU-12 banks east, demap buffer south-east](runs/routed_layout.png)

## Targets

The table gives each target of the specification against the latest measured
figure and the run that measured it. `signoff_full` is the first whole run
of the sign-off command, on the layout of run `final_flow` (scripts at
29b2644). `ir_macro_grid` is the power grid change and the scan_out port
buffers that followed it; section 5 of its record is the committed flow at
2f5bfcb, judged by the sign-off command's timing, routing, grid, structure
and LVS checks alone.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup and hold, modes func and shift, SS, TT and FF, extracted, 5% OCV | no negative slack | 36 of 36 items pass; worst setup +27.7 ps (SS, bounded scan_en path), worst hold +11.8 ps (FF) | `ir_macro_grid` (section 5); +22.6 and +12.8 ps in `signoff_full` |
| Routing, antennas | no violation, no open or short, signals on M1 to M7 | 6 of 6 items pass (708 mm of wire); the kit has no antenna rules | `signoff_full`, `ir_macro_grid` (section 5) |
| DRC and LVS of the GDS | no marker beyond a stock block's, every pin on its net | DRC 3 of 3 items (0 judged markers on 114 windows), LVS 7 of 7, also on the new grid | `signoff_full`, `ir_macro_grid` |
| Crossings, equivalence, RTL match | every crossing listed, netlist equal to RTL | crossings 12 of 12, equiv 6 of 6, rtl 7 of 7 | `signoff_full` |
| Insertion delay per domain (SS, OCV) | at most 350 ps | core_clk 254.0 ps with the SRAM clock pins, other clocks 68.1 to 103.0 ps | `ir_macro_grid` (section 5), `make clock_check` |
| Skew per domain, SRAM pins included | at most 80 ps | core_clk 41.5 ps, other clocks 2.2 to 17.1 ps | `ir_macro_grid` (section 5), `make clock_check` |
| Gray pointer buses | spread at most 200 ps, at most 1.0 ns from source flop to first synchronizer | spread 4.8 to 14.8 ps, delay 135.9 to 147.2 ps | `ir_macro_grid` (section 5), `make clock_check` |
| SLVT share of cells | at most 32% | 1.99% of 103,612 cells | `ir_macro_grid` (section 5), `make cell_check` |
| Static IR drop per rail | at most 2% | 2.83% VDD and 2.18% VSS in `signoff_full` (fail); 1.04% and 0.88% after the grid change | `signoff_full`, `ir_macro_grid` |
| Throughput, workload run at +-100 ppm | at least 621.9 line words per us | 622.08 | `signoff_full` (bench) |
| Elastic buffer at +-100 ppm | no overflow or underflow | occupancy 1 to 1 word of 8 on every lane, no overflow | `make elastic` (workload run) |
| Pointer byte to event record | at most 8 core cycles | 8 cycles, worst of 1,440 records | `make latency` |
| Starting utilization, outline | 52%, 1.3 times as tall as wide | 52.3%, 1.300 | `make check-floorplan` |
| Scan | 16 chains shift on the final netlist, a buffer at every port | 16 of 16 chains, a swapped link fails its chain; electrical 13 of 13 items | `make scan SCAN_STAGE=final`, `ir_macro_grid` (section 5) |
| Control outputs after reset | never unknown | known for 2,240 cycles after reset | `make xcheck` |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 22 checks pass, gatesim, ir and electrical fail, bench, coverage and mutants open | `signoff_full` |

The whole sign-off run `signoff_full` ended `SIGNOFF FAIL` with 22 checks
passed. Bench, coverage and mutants are open on the listed bench run at the
specification's known limit, which also fails gatesim on both netlists. The
static drop failed at the AU-4 context SRAM (fixed by `ir_macro_grid`), and
the electrical check found 11 scan_out ports without a port buffer (fixed in
the stitching stage, electrical 13 of 13 items on the committed flow).
Neither fix has had a whole run yet; `runs/signoff.csv` holds the figures of
`signoff_full`.

## Open items

The items below are open. Those that a check fails are also listed, with
their figures, in `signoff/pending`.

- The bench run with the even and odd AU-4 pointers 21 apart fails: the
  deep lanes reach 1,023 of 1,024 words and overflow, a known limit of the
  specification (design review, second review case 1). Each TU-12 context bank
  is single-ported and split by AU-4 parity, so this burst needs more bank
  bandwidth or a deeper deskew buffer than the memory list provides.
- Mutants, coverage and the gate-level runs of that run cannot pass while it
  fails. The eleven bench runs take 383 s of simulation on six jobs against
  an aim of 40 s, and the gate-level runs about 400 s each, so a whole
  sign-off run takes about three hours.
- The design is larger than planned: about 85,000 cells after synthesis at
  32 demap channels against 50,000 placed instances (specification, section 1.3).
- The power grid change and the scan_out port buffers of run `ir_macro_grid`
  were judged by partial runs of the sign-off command, not by a whole run.
- Line and branch coverage has not been measured (see above), so the RTL
  froze at 7c1320c without it.
- `make signoff` has not run end to end in one call. Each of its steps was
  run on its own: the flow and the whole sign-off run in records
  `final_flow` and `signoff_full`, the own checks and their failing cases by
  their make targets.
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
