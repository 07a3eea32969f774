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
# Clock arrivals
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

# One line per clock: late arrivals at the slow corner over its register and
# macro clock pins, the largest being the insertion delay and the spread the
# skew.
proc measure_clock_trees {report} {
  set lines [list [format "%-5s %-40s %6s %6s %8s %8s %9s %10s %10s" \
    kind name sinks macros min_ps max_ps spread_ps macro_min macro_max]]

  set macro_pins [lmap iterm [macro_clock_pins] {sta::db_to_sta_pin $iterm}]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set arrivals {}
    set macro_arrivals {}
    set pins [all_registers -clock $clock -clock_pins]
    foreach pin $macro_pins {
      if {$clock in [lmap found [get_property $pin clocks] {get_name $found}] && $pin ni $pins} {
        lappend pins $pin
      }
    }
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        continue
      }
      lappend arrivals $arrival
      if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        lappend macro_arrivals $arrival
      }
    }
    if {![llength $arrivals]} {
      lappend lines [format "%-5s %-40s %6d %6d %8s %8s %9s %10s %10s" clock $clock 0 0 - - - - -]
      continue
    }
    set low  [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set macro_low  -
    set macro_high -
    if {[llength $macro_arrivals]} {
      set macro_low  [format %.1f [tcl::mathfunc::min {*}$macro_arrivals]]
      set macro_high [format %.1f [tcl::mathfunc::max {*}$macro_arrivals]]
    }
    lappend lines [format "%-5s %-40s %6d %6d %8.1f %8.1f %9.1f %10s %10s" clock $clock \
      [llength $arrivals] [llength $macro_arrivals] $low $high [expr {$high - $low}] \
      $macro_low $macro_high]
  }

  set text [join $lines \n]
  puts "Clock arrivals\n$text"
  set file [open $report w]
  puts $file $text
  close $file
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
}
