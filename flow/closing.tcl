# ============================================================================
# closing.tcl
# Corners, clock wires and reports after the tree
# ============================================================================

source flow/settings.tcl
source tools/pnr_options.tcl

# ============================================================================
# Slow and fast corners
# ============================================================================

# The macros have a typical view only, which serves both corners under the
# wider derate of the SDC.
proc read_corner_libraries {} {
  global lib_dir macros
  define_corners slow fast
  foreach {corner suffix} {slow SS fast FF} {
    foreach vt {LVT RVT SLVT} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${suffix}_nldm_220122.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${suffix}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${suffix}_nldm_211120.lib.gz
    }
    foreach macro $macros {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
  }
}

proc open_corner_stage {} {
  read_corner_libraries
  read_db $::env(STAGE_INPUT)
}

# The port budgets of the SDC count from the mean arrival at the port
# registers once the tree stands, so the SDC is read with the flag set.
proc read_tree_timing {{mode flow}} {
  set ::clock_tree_built 1
  read_timing $mode
  set_clock_wires
}

# The platform's clock wire estimate is 51 ohm/um; the tree is routed on M5
# and above, which have about 19.
proc set_clock_wires {} {
  set_wire_rc -clock -layer M5
}

# ============================================================================
# Macros and clock gates on the clocks
# ============================================================================

# Clock pins of the macros, which the timer does not always count among the
# register clock pins (the regfiles' write clock).
proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" &&
          [get_property [sta::db_to_sta_pin $iterm] is_clock]} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc is_clock_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

proc clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_clock_gate $inst]} {
      lappend gates $inst
    }
  }
  return $gates
}

# Ids of the nets behind every clock gate, through the tree's buffers and
# inverters below it.
proc gated_nets {} {
  set seen {}
  set queue {}
  foreach gate [clock_gates] {
    set net [[$gate findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend queue $net
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
      if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $seen
}

# ============================================================================
# Clock arrivals
# ============================================================================

# One line per clock: late arrivals at the slow corner over its flop and
# macro clock pins, gated ones included, the largest being the insertion
# delay and the spread the skew. A gate's own clock pin is no sink: it is
# clocked ahead of its flops by design, so its arrivals are listed apart and
# count in neither figure. A sink that the clock does not reach is counted
# as unmeasured, as happens to gated flops when a gate is held open.
proc measure_clock_trees {report} {
  set columns {kind name sinks macros gated min_ps max_ps spread_ps macro_min macro_max
    gated_min gated_max gates gate_min gate_max unmeasured}
  set layout "%-5s %-40s %6s %6s %6s %8s %8s %9s %10s %10s %10s %10s %6s %9s %9s %10s"
  set lines [list [format $layout {*}$columns]]

  set macro_pins [lmap iterm [macro_clock_pins] {sta::db_to_sta_pin $iterm}]
  set behind_gates [gated_nets]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set pins {}
    set gate_pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[is_clock_gate [[sta::sta_to_db_pin $pin] getInst]]} {
        lappend gate_pins $pin
      } else {
        lappend pins $pin
      }
    }
    foreach pin $macro_pins {
      if {$clock in [lmap found [get_property $pin clocks] {get_name $found}] && $pin ni $pins} {
        lappend pins $pin
      }
    }
    foreach gate [clock_gates] {
      set pin [sta::db_to_sta_pin [$gate findITerm CLK]]
      if {$pin ni $gate_pins && $clock in [lmap found [get_property $pin clocks] {get_name $found}]} {
        lappend gate_pins $pin
      }
    }

    set arrivals {}
    set macro_arrivals {}
    set gated_arrivals {}
    set unmeasured 0
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        incr unmeasured
        continue
      }
      lappend arrivals $arrival
      set iterm [sta::sta_to_db_pin $pin]
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_arrivals $arrival
      }
      if {[dict exists $behind_gates [[$iterm getNet] getId]]} {
        lappend gated_arrivals $arrival
      }
    }
    set gate_arrivals {}
    foreach pin $gate_pins {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF"} {
        lappend gate_arrivals $arrival
      }
    }

    set figures {}
    foreach list {arrivals macro_arrivals gated_arrivals gate_arrivals} {
      if {[llength [set $list]]} {
        lappend figures [format %.1f [tcl::mathfunc::min {*}[set $list]]] \
          [format %.1f [tcl::mathfunc::max {*}[set $list]]]
      } else {
        lappend figures - -
      }
    }
    lassign $figures low high macro_low macro_high gated_low gated_high gate_low gate_high
    set spread -
    if {[llength $arrivals]} {
      set spread [format %.1f [expr {$high - $low}]]
    }
    lappend lines [format $layout clock $clock [llength $arrivals] [llength $macro_arrivals] \
      [llength $gated_arrivals] $low $high $spread $macro_low $macro_high $gated_low $gated_high \
      [llength $gate_pins] $gate_low $gate_high $unmeasured]
  }

  set text [join $lines \n]
  puts "Clock arrivals\n$text"
  set file [open $report w]
  puts $file $text
  close $file
}

# ============================================================================
# Clock gating checks
# ============================================================================

# Each gate against the flops behind it: their count, the buffers of its
# subtree, and how far the gate stands from their centre and from the
# farthest of them.
proc gate_placement_lines {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set rows {}
  set buffers 0
  foreach gate [clock_gates] {
    lassign [lrange [[$gate findITerm CLK] getAvgXY] 1 2] gate_x gate_y
    set queue [list [[$gate findITerm GCLK] getNet]]
    set flops {}
    while {[llength $queue]} {
      set queue [lassign $queue net]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[get_property [sta::db_to_sta_pin $iterm] is_register_clock]} {
          lappend flops [lrange [$iterm getAvgXY] 1 2]
        } elseif {![is_clock_gate $inst]} {
          incr buffers
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend queue [$output getNet]
            }
          }
        }
      }
    }
    if {![llength $flops]} {
      lappend rows [list [$gate getName] 0 0.0 0.0]
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set far 0.0
    foreach point $flops {
      lassign $point x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      set far [expr {max($far, (abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu))}]
    }
    set count [llength $flops]
    set centre [expr {(abs($sum_x / $count - $gate_x) + abs($sum_y / $count - $gate_y)) / double($dbu)}]
    lappend rows [list [$gate getName] $count $centre $far]
  }
  if {![llength $rows]} {
    return {}
  }

  set counts [lsort -integer [lmap row $rows {lindex $row 1}]]
  set by_centre [lsort -real -index 2 $rows]
  set by_far [lsort -real -index 3 $rows]
  set middle [expr {[llength $rows] / 2}]
  set empty [llength [lsearch -all -exact $counts 0]]
  return [list \
    [format "flops behind gates %d, per gate %d to %d (median %d), gates without flops %d,\
      buffers below gates %d" [::tcl::mathop::+ {*}$counts] [lindex $counts 0] [lindex $counts end] \
      [lindex $counts $middle] $empty $buffers] \
    [format "gate to the centre of its flops: median %.1f um, worst %.1f um (%s)" \
      [lindex $by_centre $middle 2] [lindex $by_centre end 2] [lindex $by_centre end 0]] \
    [format "gate to its farthest flop: median %.1f um, worst %.1f um (%s)" \
      [lindex $by_far $middle 3] [lindex $by_far end 3] [lindex $by_far end 0]]]
}

# Gates whose test enable scan_en reaches through buffers and inverters.
proc gates_on_scan_enable {} {
  set block [ord::get_db_block]
  set reached 0
  set seen {}
  set queue [list [[$block findBTerm scan_en] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_clock_gate $inst]} {
        incr reached [expr {[[$iterm getMTerm] getName] eq "SE"}]
        continue
      }
      set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
      if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $reached
}

# The setup and hold checks of every gate's enable (ENA) and test enable
# (SE) against its clock pin, which the libraries give as ordinary timing
# checks: the worst of each with its start point, and the full path of each.
proc report_gating_checks {stage} {
  set gates [clock_gates]
  set layout "%-10s %-5s %-6s %10s  %-50s %s"
  set lines [list "Clock gating checks after $stage, [llength $gates] gates" \
    [format $layout pin check corner slack_ps gate start]]
  set worst {}
  foreach pin_name {ENA SE} {
    set pins [get_pins -quiet [lmap gate $gates {format "%s/%s" [$gate getName] $pin_name}]]
    foreach {check delay corners} {setup max slow hold min {slow fast}} {
      foreach corner $corners {
        set found [find_timing_paths -to $pins -path_delay $delay -corner $corner \
          -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
        if {![llength $pins] || ![llength $found]} {
          lappend lines [format $layout $pin_name $check $corner - - -]
          continue
        }
        set path [lindex $found 0]
        foreach candidate $found {
          if {[$candidate slack] < [$path slack]} {
            set path $candidate
          }
        }
        set endpoint [get_full_name [get_property $path endpoint]]
        lappend lines [format $layout $pin_name $check $corner \
          [format %.1f [sta::time_sta_ui [$path slack]]] \
          [file dirname $endpoint] [get_full_name [get_property $path startpoint]]]
        lappend worst [list $endpoint $delay $corner]
      }
    }
  }

  lappend lines "" [format "test enables reached from scan_en through buffers and inverters: %d of %d" \
    [gates_on_scan_enable] [llength $gates]] {*}[gate_placement_lines] ""
  set text [join $lines \n]
  puts $text
  set report $::env(STAGE_OUTPUT).gating.rpt
  set file [open $report w]
  puts $file $text
  close $file
  foreach entry $worst {
    lassign $entry endpoint delay corner
    report_checks -to [get_pins $endpoint] -path_delay $delay -corner $corner \
      -fields {fanout cap slew} -digits 1 >> $report
  }
}

# ============================================================================
# Timing, cells and area
# ============================================================================

# Worst and total setup slack by path group over both corners, setup and hold
# by corner, cell count, area and the SLVT share, then the worst paths.
proc report_closing {stage} {
  set lines [list [format "%-12s %10s %12s" group wns_ps tns_ps]]
  set worst {}
  set total {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1] {
    dict set worst [$path path_group_name] [sta::time_sta_ui [$path slack]]
  }
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 0] {
    set group [$path path_group_name]
    set slack [sta::time_sta_ui [$path slack]]
    if {[dict exists $total $group]} {
      set slack [expr {[dict get $total $group] + $slack}]
    }
    dict set total $group $slack
  }
  foreach group [lsort [dict keys $worst]] {
    set tns [expr {[dict exists $total $group] ? [dict get $total $group] : 0.0}]
    lappend lines [format "%-12s %10.1f %12.1f" [string map {" " _} $group] [dict get $worst $group] $tns]
  }

  lappend lines "" [format "%-12s %10s %12s %10s %12s" corner setup_wns setup_tns hold_wns hold_tns]
  foreach corner {slow fast} {
    lappend lines [format "%-12s %10.1f %12.1f %10.1f %12.1f" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }

  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set cells 0
  set slvt  0
  set area  0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] ||
        [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  lappend lines "" [format "cells %d, cell area %.1f um2, SLVT %d (%.1f %%)" \
    $cells $area $slvt [expr {100.0 * $slvt / max($cells, 1)}]]
  lappend lines [format "clock gates %d" [llength [clock_gates]]]

  set text [join $lines \n]
  puts "Timing after $stage\n$text"
  set report $::env(STAGE_OUTPUT).timing.rpt
  set file [open $report w]
  puts $file $text
  close $file
  report_checks -path_delay max -group_path_count 40 -format end >> $report
  report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
  report_checks -path_delay min -group_path_count 20 -format end >> $report
  report_checks -path_delay min -group_path_count 2 -fields {fanout cap slew} -digits 1 >> $report
  report_clock_skew >> $report
  report_clock_latency >> $report
  report_gating_checks $stage
}
