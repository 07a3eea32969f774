# ============================================================================
# floorplan.tcl
# Fixed outline, rows and tracks
# ============================================================================

source flow/settings.tcl

read_physical_libraries
read_slow_libraries
read_verilog $::env(NETLIST)
link_design $top

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Area to place
# ============================================================================

# Flops count at the area of their scan twin, which replaces them next
set scan_master [$db findMaster $scan_cell]
set scan_area   [expr {[$scan_master getWidth] * [$scan_master getHeight]}]
set cell_area   0
set macro_area  0
set flop_count  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] eq $flop_cell} {
    set cell_area [expr {$cell_area + $scan_area}]
    incr flop_count
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set cell_area  [expr {double($cell_area) / $dbu / $dbu}]
set macro_area [expr {double($macro_area) / $dbu / $dbu}]

# ============================================================================
# Outline
# ============================================================================

# The outline was fixed at the RTL freeze (52% starting utilization, 1.3 times
# as tall as wide), so a later RTL only raises the utilization inside it.
set core_width  197.748
set core_height 257.040
set margin      2.16
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

source $platform/openRoad/make_tracks.tcl
set_layers

# ============================================================================
# Report
# ============================================================================

set final_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Floorplan: cells %.1f um2 (%d flops at scan area), macros %.1f um2" \
  $cell_area $flop_count $macro_area]
puts [format "Floorplan: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f %%" \
  $core_width $core_height $die_width $die_height [expr {100 * $final_utilization}]]

save_stage
