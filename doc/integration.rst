=================================
Captivator-PTR chip integration
=================================

1 Design
========

Captivator-PTR (``ptr_analyzer``) is one flat hard block in ASAP7. It takes
four STM-16 lines from the SerDes quad, sends selected VC-12s to the pattern
analyzer, reports events and counts, and is managed through a register port.
It has six clock domains, ten SRAM macros, 307 signal pins on the south and
west edges, and its supplies on M9 straps. The ports, registers and outcomes
are specified in doc/interface.rst, and the derivation of the sizes below in
doc/specification.rst.

The block is **not signed off**. Its whole sign-off run (``release_1_5``)
ends ``SIGNOFF OPEN`` on one bench run at a known limit of the
specification, and section 10 lists what is still open.

Release 1.1 adds 474 integrated clock gates inside the block (specification,
section 8.2). They change no port, pin, budget or outline. They change the
clock insertion delay (section 4.2), the scan enable's load (section 7) and
the power (section 8).

Release 1.2 changes no port, pin, budget or outline either. It widens the
AU-4 row enables (specification, section 8.2), holds the port buffers in
timing repair and adds the typical-corner views (section 11).

Release 1.4 makes a register write to a TU-12 context exact in all 39 bits
and repairs five faults seen at the ports (section 12). The block is laid
out again from the same floorplan, pin plan, power grid and clock plan, so
the outline, pins, port budgets and scan chains' clocks stay as they are,
and the placement, clock trees and figures are those of its own layout.

Release 1.5 repairs the choice of the V5s whose BIP-2 is not checked after
a change (specification, section 3.5) and makes every V byte a context
writer (specification, section 5.3). It changes no port, pin, budget or
outline. The block was laid out again by the same flow, and the figures below
are those of its own layout.

Every figure below names the run or build that measured it.
``release_1_5`` is ``make signoff`` in one call from a clean clone of commit
73160a2. "Release build" names the database of that run. Release 1.5 is that
commit with the repairs of two own checks (5341b3a), which change no input of
the layout, and run ``checks_1_5`` repeats those two checks and the timing
views on the release build at 5341b3a. ``release_1_2`` is the same call at release 1.2 (commit df409a6),
``release_1_1_run2`` at release 1.1 (commit 4aaf967) and ``release_1_0`` at
release 1.0 (commit e72e721), without clock gates. ``signoff_full`` is the
first whole sign-off run, on the layout of run ``final_flow``, before the
grid change. The figures of release 1.4 are in record ``release_1_4``.

2 Outline and pins
==================

2.1 Outline
-----------

The outline is a rectangle 1.3 times as tall as wide, fixed at the RTL
freeze. It was derived once for a starting utilization of 52%, with every
flop counted at its scan twin's area (specification, section 7.1). The core
sits 2.16 um inside the die edge on every side, which leaves the pins room
outside the rows. The sizes are given below.

==========================  ======================  =====================
Figure                      Value                   Source
==========================  ======================  =====================
die (block outline)         202.068 x 261.360 um    release build
die area                    52,812.5 um2            release build
core                        197.748 x 257.040 um    release build
core area                   50,829.1 um2            release build
core offset from die edge   2.16 um                 ``flow/floorplan.tcl``
starting utilization        49.4%                   release build
cells, SLVT share           88,298, 1.95%           release build
==========================  ======================  =====================

The abstract view uses the die as its outline, with its origin at the lower
left corner.

2.2 Pin sides and neighbours
----------------------------

The SerDes quad and the pattern analyzer abut the south edge, so the lane,
demap and event pins sit there in their neighbours' order. The west edge
holds the clocks and resets, the register port and scan. The north and east
edges have no pins. Signal pins are 0.084 um long at the die edge, on M5 on
the south edge and on M4 on the west edge, each on a track of its layer. The
groups are given below, from west to east on the south edge and from south to
north on the west edge, as the release build placed them.

=======  ====================  =====  =====  ========================  ===========
Edge     Group                 Pins   Layer  Span (um)                 Neighbour
=======  ====================  =====  =====  ========================  ===========
south    lane 0                20     M5     x = 4.716 to 32.604       SerDes quad
south    lane 1                20     M5     x = 36.060 to 63.900      SerDes quad
south    lane 2                20     M5     x = 67.356 to 95.244      SerDes quad
south    lane 3                20     M5     x = 98.700 to 126.540     SerDes quad
south    demap                 41     M5     x = 129.660 to 156.108    pattern
                                                                       analyzer
south    event                 66     M5     x = 156.780 to 199.740    pattern
                                                                       analyzer side
west     clocks and resets     4      M4     y = 79.404 to 85.260      chip clock
                                                                       and reset
west     register port         83     M4     y = 94.668 to 192.828     management
west     scan                  33     M4     y = 204.588 to 250.188    test access
=======  ====================  =====  =====  ========================  ===========

Within each group the pins follow the order below, and bus bits run in
ascending order (bit 0 first).

=================  =============================================================
Group              Order
=================  =============================================================
lane N             ``rx_clkN``, ``rx_rstN_n``, ``lineN_valid``, ``lineN_lock``,
                   ``lineN_data[0]`` to ``lineN_data[15]``
demap              ``demap_valid``, ``demap_ready``, ``demap_channel[0]`` to
                   ``[6]``, ``demap_data[0]`` to ``[31]``
event              ``event_valid``, ``event_ready``, ``event_record[0]`` to
                   ``[63]``
clocks and resets  ``core_clk``, ``core_rst_n``, ``mgmt_clk``, ``mgmt_rst_n``
register port      ``reg_req``, ``reg_write``, ``reg_addr[0]`` to ``[15]``,
                   ``reg_wdata[0]`` to ``[31]``, ``reg_ack``, ``reg_rdata[0]``
                   to ``[31]``
scan               ``scan_en``, then ``scan_in[n]`` and ``scan_out[n]`` for
                   each chain n from 0 to 15
=================  =============================================================

Note that ``rx_clkN`` enters with its lane's data at the south edge, while
``core_clk`` and ``mgmt_clk`` enter at the west edge. The pin positions are
set by the script from the die size, so a new outline moves them.

3 Power grid and layers
=======================

3.1 Layers
----------

Signals, the clock trees included, are routed on M1 to M7. M8 and M9 carry
only the power mesh, and the block's supply pins are its M9 straps. The
abstract view obstructs M1 to M9 over the whole outline, so no chip wire
crosses the block below the Pad layer. The chip reaches the supply pins from
above.

3.2 Straps
----------

The block's grid is given below (``flow/grid.tcl``, specification section 7.5).
The core grid covers the rows, and each macro has a grid of its own that
reaches its M4 supply pins. The macro grids end at each macro's halo of
0.54 um.

=======  ==========  ===========  ==========  =========  ==================================
Layer    Direction   Width (um)   Pitch (um)  Offset     Grid
=======  ==========  ===========  ==========  =========  ==================================
M1, M2   horizontal  0.018        0.27        rails      core, on the cell rails
M5       vertical    0.12         5.4         0.300      core
M6       horizontal  0.288        5.4         0.513      core
M7       vertical    0.544        5.4         2.0        core
M8       horizontal  1.6          10.8        4.0        core
M9       vertical    1.6          10.8        4.0        core, the supply pins
M5       vertical    0.12         2.16        1.0        every macro
M6       horizontal  0.288        2.16        0.5        AU-4 context and BIP-2 regfiles
=======  ==========  ===========  ==========  =========  ==================================

The pitch is that of one VDD and VSS pair. On M8 and M9 the two straps of a
pair are 1.6 um apart, edge to edge, and on M7 0.544 um. The M6 straps of the small macros connect to every
M7 strap that crosses them, which brought the static drop at the AU-4 context
under the limit (record ``ir_macro_grid``).

3.3 Supply pins
---------------

The block has 18 M9 straps per rail, each 1.6 um wide and running from
y = 2.151 to 259.209 um. The strap centres of the release build are given
below, in block coordinates.

=====  =================================================  ===========
Rail   Strap centres, x (um)                              Straps
=====  =================================================  ===========
VDD    9.36 + 10.8 k, k = 0 to 17 (9.36 to 192.96)         18
VSS    6.16 + 10.8 k, k = 0 to 17 (6.16 to 189.76)         18
=====  =================================================  ===========

The chip grid above these pins is the chip's share. It can drop V9 onto the
straps from horizontal straps on the Pad layer, or carry M9 straps on the
same x positions up to the outline. The static drop of section 8 is counted
from the M9 pins at their nominal voltage, so the chip's own drop down to
them adds to it.

4 Clocks
========

4.1 Clock inputs
----------------

Each clock has its own tree, built inside the block from its pin. The
``core_clk`` tree also clocks the twelve SRAM clock pins (two on each BIP-2
regfile). The clocks and their limits are given below.

==============  ==========  ====================  =========================
Clock           Period      Pin                   Limit (slow corner, OCV)
==============  ==========  ====================  =========================
``core_clk``    1.25 ns     west, M4              insertion 350 ps, skew 80 ps
``mgmt_clk``    5.0 ns      west, M4              insertion 350 ps, skew 80 ps
``rx_clk0..3``  6.429 ns    south, M5, per lane   insertion 350 ps, skew 80 ps
==============  ==========  ====================  =========================

Every clock must run while its domain is in reset. In shift mode every clock
pin is driven at 100 MHz.

4.2 Insertion delay
-------------------

The table below gives the insertion delay of each domain for balancing at the
top. The latest, earliest and skew columns are the late arrivals at the slow
corner (SS, 0.63 V, 100 C, 5% OCV) over every register and SRAM clock pin,
from the final clock report of the release build
(``build/layout/final.clock.rpt``, ``make clock_check``). In ``core_clk``
they include the 17,995 flip-flops behind the 474 clock gates. The gates' own
clock pins (135.2 to 201.7 ps) see an earlier clock by design and are not
counted. The shortest column is the smallest rising network latency over
both corners, from the clock latency section of the final timing report of
the same build (``build/layout/final.timing.rpt``).

==============  ======  ==========  ==========  =========  ===========  ==============
Clock           Sinks   Earliest    Latest      Skew       SRAM pins    Shortest, both
                        (ps)        (ps)        (ps)       (ps)         corners (ps)
==============  ======  ==========  ==========  =========  ===========  ==============
``core_clk``    24,795  217.9       262.3       44.4       231.9 to     121.5
                                                           247.3
``mgmt_clk``    92      107.9       116.9       9.0        none         58.5
``rx_clk0``     178     85.2        89.1        3.9        none         44.2
``rx_clk1``     178     88.4        90.6        2.2        none         46.1
``rx_clk2``     178     71.3        73.2        1.9        none         37.3
``rx_clk3``     178     85.0        90.6        5.6        none         43.9
==============  ======  ==========  ==========  =========  ===========  ==============

Release 1.1 had 258.7 ps of ``core_clk`` insertion and 40.6 ps of skew,
and release 1.0, without clock gates, 254.0 ps and 41.5 ps. The gated branches are one gate and one leaf deeper than
the free ones, and the tree now clusters each gate's flip-flops under one
leaf and drives the upper levels with BUFx16f (specification, section 8.1).

The line inputs are timed against the ``rx_clkN`` edge at the pin, because the
SerDes forwards each clock with its data. The rx insertion (at most 90.6 ps
above) therefore adds to their setup time and counts against their hold
margin. All other port budgets count from the mean clock arrival at the port
registers (section 5), which the timing models of section 11 carry.

5 Port budgets
==============

5.1 Functional mode
-------------------

The budgets of ``constraints/func.sdc`` are given below. The external delay is
the part of the period that the chip may use outside the block, counted from
the mean clock arrival at the port registers unless the note says otherwise.
Every minimum delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 34 14 18 34

   * - Ports
     - Clock
     - External
     - Note
   * - ``lineN_valid``, ``lineN_lock``, ``lineN_data``
     - ``rx_clkN``
     - 2.9 ns in
     - from the clock edge at the pin
   * - ``demap_valid``, ``demap_channel``, ``demap_data``
     - ``core_clk``
     - 0.55 ns out
     - 
   * - ``demap_ready``
     - ``core_clk``
     - 0.70 ns in
     - drives the output register's load enables
   * - ``event_valid``, ``event_record``
     - ``core_clk``
     - 0.50 ns out
     - 
   * - ``event_ready``
     - ``core_clk``
     - 0.75 ns in
     - drives the output register's load enables
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``mgmt_clk``
     - 2.5 ns in
     - 
   * - ``reg_ack``, ``reg_rdata``
     - ``mgmt_clk``
     - 2.5 ns out
     - 
   * - ``scan_in[10:0]``, ``scan_out[10:0]``
     - ``core_clk``
     - 0.5 ns each way
     - 40% of the period
   * - ``scan_in[11]``, ``scan_out[11]``
     - ``mgmt_clk``
     - 2.0 ns each way
     - 40% of the period
   * - ``scan_in[12 + N]``, ``scan_out[12 + N]``
     - ``rx_clkN``
     - 2.572 ns each way
     - 40% of the period
   * - ``scan_en``
     - none
     - none
     - held at 0 by case analysis, as the chip holds it. Only the layout
       flow times it, as a core_clk input of 0.5 ns bounded to 1.0 ns into
       the other domains, to bound its buffer tree
   * - ``core_rst_n``, ``mgmt_rst_n``, ``rx_rstN_n``
     - own domain
     - none
     - bounded to 1.0 ns to the first synchronizer stage, without a hold check

``scan_en`` must be held at 0 in functional mode. Every input is timed as
driven by BUFx4_ASAP7_75t_R and every output with a load of 4 fF, in both
modes.

5.2 Shift mode
--------------

In ``constraints/shift.sdc`` every clock runs at 10 ns and ``scan_en`` is held
at 1. Every port then has 4.0 ns (40% of the shift period) each way on the
clock of the logic behind it, as given below. The reset bounds are those of
the functional mode.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Ports
     - Clock
   * - ``lineN_valid``, ``lineN_lock``, ``lineN_data``, ``scan_in[12 + N]``,
       ``scan_out[12 + N]``
     - ``rx_clkN``
   * - ``demap_*``, ``event_*``, ``scan_in[10:0]``, ``scan_out[10:0]``
     - ``core_clk``
   * - ``reg_*``, ``scan_in[11]``, ``scan_out[11]``
     - ``mgmt_clk``

5.3 Timing met
--------------

The slack of the release build, on the sign-off command's own extraction,
is given below (run ``release_1_5``, release 1.2's in brackets from run
``release_1_2``).

=================================  =============================================
Figure                             Value
=================================  =============================================
setup, func, SS / TT / FF          +80.4 / +197.2 / +259.8 ps
                                   (+115.7 / +222.0 / +273.5 ps)
hold, func, SS / TT / FF           +37.6 / +21.8 / +11.8 ps
                                   (+37.2 / +22.0 / +12.5 ps)
setup, shift, SS / TT / FF         +469.9 / +643.9 / +740.2 ps
                                   (+488.4 / +656.6 / +749.9 ps)
worst setup path                   ``event_ready`` to
                                   ``u_events.event_record[63]`` (func SS)
clock gate enables                 setup +231.3 ps (func SS), hold +59.8 ps
                                   (func FF)
=================================  =============================================

6 Resets
========

Each domain has its own active-low reset pin, asynchronous at the pin and
synchronized by two flops in its own domain. Assertion and release each take
two edges of the domain's clock, and the pin must stay low for at least three
of them. No order between the six resets is required. Every clock must run
while its domain is in reset, and the elastic buffer of lane N is cleared by a
handshake that needs both ``rx_clkN`` and ``core_clk`` running. At power-up
the six resets can therefore be released together or in any order once all
clocks run.

The effect of each reset alone is given below, and doc/interface.rst
(section 10) gives the full outcome at the ports.

==================  ============================================================
Reset               Effect alone
==================  ============================================================
``rx_rstN_n``       lane N's input registers and elastic buffer write side are
                    reset and the buffer is cleared on both sides. The lane
                    behaves as a loss of lock (``EV_LOCK_LOST``), and reframes
                    after the reset. Registers and other lanes keep running.
``core_rst_n``      every unit on ``core_clk`` is reset, the elastic buffers
                    are cleared, and the TU-12 context is swept for 2,048
                    cycles (2.56 us) before the first word is issued. No
                    record or block leaves meanwhile, and register accesses
                    to a memory wait for its sweep.
``mgmt_rst_n``      only the register port handshake is reset. ``reg_ack``
                    falls, and an access in progress is not acknowledged.
==================  ============================================================

7 Scan
======

Every flop is a scan flop (SDFHx1), stitched by location into 16 chains that
start and end near the west scan pins. Each chain stays in one clock domain,
so no lockup latch is needed, and the flops behind one clock gate stay
together in a chain. Each ``scan_out`` pin is driven by its own BUFx2 beside
the pin. ``scan_en`` is also the test enable of the 474 clock gates, so every
gate is open while ``scan_en`` is 1 and the chip must change ``scan_en`` only
with the clocks stopped. It drives 26,061 pins through two buffer trees from
its pin: one of five levels to the 25,257 loads in ``core_clk``, the gates
included, and one of three levels to the 804 loads of the other clocks
(``build/layout/scan_stitch.log`` of the release build). The chains of the release build are given below
(``build/layout/scan_stitch.chains.rpt``).

=========  ==============  =====================  =======================  ========
Chains     Clock           Scan in                Scan out                 Flops
                                                                           each
=========  ==============  =====================  =======================  ========
0 to 10    ``core_clk``    ``scan_in[10:0]``      ``scan_out[10:0]``       2,253
11         ``mgmt_clk``    ``scan_in[11]``        ``scan_out[11]``         92
12 to 15   ``rx_clk0..3``  ``scan_in[15:12]``     ``scan_out[15:12]``      178
=========  ==============  =====================  =======================  ========

The 16 chains hold 25,587 flops. A load of the longest chain takes 2,253
shift cycles, 22.53 us at 100 MHz. ``make scan SCAN_STAGE=final`` passes all
16 chains on the final netlist of the release build, and the electrical
check of run ``release_1_5`` passes 13 of 13 items with
the port buffers in.

8 Power and static drop
=======================

The power of the block is given below. The functional mode is the sign-off
command's figure on the bench's workload run (four lines at full load) at
TT. Shift mode has no workload run, so its figure is a vectorless estimate
(``make shift_power``, ``flow/shift_power.tcl``) on the final database of the
release build: every clock at 10 ns, ``scan_en`` left free so that every
clock gate passes its clock, each gate output set to toggle with the clock,
and every other net and input toggling in half the cycles, as random scan
data does. The timer's parasitics are the layout tool's own extraction. The
macros count in it by their Liberty power alone. The stated 2 and 3 mW per
macro, which the functional figure adds at 800 MHz, would add about 2.8 mW
at the shift rate. An idle block has not been analysed.

=========================  ==================================  =============================
Mode                       Power                               Source
=========================  ==================================  =============================
func, workload run         67.9 mW, of it 49.2 mW SRAMs and    ``release_1_5``
                           5.0 mW clock
func, workload run,        90.1 mW, of it 49.2 mW SRAMs and    ``release_1_0``
no clock gates             12.3 mW clock
shift, estimate            16.8 mW, of it 6.3 mW flops,        ``make shift_power``, release
                           2.5 mW clock and 4.6 mW macros      build
=========================  ==================================  =============================

The static drop limit is 2% per rail, counted from the M9 pins. The figures
are given below. The SRAM power in both rests on the 2 mW and 3 mW per macro
of the specification (section 7.5) and on typical-only SRAM models, so the
drop figures are estimates.

=======  ==============================  ==========================  ======
Rail     ``signoff_full`` (old grid)     ``release_1_5``             Limit
=======  ==============================  ==========================  ======
VDD      2.83% (19.8 mV), fail, at the   1.05% (7.32 mV), at the     2%
         AU-4 context                    AU-4 context
VSS      2.18% (15.2 mV), fail, at the   0.88% (6.17 mV), at BIP-2   2%
         AU-4 context                    regfile 1
=======  ==============================  ==========================  ======

The drop of release 1.2 (run ``release_1_2``, 1.05% on VDD and 0.88% on VSS)
was within a hundredth of a millivolt of release 1.0's, because the SRAMs'
stated power, which the gates do not change, dominates it.

Current density is not judged by the sign-off command and has
not been checked.

9 Macros
========

The block holds ten macros of the kit's fakeram set, placed as given below
(release build, lower left corner in block coordinates). Every pin of them
is on M4 along one vertical edge.

.. list-table::
   :header-rows: 1
   :widths: 32 20 16 12 20

   * - Instance
     - Macro
     - Size (um)
     - Orientation
     - Lower left (um)
   * - ``u_deskew.g_buffer[0].u_sram``
     - fakeram_256x64
     - 16.72 x 42.0
     - MY
     - 4.158, 15.120
   * - ``u_deskew.g_buffer[1].u_sram``
     - fakeram_256x64
     - 16.72 x 42.0
     - R0
     - 32.832, 15.120
   * - ``u_deskew.g_buffer[2].u_sram``
     - fakeram_256x64
     - 16.72 x 42.0
     - MY
     - 53.568, 15.120
   * - ``u_deskew.g_buffer[3].u_sram``
     - fakeram_256x64
     - 16.72 x 42.0
     - R0
     - 82.296, 15.120
   * - ``u_demap.u_buffer``
     - fakeram_256x64
     - 16.72 x 42.0
     - R0
     - 183.168, 2.160
   * - ``u_tu12.g_bank[0].u_bank``
     - fakeram7_2048x39
     - 20.33 x 166.6
     - MY
     - 137.214, 90.720
   * - ``u_tu12.g_bank[1].u_bank``
     - fakeram7_2048x39
     - 20.33 x 166.6
     - R0
     - 179.550, 90.720
   * - ``u_bip2.g_bank[0].u_bank``
     - fakeregfile_64x64
     - 8.36 x 28.0
     - R0
     - 166.212, 92.880
   * - ``u_bip2.g_bank[1].u_bank``
     - fakeregfile_64x64
     - 8.36 x 28.0
     - MY
     - 162.540, 127.440
   * - ``u_au4.u_context``
     - fakeram7_64x28
     - 14.63 x 6.0
     - R0
     - 62.370, 142.560

Each macro has only a typical timing view. Its paths carry a 10% derate in
both modes, and every SRAM timing figure, the SRAM power and the drop at the
macros are estimates. The kit has no layout for these macros, so they are
black boxes in the GDS and in LVS, and the chip must merge their layouts
before tape-out.

10 Known misses
===============

The whole sign-off run of release 1.5 (``release_1_5``) passes every check but the four that the one bench run at the specification's known limit keeps open. The items
below are open, and those that a check fails are also listed in
``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Item
     - State
     - Source
   * - sign-off verdict
     - SIGNOFF OPEN: 23 checks pass (lock passed in the working tree); bench, coverage, mutants and gatesim are open on the listed run. Setup +80.4 ps, hold +11.8 ps,
       67.9 mW
     - ``release_1_5``
   * - bench run ``burst_offset`` (even and odd AU-4 pointers 21 apart,
       lanes 0 to 2 5,950 ns ahead)
     - fails at a known limit of the specification (section 6.2), with the
       overflow and its line events alone. The deep lanes fill, overflow and
       are realigned. The same burst, with context reads, passes up to a
       lead of 5,252 ns (816 words) and fails from 5,258 ns
     - ``release_1_5``, ``burst_offset_probe``
   * - gate-level runs
     - ``burst_offset`` fails on both netlists as it does on the RTL, with 7 errors, and the six other runs pass from all four starts
     - ``release_1_5``
   * - coverage and mutants
     - give no sign-off figure while ``burst_offset`` fails. Over the six
       passing runs, as lower bounds, on the RTL of release 1.5 with the
       bench at 03af542: coverage 4 of 4 items (lines 98.91%, branches
       97.65%), 27 of 30 mutants caught in the ``all`` draw against 26, and
       18 of 20 in the ``control`` draw against 14
     - ``coverage_every_copy``
   * - equivalence with release 1.0
     - the proof of the gated RTL against release 1.0's, gates read as
       enables, ends without an answer for the whole design. Unit by unit,
       all seven gated units are proved since the AU-4 row enables name
       every flag that writes a row (ea7b650), and the top differs from
       release 1.0 only by the ``scan_en`` connections. Both take the RTL of
       release 1.2, the last whose function is that of release 1.0
     - ``release_1_5``, ``equiv_units_1_2``
   * - bench time
     - 779 s of simulation against the aim of 40 s (160 s
       before the clock gates, run ``release_1_0``)
     - ``release_1_5``, ``bench_speed``, ``sim_profile_gates``
   * - second V5 after a cut that keeps the phase known
     - after an NDF or a new pointer of an AU-4 in NORMAL, or an
       ``AU4_STATE`` write, a TU-12 whose V5 lies after the cut in the VC-4
       of the cut has that V5 and its next one unchecked
     - specification, section 3.5
   * - V5 RDI
     - not reported
     - README
   * - SRAM timing
     - rests on typical-only views, so every SRAM path is an estimate
     - specification, section 5.1
   * - pointer byte to event record
     - 10 core cycles from the deskew buffer read to ``event_valid`` for a
       TU-12 record without contention (AU-4 7), against the
       specification's 8. Switch timing that assumes 8 cycles must allow 2
       more
     - ``release_1_5``, ``latency_buffer_read``, specification, section 4.3

The clock trees use SLVT buffers (specification, section 8.1, record
``cts_buffer_vt``), and ``scan_en`` is held by case analysis in both modes
(specification, section 2.2, record ``scan_en_case``).

11 Hand-off views
=================

The views are built from the final stage of a layout build and are not
committed. ``make gds`` writes the GDS and ``make views`` the rest, each from
the database of ``VIEW_STAGE`` and ``GDS_STAGE`` (both ``final``). The files of
the release build, written by ``make signoff`` in run ``release_1_5``
(commit 73160a2), are given below. Its timing models and SPEF files were
written again from the same layout at commit 5341b3a (run ``checks_1_5``),
whose timing views read the handed-off func SDC.

.. list-table::
   :header-rows: 1
   :widths: 36 40 12 12

   * - File
     - Content
     - Command
     - Run
   * - ``build/layout/final.gds``
     - layout, the kit's cells merged under the final DEF, SRAMs as black boxes
     - ``make gds``
     - release build
   * - ``build/views/ptr_analyzer.lef``
     - abstract: outline, 307 signal pins on M4 and M5, VDD and VSS on the M9
       straps, M1 to M9 obstructed
     - ``make views``
     - release build
   * - ``build/views/ptr_analyzer.v``
     - netlist without physical cells (taps and fillers left out)
     - ``make views``
     - release build
   * - ``build/views/ptr_analyzer_physical.v``
     - netlist with the physical cells and supply connections
     - ``make views``
     - release build
   * - ``build/views/ptr_analyzer_func.sdc``
     - mode func as sign-off reads it (``scan_en`` held at 0), with propagated
       clocks and the port budgets referred to internal clock pins
     - ``make views``
     - release build
   * - ``build/views/ptr_analyzer_shift.sdc``
     - mode shift (every clock at 10 ns, ``scan_en`` held at 1), with
       propagated clocks
     - ``make views``
     - release build
   * - ``build/views/ptr_analyzer_slow.lib``
     - timing model, SS, 0.63 V, 100 C
     - ``make views``
     - release build
   * - ``build/views/ptr_analyzer_typical.lib``
     - timing model, TT, 0.70 V, 25 C, the corner of chip power analysis
     - ``make views``
     - release build
   * - ``build/views/ptr_analyzer_fast.lib``
     - timing model, FF, 0.77 V, 0 C
     - ``make views``
     - release build
   * - ``build/views/ptr_analyzer_slow.spef``
     - parasitics, slow corner
     - ``make views``
     - release build
   * - ``build/views/ptr_analyzer_typical.spef``
     - parasitics, typical corner
     - ``make views``
     - release build
   * - ``build/views/ptr_analyzer_fast.spef``
     - parasitics, fast corner
     - ``make views``
     - release build

The three SPEF files come from the same extraction rules, because ASAP7 has
one set, and each corner is extracted in a session of its own. In the release
build they differ in a few hundred of about four million lines, in node
numbers and small coupling capacitances. The timing models are of mode func only, and each carries a
comment that its SRAM timing rests on typical-only macro views and is an
estimate. Their generator leaves out the path exceptions that end inside the block, so a
model may be tighter than the block itself. On the detailed routing stage of run ``final_flow``
the clock-to-output of ``event_valid`` was 502.8 ps slow and 292.1 ps fast.

``make views-check`` reads the views back in the static timer, one corner at
a time. It times the netlist with each corner's SPEF under the func SDC and
compares the worst setup and hold slack with the layout tool's own figures,
then times the Liberty model in a wrapper with the same ports and compares
its port paths with the netlist's. Differences above 1 ps fail. The timing
views are written from the handed-off func SDC, so both sides take the same
reference pins for the port budgets. The figures of the release build's
views, written from its layout at commit 5341b3a (run ``checks_1_5``), are
given below.

=======  =====================  ===========  ==============  ==========
Corner   Figure                 Timer (ps)   Against (ps)    Difference
=======  =====================  ===========  ==============  ==========
slow     netlist setup          109.9        110.0 layout    -0.1
slow     netlist hold           37.4         37.3 layout     +0.1
slow     model port setup       109.9        109.9 netlist   0.0
slow     model port hold        37.3         37.4 netlist    -0.1
typical  netlist setup          215.1        214.9 layout    +0.2
typical  netlist hold           18.6         18.6 layout     0.0
typical  model port setup       214.9        215.1 netlist   -0.2
typical  model port hold        18.6         18.6 netlist    0.0
fast     netlist setup          270.8        270.6 layout    +0.2
fast     netlist hold           9.4          9.4 layout      0.0
fast     model port setup       270.7        270.8 netlist   -0.1
fast     model port hold        9.4          9.4 netlist     0.0
=======  =====================  ===========  ==============  ==========

At every corner the netlist's worst setup path is ``event_ready`` to
``u_events.event_record[63]``. In run ``release_1_5`` (commit 73160a2) the
timing views still sourced ``constraints/func.sdc`` with one corner loaded,
which picked other reference pins, and the check failed there with the
layout tool 5.2 to 6.5 ps above the netlist in setup.

The models do not hold the 1,000 ps bound on the reset inputs
(``set_max_delay -ignore_clock_latency`` in the SDC), because their setup
arcs subtract the internal clock latency. Port by port at the slow corner, on
the views of the release 1.2 build, the model's reset slack was optimistic
against the netlist's by 189.2 ps on ``core_rst_n``, 77.4 ps on
``mgmt_rst_n`` and 42 to 53 ps on ``rx_rst0_n`` to ``rx_rst3_n``, and the
other 588 port and check pairs agreed within 0.7 ps. This comparison has not
been repeated on the views of release 1.5. A top level must bound the
reset inputs itself. The models have no arcs for ``scan_en`` and no shift
mode.

The views folder also holds ``func_slow.sdc``, ``func_typical.sdc`` and
``func_fast.sdc``. They are copies of the handed-off func SDC without its
driving cells, read only while the models are written, and are not views.

The layouts of the SRAM macros are not among the views, because the kit does
not provide them.

12 Register software since release 1.2
======================================

Releases 1.4 and 1.5 change what software sees in the cases below. No port,
register address or timing changes, and the outcomes are those of the port
interface.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Case
     - Release 1.2
     - Release 1.5
   * - half-0 write of a TU-12 context, pipeline leaving the TU-12 alone
     - bits [30:27] keep the entry's value
     - every bit of [31:0] is written, so a saved word written back restores
       the entry whole (port interface, section 6.4)
   * - half-0 write between a V1 and its V2
     - the V2 is decided from the received V1, and its record is sent in
       either order
     - the V2 is decided from the written V1 fields, so its record can
       change or not be sent (port interface, section 7)
   * - bit 31 of a TU-12 context word
     - a spare bit of the port, cleared by the pipeline's next write
     - pipeline state (the first V5 after a change is pending), written by
       a half-0 write like bits [30:0]
   * - ``AU4_STATE`` read and written back after the H4 of the current VC-4
     - the next VC-4 takes the written phase again, and its TU-12 bytes are
       taken at the wrong places
     - the phase that the H4 announced applies from the next J1, so a save
       and restore changes nothing
   * - TU-12 context read during an all-TU-12 burst
     - takes a free cycle ahead of the write queue, and back-to-back reads
       can overflow the deep lanes
     - waits while its bank's write queue holds an entry, so a read can wait
       longer in a burst
   * - read in flight when the core enters reset
     - can be acknowledged with 0
     - returns a value from before or after the reset. An answer that was
       already crossing is acknowledged at one of the first three
       ``mgmt_clk`` edges of the reset (port interface, section 10.3)
   * - B3, BIP-2 and REI after a break in a lane's words
     - counted over the cut VC-4 and VC-12s, and from bytes that are not V5
     - the first B3 and the first V5 of each TU-12 after the break are not
       checked, and the phase is unknown until the next H4
   * - first V5 after a TU-12 NDF or new pointer, with V2 decisions before it
     - its BIP-2 is checked
     - its BIP-2 is not checked, and its REI is counted. Every later V5 is
       checked, also after a repeat or jump of the H4 phase and after a
       justification that moves the V5
   * - V5 after a cut of the AU-4 (return from AIS or LOP, an NDF or a new
       pointer, an ``AU4_STATE`` write)
     - checked against a sum that the cut broke, so BIP-2 errors can be
       counted that were not sent
     - not checked while no whole VC-4 of its phase has passed since the cut
       (specification, section 3.5), and its REI is counted
