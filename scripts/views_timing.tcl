# ============================================================================
# views_timing.tcl
# Hand-off views read back in the static timer
# ============================================================================

set top     ptr_analyzer
set views   $::env(VIEWS_DIR)
set corner  $::env(VIEWS_CORNER)
set part    $::env(VIEWS_PART)
set output  $::env(VIEWS_OUTPUT)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $output

# One line a figure: views_slack CORNER PART PATHS CHECK PS
proc print_slack {paths check slack} {
  global corner part
  if {$slack eq ""} {
    set slack none
  } else {
    set slack [format %.1f $slack]
  }
  puts "views_slack $corner $part $paths $check $slack"
}

proc worst_slack_of {delay args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc lower {first second} {
  if {$first eq ""} {
    return $second
  }
  if {$second eq "" || $first < $second} {
    return $first
  }
  return $second
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc write_text {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

# SDC commands joined over their continuation lines
proc sdc_commands {path} {
  set commands {}
  foreach line [split [string map [list "\\\n" " "] [read_text $path]] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend commands $line
    }
  }
  return $commands
}

if {$part ni {netlist model}} {
  error "VIEWS_PART is netlist or model, not $part"
}
set sdc_func   $views/${top}_func.sdc
set references $output/references.tcl

# ============================================================================
# Netlist and parasitics
# ============================================================================

if {$part eq "netlist"} {
  set suffix [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${suffix}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${suffix}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${suffix}_nldm_211120.lib.gz
  }
  foreach macro $::env(MACROS) {
    read_liberty $lib_dir/$macro.lib
  }

  read_verilog $views/$top.v
  link_design $top

  # The layout tool timed and modelled every corner without input drivers,
  # and the drivers of the handed-off SDC name the slow library, so a copy
  # without them is read here.
  set kept [lsearch -all -inline -not -regexp [split [read_text $sdc_func] \n] {^\s*set_driving_cell\s}]
  write_text $output/netlist_func.sdc [join $kept \n]
  read_sdc $output/netlist_func.sdc

  read_spef $views/${top}_$corner.spef

  print_slack all setup [worst_slack_of max]
  print_slack all hold  [worst_slack_of min]

  set inputs  [all_inputs -no_clocks]
  set outputs [all_outputs]
  print_slack ports setup [lower [worst_slack_of max -from $inputs] [worst_slack_of max -to $outputs]]
  print_slack ports hold  [lower [worst_slack_of min -from $inputs] [worst_slack_of min -to $outputs]]
  report_checks -path_delay min_max -digits 1 > $output/netlist_paths.rpt

  # Clock arrival at each reference pin of the port budgets, late and early,
  # for the model part, whose block has no such pins.
  set lines {}
  foreach command [sdc_commands $sdc_func] {
    if {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $command -> name]} {
      set pin [get_pins $name]
      lappend lines [list dict set reference_arrival $name max [get_property $pin arrival_max_rise]]
      lappend lines [list dict set reference_arrival $name min [get_property $pin arrival_min_rise]]
    } elseif {[string match "*-reference_pin*" $command]} {
      error "reference pin not read: $command"
    }
  }
  write_text $references [join [lsort -unique $lines] \n]\n
}

# ============================================================================
# Liberty model in a wrapper
# ============================================================================

if {$part eq "model"} {
  read_liberty $views/${top}_$corner.lib

  # Wrapper with the ports of the handed-off netlist
  set declarations [regexp -all -inline -line {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} \
    [read_text $views/$top.v]]
  set names {}
  set lines {}
  foreach {line direction range name} $declarations {
    lappend names $name
    lappend lines "  $direction $range $name;"
  }
  set connections [join [lmap name $names {format "    .%s(%s)" $name $name}] ",\n"]
  write_text $output/wrapper.v [join [list \
    "module ${top}_wrapper ([join $names {, }]);" {*}$lines \
    "  $top block (\n$connections);" endmodule ""] \n]

  read_verilog $output/wrapper.v
  link_design ${top}_wrapper

  # ==========================================================================
  # Func SDC at the wrapper ports
  # ==========================================================================

  # A port budget with -reference_pin counts from the clock arrival at a
  # register of the block, which the model does not hold. That arrival, late
  # for -max and early for -min as the timer takes it, comes from the
  # netlist part and moves the budget, inputs later and outputs earlier.
  # Commands on pins or cells of the block, the input drivers, the SRAM
  # derates and current_design are left out. The global derate stays: the
  # model's clock-to-output arcs come without it and its checks with it.
  source $references
  set kept {}
  set dropped 0
  foreach command [sdc_commands $sdc_func] {
    if {[regexp {^(set_(input|output)_delay) ([-0-9.e]+) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
           $command -> name direction value before pin after]} {
      if {[regexp -all { -(max|min) } " $before $after "] != 1} {
        error "reference pin budget without one of -max and -min: $command"
      }
      regexp { -(max|min) } " $before $after " -> bound
      set arrival [dict get $reference_arrival $pin $bound]
      if {$direction eq "input"} {
        set value [expr {$value + $arrival}]
      } else {
        set value [expr {$value - $arrival}]
      }
      lappend kept "$name $value $before$after"
    } elseif {[string match "*-reference_pin*" $command]} {
      error "reference pin not read: $command"
    } elseif {[regexp {^(current_design|set_driving_cell)\s|get_(pins|cells|nets|lib_cells)} $command]} {
      incr dropped
    } else {
      lappend kept $command
    }
  }
  write_text $output/wrapper_func.sdc [join $kept \n]\n
  puts "wrapper SDC: [llength $kept] commands kept, $dropped left out"
  read_sdc $output/wrapper_func.sdc

  print_slack ports setup [worst_slack_of max]
  print_slack ports hold  [worst_slack_of min]
  report_checks -path_delay min_max -digits 1 > $output/model_paths.rpt
}
