..
   ============================================================================
   place_scan_enable.rst
   Scan enable tree after stitching
   ============================================================================

============================================
Run place_scan_enable: the scan enable tree
============================================

1. Setup
========

Same partial RTL as the run place_crossings, with its fixes. The flow ran to
detailed placement with the 16 chains stitched.

2. Failure
==========

After detailed placement the worst paths in both core_clk and the bounded
crossings started at scan_en, which is timed in functional mode at 500 ps
(40% of core_clk) and reaches all 25,790 scan flops:

.. code-block:: text

   u_counters.au4_ring[4020]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L) 1149.60 1219.59  -69.98 (VIOLATED)
   u_mgmt_reset.stage2$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)        936.08 1115.37 -179.30 (VIOLATED)

   75   91.5  287.6  159.5 1110.8 ^ scan_en_leaf_11/Y (BUFx4_ASAP7_75t_L)

Two causes were found. The first tree cut the die into squares of 10 um, and
some squares held 75 flops for one BUFx4. And the timing-driven placer had
already buffered the whole scan_en net (rebuffer chains), so the tree was hung
below one of its branches and the rest was left driving nothing.

3. Fix
======

The placer now leaves the scan_en net whole (dont_touch) and drops its paths
from timing (case analysis 0, in that stage only). The stitching stage splits
the scan flops in halves across the longer side of their box until a group
has 24 or fewer, puts a BUFx4 at the centre of each group, joins the buffers in
groups of 12 under BUFx12f levels, and drives the top from a BUFx16f at the
pin. The leaf nets stay as built; the upper levels are left to repair, which
adds repeaters on their long wires (``repair_design -max_wire_length 60``).

4. Figures
==========

The table gives the detailed placement figures before the fix, with the
square tree and the root buffer, and with repair of the upper levels.

============================ ============ ============= ==============
Figure                       Square tree  Bisected tree Upper levels
                                                        repaired
============================ ============ ============= ==============
core_clk WNS (ps)            -70.0        -18.9         -35.0
core_clk TNS (ps)            -101,791.6   -167.3        -755.7
Bounded crossings WNS (ps)   -179.3       -48.9         -20.0
Bounded crossings TNS (ps)   -71,707.6    -13,157.7     -323.3
============================ ============ ============= ==============

The last column kept the repair, because the scan_en paths into the lanes fall
under the 1000 ps bound and the core_clk losses there come from the same
wire-length repair on logic nets, which later timing repair can recover. The
scan_en paths to lane 3, in the far south, stay the worst bounded paths.
