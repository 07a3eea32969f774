..
   ============================================================================
   eco_context_write.rst
   Release 1.3: the gate-level ECO on the release 1.2 layout
   ============================================================================

==========================================
Run eco_context_write: the ECO stage
==========================================

1. Setup
========

The frozen sources (commit 252d2de, whose ``rtl/``, ``tb/``,
``constraints/``, ``flow/`` and ``design.json`` are those of df409a6) were
built from an empty build folder with ``make final gds views``, eight
threads. The synthesized netlist and the final DEF came out byte for byte
equal to those of run ``release_1_2``, and ``make base-check`` holds every
later build to their hashes (``eco/release_1_2.sha256``, written by
``make base-hashes``). The rebuilt base therefore has the figures of
``release_1_2``, as its final report gives them.

.. code-block:: text

   cells 83174, cell area 14870.2 um2, SLVT 1667 (2.0 %)
   slow     setup  27.9 ps  hold  38.1 ps   (flow mode, scan_en timed)
   fast     setup 184.6 ps  hold  13.0 ps
   wire     606,831 um after the timing ECO of the flow (eco stage)

``make eco-layout`` then ran ``eco/context_write.tcl`` on
``build/layout/final.odb`` with the flow's settings and eight threads, in
31 s. A first version ran on a copy of the ``release_1_2`` database at four
threads and gave the same changes, wire and slack.

2. Metal-only form
==================

The script counts the logic cells of the final netlist that load nothing or
whose inputs all come from tie cells. There are none
(``context_write.spares.rpt``), so release 1.2 holds no spare cell. Each of
``register_word[30:27]`` loads today from the word just read alone, through
the bank select of ``stage5_context``, and needs a two-way select on
``rbus_addr[0]`` that no cell of the layout provides. The ECO therefore adds
cells in all layers.

A metal-only form would have needed four spare AND-OR cells (AO22x1, or
another two-way select with both select polarities) placed within a few
microns of the four flops, with their inputs tied. Both polarities of
``rbus_addr[0]`` and the true polarity of ``rbus_wdata[30:27]`` already run
in that area, so no inverter would have been needed.

=====================  =========================  ==========================
Flop                   Flop at (um)               Select placed at (um)
=====================  =========================  ==========================
register_word[27]      114.804, 154.440           114.804, 154.710
register_word[28]      122.688, 156.060           122.688, 156.330
register_word[29]      124.254, 156.330           124.254, 156.060
register_word[30]      121.338, 156.060           121.392, 156.330
=====================  =========================  ==========================

3. Patch
========

For each bit b of 27 to 30 the script finds the flop
``u_tu12.register_word[b]$_DFF_P_`` and the net on its D pin, and puts an
AO22x1 (RVT, as the AND-OR cells around it) in front of it. The select's
inputs are found by tracing the outputs of the port registers
``u_registers.rbus_addr[0]`` and ``u_registers.rbus_wdata[b]`` through
buffers and inverters, with their parity, and taking the net of the right
polarity whose driver is nearest to the flop.

.. code-block:: text

   bit 27: u_tu12.context_write_next_27 = net351 ? _050886_ : net4361 (net353 low)
   bit 28: u_tu12.context_write_next_28 = net351 ? _050887_ : net4298 (net353 low)
   bit 29: u_tu12.context_write_next_29 = net351 ? _050888_ : net4304 (net353 low)
   bit 30: u_tu12.context_write_next_30 = net351 ? _050889_ : net4318 (net353 low)

The new cells are placed on their flops, the fillers within 3 um are lifted,
every other cell is locked, and legalizing moved the four cells by at most
0.3 um. The 20 fillers that the new cells cover stay out, the others go back
with their names and places, and four new fillers take the gaps left. No
other cell moved, which the script checks. Only the 14 nets whose connections
changed lose their wires, and the router cleared them in one pass with no
violation left.

4. Results
==========

The changes are given below, from ``context_write.changes.rpt`` and the
router's log.

============================== =========
Figure                         Value
============================== =========
cells added                    4 (AO22x1_ASAP7_75t_R)
cells removed                  0
fillers covered and removed    20
fillers added in the gaps      4
nets rerouted by the script    14
wire of those nets before      307.6 um
wire of those nets after       475.8 um
whole wire, before and after   606,831 um, 606,999 um
router violations              0
============================== =========

The slack of every path into the four D pins, before and after, is given
below (extracted, flow mode). Setup stays above 790 ps, and hold grows, since
the select adds a stage.

===== ======= ======= ========= ========
Bit   Check   Corner  Before    After
===== ======= ======= ========= ========
27    setup   SS      844.5     810.7
27    hold    SS      106.5     130.8
27    hold    FF       42.4      56.3
28    setup   SS      833.7     799.0
28    hold    SS      113.7     131.4
28    hold    FF       47.5      57.5
29    setup   SS      828.6     793.6
29    hold    SS       99.1     131.3
29    hold    FF       39.0      54.8
30    setup   SS      830.7     796.3
30    hold    SS      105.9     131.4
30    hold    FF       42.2      57.5
===== ======= ======= ========= ========

The worst slack of the block, the clock figures and the clock gating checks
are those of the base to the tenth of a picosecond: setup +27.9 ps (slow)
and hold +13.0 ps (fast) in flow mode, core_clk insertion 263.6 ps and skew
40.5 ps, worst gate enable setup +217.0 ps. The cells are 83,178.

The picture shows the area of the four selects with only the rerouted nets
drawn (``make eco-picture``).

.. image:: eco_context_write_area.png
   :width: 500

5. Sign-off checks on the ECO stage
===================================

``signoff run signoff/ptr_analyzer_eco.toml --only frozen`` against the
final DEF of the base:

.. code-block:: text

   FAIL  frozen       6 of 7 items passed, 290 s
           pass placement: 0 changes
           pass clock_tree: 0 changes
           ...
           fail listed: 1 frozen.except names that match no change: FILLER_*
   figures: cells_added=4 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=15

The check leaves fillers out, so the exception for the removed fillers
matched nothing and was dropped. It counts 15 rerouted nets: the router also
rewired one neighbour, ``_058131_``, to clear a spacing conflict in its first
pass. The goals of the ECO configuration bound the figures at 4 cells added,
none removed, moved or resized, and 16 nets rerouted.
