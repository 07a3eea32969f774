# ============================================================================
# eco.tcl
# Timing ECO on the routed database
# ============================================================================

source flow/closing.tcl
open_corner_stage
read_tree_timing
set_layers

# ============================================================================
# Extracted timing before the ECO
# ============================================================================

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_closing eco_before_repair
file rename -force $::env(STAGE_OUTPUT).timing.rpt $::env(STAGE_OUTPUT).before_repair.rpt

# ============================================================================
# Cells before the repair
# ============================================================================

set block [ord::get_db_block]

proc cell_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}

proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

# ============================================================================
# Repair on extracted wires
# ============================================================================

# Fillers come out so that new and resized cells find room, and go back in
# once the placement is legal again.
remove_fillers
set before [cell_places $block]
set nets_before {}
foreach inst [$block getInsts] {
  dict set nets_before [$inst getName] [signal_nets $inst]
}

global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 10

# Cells that the repair left as they were are locked, so that legalizing
# moves only new and resized ones.
set repaired [cell_places $block]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $repaired $name] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Every net on a cell that was added, resized, moved or removed loses its
# wires and is routed again.
set after   [cell_places $block]
set changed {}
set removed {}
set touched {}
dict for {name place} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $place} {
    lappend changed $name
    foreach net [signal_nets [$block findInst $name]] {
      dict set touched $net 1
    }
  }
}
dict for {name nets} $nets_before {
  if {![dict exists $after $name]} {
    lappend removed $name
    foreach net $nets {
      dict set touched $net 1
    }
  }
}

set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
global_route -end_incremental

puts [format "ECO: %d cells added, resized or moved, %d removed, %d nets rerouted" \
  [llength $changed] [llength $removed] $rerouted]
set file [open $::env(STAGE_OUTPUT).changes.rpt w]
puts $file [format "cells_changed %d\ncells_removed %d\nnets_rerouted %d" \
  [llength $changed] [llength $removed] $rerouted]
foreach name [lsort $changed] {
  puts $file "changed $name [dict get $after $name]"
}
foreach name [lsort $removed] {
  puts $file "removed $name"
}
close $file

if {[llength $changed] || [llength $removed]} {
  detailed_route -output_drc $::env(STAGE_OUTPUT).drc.rpt -verbose 1 {*}$route_options
}

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# Extraction drops the router's patches, so the database is written first.
save_stage

# ============================================================================
# Extracted timing after the ECO
# ============================================================================

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_closing eco
measure_clock_trees $::env(STAGE_OUTPUT).clock.rpt
