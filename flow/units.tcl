# ============================================================================
# units.tcl
# Cell count and area of each top-level unit
# ============================================================================

source flow/settings.tcl
read_physical_libraries
read_verilog $::env(NETLIST)
link_design $top

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# A unit is the first level of an instance name; the lanes count as one unit
# per lane and per module (g_lane[N].u_elastic).
set counts {}
set areas  {}
set flops  {}
set gates  {}
set macro_count 0
set macro_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    incr macro_count
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set parts [split [string map {\\ {}} [$inst getName]] .]
  if {[llength $parts] == 1} {
    set unit (top)
  } elseif {[string match g_lane* [lindex $parts 0]] && [llength $parts] > 2} {
    set unit [join [lrange $parts 0 1] .]
  } else {
    set unit [lindex $parts 0]
  }
  foreach table {counts flops gates} {
    if {![dict exists [set $table] $unit]} {
      dict set $table $unit 0
    }
  }
  if {![dict exists $areas $unit]} {
    dict set areas $unit 0.0
  }
  dict incr counts $unit
  if {[$master getName] eq $flop_cell} {
    dict incr flops $unit
  }
  if {[string match ICG* [$master getName]]} {
    dict incr gates $unit
  }
  dict set areas $unit [expr {[dict get $areas $unit] + $area}]
}

set file [open $::env(UNITS_REPORT) w]
puts $file [format "%-28s %8s %8s %8s %12s" unit cells flops gates area_um2]
set total_cells 0
set total_flops 0
set total_gates 0
set total_area  0.0
foreach unit [lsort -dictionary [dict keys $counts]] {
  puts $file [format "%-28s %8d %8d %8d %12.1f" $unit [dict get $counts $unit] [dict get $flops $unit] \
    [dict get $gates $unit] [dict get $areas $unit]]
  incr total_cells [dict get $counts $unit]
  incr total_flops [dict get $flops $unit]
  incr total_gates [dict get $gates $unit]
  set total_area [expr {$total_area + [dict get $areas $unit]}]
}
puts $file [format "%-28s %8d %8d %8d %12.1f" "total cells" $total_cells $total_flops $total_gates $total_area]
puts $file [format "%-28s %8d %8s %8s %12.1f" macros $macro_count - - $macro_area]
close $file
