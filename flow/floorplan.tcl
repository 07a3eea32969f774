# ============================================================================
# floorplan.tcl
# Outline, rows and tracks from the synthesized area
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

# Flops count at the area of their scan twin, which replaces them after this
# stage, so the outline need not grow once scan is in.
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

set utilization 0.52
set aspect      1.3
set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set core_width  [expr {sqrt($core_area / $aspect)}]

# The east column stacks the demap buffer under a TU-12 bank, and the south
# strip holds four deskew buffers west of the banks, so the core can never be
# smaller than these two stacks, whatever the cells need.
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}
lassign [master_size fakeram7_2048x39] bank_width bank_height
lassign [master_size fakeram_256x64]   buffer_width buffer_height
set least_height [expr {$bank_height + $buffer_height + 8.0}]
set least_width  [expr {4 * $buffer_width + 2 * 12.0 + 4.0 + 8.0 + 2 * $bank_width + 22.0}]
set core_width   [expr {max($core_width, $least_width, $least_height / $aspect)}]
set core_height  [expr {$core_width * $aspect}]

# Snap to whole sites and rows; the margin leaves the pins room outside the rows.
set site_width  0.054
set row_height  0.270
set margin      2.16
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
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
