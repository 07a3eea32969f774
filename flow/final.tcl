# ============================================================================
# final.tcl
# Hand-off database, extracted timing and Gray bus delays
# ============================================================================

source flow/closing.tcl
open_corner_stage
read_tree_timing
save_stage

# ============================================================================
# Extracted timing
# ============================================================================

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_closing final
measure_clock_trees $::env(STAGE_OUTPUT).clock.rpt

# ============================================================================
# Gray pointer buses
# ============================================================================

# Per bus at the slow corner: each bit's delay from its source flop on the
# bounded crossing path, which counts no clock latency, and its arrival at the
# first synchronizer stage, which adds the source flop's clock arrival. The
# reset paths into the same pins are left out.
set lines [list [format "%-40s %5s %10s %10s %9s %12s %s" \
  bus bits early_ps late_ps spread_ps delay_max_ps source]]
foreach lane {0 1 2 3} {
  foreach sync {u_write_gray_sync u_read_gray_sync} {
    set name "g_lane\[$lane\].u_elastic.$sync"
    set pins [get_pins -quiet "$name.stage1*/D"]
    set arrivals {}
    set delays {}
    set sources {}
    foreach pin $pins {
      foreach path [find_timing_paths -to $pin -path_delay max -corner slow] {
        if {![$path is_path_delay]} {
          continue
        }
        set source [[sta::sta_to_db_pin [$path startpoint]] getInst]
        set clock_pin [get_pins "[$source getName]/CLK"]
        set delay [sta::time_sta_ui [$path data_arrival_time]]
        lappend delays $delay
        lappend arrivals [expr {$delay + [get_property $clock_pin arrival_max_rise]}]
        lappend sources [string map {\\ {}} [$source getName]]
      }
    }
    if {![llength $pins] || [llength $delays] != [llength $pins]} {
      lappend lines [format "%-40s %5d %10s %10s %9s %12s %s" $name [llength $delays] - - - - -]
      continue
    }
    set early   [tcl::mathfunc::min {*}$arrivals]
    set late    [tcl::mathfunc::max {*}$arrivals]
    set longest [tcl::mathfunc::max {*}$delays]
    lappend lines [format "%-40s %5d %10.1f %10.1f %9.1f %12.1f %s" $name [llength $delays] \
      $early $late [expr {$late - $early}] $longest [lindex $sources [lsearch -exact $delays $longest]]]
  }
}
set text [join $lines \n]
puts "Gray buses\n$text"
set file [open $::env(STAGE_OUTPUT).gray.rpt w]
puts $file $text
close $file
