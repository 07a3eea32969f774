# ============================================================================
# checks.tcl
# Stops the flow on gaps in constraints, macros or supplies
# ============================================================================

source flow/settings.tcl
read_slow_libraries
read_db $::env(STAGE_INPUT)

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set faults {}

# ============================================================================
# Constraints that match nothing
# ============================================================================

# Each query of the SDC is watched; one that finds nothing is a fault.
set ::unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::watched_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::watched_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
read_timing
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query {}
  rename ::watched_$query ::$query
}
foreach entry $::unmatched {
  lappend faults "constraint matches nothing: $entry"
}

# ============================================================================
# Unconstrained endpoints
# ============================================================================

estimate_parasitics -placement
sta::with_output_to_variable unconstrained {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops
}
foreach line [split $unconstrained \n] {
  if {[string trim $line] ne ""} {
    lappend faults "timing: [string trim $line]"
  }
}

# ============================================================================
# Macros
# ============================================================================

set core [$block getCoreArea]
set site_width [expr {round(0.054 * $dbu)}]
set row_height [expr {round(0.270 * $dbu)}]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "macro $name is [$inst getOrient], not R0 or MY"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name leaves the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    lappend faults "macro $name is off the placement grid"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macro $name overlaps [$other getName]"
    }
  }
  lappend placed $inst
}

# ============================================================================
# Supplies
# ============================================================================

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend faults "grid $net: $message"
  }
}

# ============================================================================
# Verdict
# ============================================================================

set report [open $::env(CHECK_REPORT) w]
foreach fault $faults {
  puts $report $fault
}
close $report
if {[llength $faults]} {
  puts "Checks: [llength $faults] faults, listed in $::env(CHECK_REPORT)"
  exit 1
}
puts "Checks: constraints, macros and supplies clean"
