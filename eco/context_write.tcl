# ============================================================================
# context_write.tcl
# Gate-level ECO: exact TU-12 context register writes
# ============================================================================

source flow/closing.tcl
open_corner_stage
read_tree_timing
set_layers

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set output $::env(STAGE_OUTPUT)
set bits   {27 28 29 30}

proc flop_of_bit {bit} {
  return [[ord::get_db_block] findInst "u_tu12.register_word\[$bit\]\$_DFF_P_"]
}

# ============================================================================
# Metal-only check
# ============================================================================

# A metal-only change needs unused gates already placed. A logic cell with no
# load on any output, or with every input on a tie cell, counts as one.
set spares {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match {FILLER*} [$master getName]] ||
      [string match {TAPCELL*} [$master getName]] || [string match {DECAP*} [$master getName]]} {
    continue
  }
  set loaded  0
  set outputs 0
  set inputs  0
  set live    0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      incr outputs
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        set loaded 1
      }
      continue
    }
    incr inputs
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && ![string match {TIE*} [[[$driver getInst] getMaster] getName]]} {
        set live 1
      }
    }
    if {[llength [$net getBTerms]]} {
      set live 1
    }
  }
  if {$outputs && (!$loaded || ($inputs && !$live))} {
    lappend spares "[$inst getName] [$master getName]"
  }
}
set file [open $output.spares.rpt w]
puts $file "logic cells without a load or with only constant inputs: [llength $spares]"
puts $file [join $spares \n]
close $file
puts "Metal-only check: [llength $spares] unused logic cells"

# ============================================================================
# Changed paths before the ECO
# ============================================================================

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# Worst setup slack at the slow corner and worst hold slack at both corners
# of every path into the changed flops' data pins.
proc changed_path_slack {stage} {
  set lines {}
  foreach bit $::bits {
    set pin [sta::db_to_sta_pin [[flop_of_bit $bit] findITerm D]]
    foreach {check delay corner} {setup max slow hold min slow hold min fast} {
      set path [lindex [find_timing_paths -to $pin -path_delay $delay -corner $corner] 0]
      lappend lines [format "%-8s %-3d %-6s %-5s %9.1f  %s" $stage $bit $check $corner \
        [sta::time_sta_ui [$path slack]] [get_full_name [get_property $path startpoint]]]
    }
  }
  return $lines
}

set slack_before [changed_path_slack before]

# ============================================================================
# Nets of the select
# ============================================================================

# Nets that carry a register's value or its complement, through the
# buffers and inverters behind its inverting output, with their parity.
proc register_nets {name} {
  set inst [[ord::get_db_block] findInst $name]
  set queue [list [[$inst findITerm QN] getNet] 1]
  set found {}
  while {[llength $queue]} {
    set queue [lassign $queue net parity]
    if {[dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] [list $net $parity]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set cell [lindex [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]] 0]
      if {$cell eq ""} {
        continue
      }
      set inverts [get_property $cell is_inverter]
      if {!$inverts && ![get_property $cell is_buffer]} {
        continue
      }
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet] [expr {$parity ^ $inverts}]
        }
      }
    }
  }
  return [dict values $found]
}

# The net of the wanted parity whose driver stands nearest to a point.
proc nearest_net {nets parity x y} {
  set best ""
  set best_distance 0
  foreach entry $nets {
    lassign $entry net net_parity
    if {$net_parity != $parity} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    error "no net of parity $parity"
  }
  return $best
}

set address_nets [register_nets {u_registers.rbus_addr[0]$_SDFFE_PP0P_}]

# ============================================================================
# Gate-level patch
# ============================================================================

# Each bit gets an AO22 in front of its flop: the word just read while
# rbus_addr[0] is high (a half-1 write), the port data while it is low.
global_route -start_incremental

set select_master [[ord::get_db] findMaster AO22x1_ASAP7_75t_R]
set touched {}
set added {}
foreach bit $bits {
  set flop [flop_of_bit $bit]
  lassign [$flop getLocation] flop_x flop_y
  set data_pin  [$flop findITerm D]
  set read_net  [$data_pin getNet]
  set write_net [nearest_net [register_nets "u_registers.rbus_wdata\[$bit\]\$_SDFFE_PP0P_"] 0 $flop_x $flop_y]
  set high_net  [nearest_net $address_nets 0 $flop_x $flop_y]
  set low_net   [nearest_net $address_nets 1 $flop_x $flop_y]

  set select [odb::dbInst_create $block $select_master "u_tu12.context_write_select_$bit"]
  set next   [odb::dbNet_create $block "u_tu12.context_write_next_$bit"]
  $data_pin disconnect
  $data_pin connect $next
  [$select findITerm Y]  connect $next
  [$select findITerm A1] connect $read_net
  [$select findITerm A2] connect $high_net
  [$select findITerm B1] connect $write_net
  [$select findITerm B2] connect $low_net
  $select setLocation $flop_x $flop_y
  $select setPlacementStatus PLACED
  lappend added $select
  foreach net [list $read_net $write_net $high_net $low_net] {
    dict set touched [$net getName] $net
  }
  puts [format "bit %d: %s = %s ? %s : %s (%s low)" $bit [$next getName] \
    [$high_net getName] [$read_net getName] [$write_net getName] [$low_net getName]]
}

# ============================================================================
# Placement in filler space
# ============================================================================

# Fillers within a few microns of each new cell are taken out, every other
# cell is locked, and legalizing then moves only the new cells. The fillers
# that the new cells do not cover go back as they were.
set window [expr {3 * $dbu}]
set centres [lmap select $added {$select getLocation}]
set lifted {}
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] filler_x filler_y
  foreach centre $centres {
    lassign $centre x y
    if {abs($filler_x - $x) <= $window && abs($filler_y - $y) <= $window} {
      lappend lifted [list [$inst getName] [[$inst getMaster] getName] $filler_x $filler_y [$inst getOrient]]
      odb::dbInst_destroy $inst
      break
    }
  }
}

set locked {}
set places {}
foreach inst [$block getInsts] {
  if {$inst in $added} {
    continue
  }
  dict set places [$inst getName] [$inst getLocation]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set moved 0
dict for {name place} $places {
  if {[[$block findInst $name] getLocation] ne $place} {
    incr moved
    puts "moved: $name"
  }
}
if {$moved} {
  error "legalizing moved $moved cells other than the new ones"
}

set removed_fillers {}
foreach filler $lifted {
  lassign $filler name master_name x y orient
  set master [[ord::get_db] findMaster $master_name]
  set covered 0
  foreach select $added {
    set box [$select getBBox]
    if {$x < [$box xMax] && $x + [$master getWidth] > [$box xMin] &&
        $y < [$box yMax] && $y + [$master getHeight] > [$box yMin]} {
      set covered 1
    }
  }
  if {$covered} {
    lappend removed_fillers $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# ============================================================================
# Routing of the changed nets
# ============================================================================

proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  return [$wire getLength]
}

set length_before 0
dict for {name net} $touched {
  set length_before [expr {$length_before + [wire_length $net]}]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach select $added {
  dict set touched [[[$select findITerm Y] getNet] getName] [[$select findITerm Y] getNet]
}
global_route -end_incremental
detailed_route -output_drc $output.drc.rpt -verbose 1 {*}$route_options

set length_after 0
dict for {name net} $touched {
  set length_after [expr {$length_after + [wire_length $net]}]
}

# ============================================================================
# Fill, supplies and database
# ============================================================================

filler_placement -prefix ECO_FILLER_ {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R
  FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

set added_fillers 0
foreach inst [$block getInsts] {
  if {[string match ECO_FILLER_* [$inst getName]]} {
    incr added_fillers
  }
}

# Extraction drops the router's patches, so the database is written first.
save_stage
write_verilog $output.v

# ============================================================================
# Extracted timing after the ECO
# ============================================================================

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
write_spef $output.spef
report_closing context_write
measure_clock_trees $output.clock.rpt

set file [open $output.changes.rpt w]
puts $file [format "cells_added %d\ncells_removed %d\nfillers_removed %d\nfillers_added %d\nnets_rerouted %d" \
  [llength $added] 0 [llength $removed_fillers] $added_fillers [dict size $touched]]
puts $file [format "wire_before_um %.1f\nwire_after_um %.1f" \
  [expr {double($length_before) / $dbu}] [expr {double($length_after) / $dbu}]]
foreach select $added {
  lassign [$select getLocation] x y
  puts $file [format "added %s %s %.3f %.3f" [$select getName] [[$select getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach name [lsort [dict keys $touched]] {
  puts $file "rerouted $name"
}
puts $file ""
puts $file [format "%-8s %-3s %-6s %-5s %9s  %s" stage bit check corner slack_ps start]
puts $file [join $slack_before \n]
puts $file [join [changed_path_slack after] \n]
close $file
puts "ECO changes\n[read [open $output.changes.rpt]]"
