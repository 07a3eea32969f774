# ============================================================================
# scan_netlist.tcl
# Stitched netlist and traced chain table for simulation
# ============================================================================

source flow/settings.tcl

read_slow_libraries
read_db $::env(STAGE_INPUT)

set block [ord::get_db_block]

# ============================================================================
# Chain tracing
# ============================================================================

# Follows one chain from its scan_in pin through SI and QN of each flop to
# scan_out. A net that feeds no SI, or more than one, ends the trace.
proc trace_chain {chain} {
  global block scan_cell
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set visited {}
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} {
        return $flops
      }
    }
    if {[dict exists $visited [$net getName]]} {
      error "Scan: chain $chain loops back at [$net getName]"
    }
    dict set visited [$net getName] 1

    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"
          && [[[$iterm getInst] getMaster] getName] eq $scan_cell} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1} {
      error "Scan: chain $chain net [$net getName] feeds [llength $loads] scan inputs"
    }
    set flop [lindex $loads 0]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  error "Scan: chain $chain stops at an unconnected QN after [llength $flops] flops"
}

set chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  dict set chains $chain [trace_chain $chain]
}

# ============================================================================
# Against the stitching report
# ============================================================================

set report [open $::env(SCAN_CHAINS_REPORT)]
gets $report
set reported {}
while {[gets $report line] >= 0} {
  if {[llength $line] >= 3} {
    dict set reported [lindex $line 0] [list [lindex $line 1] [lindex $line 2]]
  }
}
close $report

set table [open $::env(SCAN_TABLE) w]
dict for {chain flops} $chains {
  if {![dict exists $reported $chain]} {
    error "Scan: chain $chain is missing from $::env(SCAN_CHAINS_REPORT)"
  }
  lassign [dict get $reported $chain] clock length
  if {$length != [llength $flops]} {
    error "Scan: chain $chain traced [llength $flops] flops, the report gives $length"
  }
  puts $table [format "%2d %-9s %5d" $chain $clock $length]
}
close $table
puts "Scan: 16 chains traced, lengths agree with the stitching report"

# ============================================================================
# Broken link
# ============================================================================

# SCAN_BREAK "CHAIN LINK" swaps the SI nets of flops LINK and LINK+1 of
# that chain. Flop LINK then shifts its own QN and drops out, so the chain
# is one flop shorter and of the opposite polarity.
if {[info exists ::env(SCAN_BREAK)] && [string trim $::env(SCAN_BREAK)] ne ""} {
  lassign [split [string map {: " "} $::env(SCAN_BREAK)]] chain link
  set flops [dict get $chains $chain]
  if {$link < 1 || $link + 1 >= [llength $flops]} {
    error "Scan: link $link is not inside chain $chain"
  }
  set first  [[lindex $flops $link] findITerm SI]
  set second [[lindex $flops [expr {$link + 1}]] findITerm SI]
  set first_net  [$first getNet]
  set second_net [$second getNet]
  $first disconnect
  $second disconnect
  $first connect $second_net
  $second connect $first_net
  puts "Scan: chain $chain links $link and [expr {$link + 1}] swapped\
    ([[lindex $flops $link] getName], [[lindex $flops [expr {$link + 1}]] getName])"
}

write_verilog -remove_cells [list $tap_cell] $::env(SCAN_NETLIST)
