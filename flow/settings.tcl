# ============================================================================
# settings.tcl
# Platform files, corner and layers for every stage
# ============================================================================

set top       ptr_analyzer
set platform  $::env(PLATFORM_DIR)
set lib_dir   $platform/lib/NLDM
set macros    $::env(MACROS)
set sdc_func  constraints/func.sdc
set sdc_shift constraints/shift.sdc

# ============================================================================
# Slow corner libraries
# ============================================================================

proc read_slow_libraries {} {
  global lib_dir macros
  foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  }
  foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
  }
}

proc read_physical_libraries {} {
  global platform macros
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
}

# ============================================================================
# Stage input and output
# ============================================================================

proc open_stage {} {
  read_slow_libraries
  read_db $::env(STAGE_INPUT)
}

proc save_stage {} {
  write_db  $::env(STAGE_OUTPUT).odb
  write_def $::env(STAGE_OUTPUT).def
}

# The flow reads mode func with scan_en timed, so that repair also sees the
# shift paths; the hand-off views read each mode as sign-off does.
proc read_timing {{mode flow}} {
  global platform sdc_func sdc_shift
  switch $mode {
    flow  {
      set ::scan_enable_timed 1
      read_sdc $sdc_func
    }
    func  {
      set ::scan_enable_timed 0
      read_sdc $sdc_func
    }
    shift {
      read_sdc $sdc_shift
    }
  }
  source $platform/setRC.tcl

  # Repair keeps every flop an LVT SDFHx1, the scan twin that the swap put
  # in, and the platform's fractional sizes stay barred.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* ICG* SDFL* SDFHx2* SDFHx3* SDFHx4*
    SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_SL}
}

# ============================================================================
# Cells and layers
# ============================================================================

set site         asap7sc7p5t
set tap_cell     TAPCELL_ASAP7_75t_L
set flop_cell    DFFHQNx1_ASAP7_75t_L
set scan_cell    SDFHx1_ASAP7_75t_L

proc set_layers {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# Worst and total setup slack by path group (one a clock, and the bounded
# crossings), and the worst paths, into the stage's report file.
proc report_timing_summary {stage} {
  set report $::env(STAGE_OUTPUT).timing.rpt
  set worst {}
  set total {}
  set paths [concat \
    [find_timing_paths -path_delay max -group_path_count 1] \
    [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
  foreach path $paths {
    set group [$path path_group_name]
    set slack [sta::time_sta_ui [$path slack]]
    if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
      dict set worst $group $slack
    }
  }
  foreach path [lrange $paths [llength [dict keys $worst]] end] {
    set group [$path path_group_name]
    set slack [sta::time_sta_ui [$path slack]]
    dict set total $group [expr {([dict exists $total $group] ? [dict get $total $group] : 0.0) + $slack}]
  }
  set lines [list [format "%-12s %10s %12s" group wns_ps tns_ps]]
  foreach group [lsort [dict keys $worst]] {
    set tns [expr {[dict exists $total $group] ? [dict get $total $group] : 0.0}]
    lappend lines [format "%-12s %10.1f %12.1f" [string map {" " _} $group] [dict get $worst $group] $tns]
  }
  lappend lines [format "worst hold slack %.1f ps (ideal clocks)" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  set text [join $lines \n]
  puts "Timing after $stage\n$text"

  set file [open $report w]
  puts $file $text
  close $file
  report_checks -path_delay max -group_path_count 40 -format end >> $report
  report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
}
