# ============================================================================
# gray_report.tcl
# Per-bit timing of the Gray pointer buses
# ============================================================================

source flow/closing.tcl

# ============================================================================
# Slow corner
# ============================================================================

define_corners slow
read_slow_libraries
read_db $::env(STAGE_INPUT)
read_tree_timing

# Sign-off's on-chip variation is set again after the SDC, so that the table
# keeps it even if the SDC's derates change.
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ============================================================================
# Parasitics
# ============================================================================

# The timer takes the extraction only once it is read back as SPEF.
set output $::env(STAGE_OUTPUT)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $output.spef
read_spef -corner slow $output.spef

# ============================================================================
# Bits
# ============================================================================

# Each bit is timed on its bounded crossing path, which starts at the source
# flop's clock pin without latency. The clear and reset paths into the same
# pins fall in clock groups and are passed by. The arrival adds the latency
# at the source flop's clock pin.
set buses {}
foreach pin [get_pins -quiet "*.u_elastic.u_*_gray_sync.stage1*/D"] {
  if {![regexp {^(.+)\.stage1\[([0-9]+)\]} [get_full_name $pin] -> bus bit]} {
    continue
  }
  set delay {}
  foreach path [find_timing_paths -to $pin -path_delay max -group_path_count 4 -endpoint_path_count 4] {
    set arrival [sta::time_sta_ui [$path data_arrival_time]]
    if {[$path is_path_delay] && ($delay eq "" || $arrival > $delay)} {
      set delay $arrival
      set start [$path startpoint]
    }
  }
  if {$delay eq ""} {
    dict set buses $bus $bit {}
    continue
  }
  set source    [get_cells -of_objects $start]
  set clock_pin [get_pins -of_objects $source -filter "is_register_clock==1"]
  set latency   [get_property $clock_pin arrival_max_rise]
  dict set buses $bus $bit [list [string map {\\ {}} [get_full_name $source]] \
    [get_name [lindex [get_property $clock_pin clocks] 0]] $latency $delay [expr {$latency + $delay}]]
}

# ============================================================================
# Report
# ============================================================================

set spread_limit $::env(GRAY_MAX_SPREAD_PS)
set delay_limit  $::env(GRAY_MAX_DELAY_PS)
set row          "%4s  %-48s %-8s %10s %9s %11s"
set lines [list "Gray pointer buses of [file tail $::env(STAGE_INPUT)]" \
  "Corner slow, extracted parasitics, derate 0.95 early and 1.05 late" \
  [format "Limits: spread %.1f ps, source to synchronizer %.1f ps" $spread_limit $delay_limit]]
foreach bus [lsort -dictionary [dict keys $buses]] {
  lappend lines "" "bus $bus" [format $row bit source clock latency_ps delay_ps arrival_ps]
  set arrivals {}
  set delays   {}
  set missing  0
  set worst    {}
  foreach bit [lsort -integer [dict keys [dict get $buses $bus]]] {
    set figures [dict get $buses $bus $bit]
    if {![llength $figures]} {
      lappend lines [format $row $bit - - - - -]
      incr missing
      continue
    }
    lassign $figures source clock latency delay arrival
    lappend lines [format "%4d  %-48s %-8s %10.1f %9.1f %11.1f" $bit $source $clock $latency $delay $arrival]
    if {![llength $delays] || $delay > [tcl::mathfunc::max {*}$delays]} {
      set worst [list $bit $source]
    }
    lappend arrivals $arrival
    lappend delays $delay
  }

  if {$missing || ![llength $delays]} {
    lappend lines "summary  bits [dict size [dict get $buses $bus]]  missing $missing  verdict FAIL"
    continue
  }
  set spread  [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  set longest [tcl::mathfunc::max {*}$delays]
  set verdict [expr {$spread <= $spread_limit && $longest <= $delay_limit ? "PASS" : "FAIL"}]
  lappend lines [format "summary  bits %d  spread_ps %.1f  delay_max_ps %.1f  verdict %s  worst_bit %d %s" \
    [llength $delays] $spread $longest $verdict {*}$worst]
}
if {![dict size $buses]} {
  lappend lines "" "No Gray synchronizer found"
}

set text [join $lines \n]
puts $text
set file [open $output.gray.rpt w]
puts $file $text
close $file
