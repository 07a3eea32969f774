# ============================================================================
# scan_netlist.tcl
# Netlist and traced chain table for scan simulation
# ============================================================================

source flow/settings.tcl

read_slow_libraries
read_db $::env(STAGE_INPUT)

set block [ord::get_db_block]

# ============================================================================
# Cell kinds
# ============================================================================

# Buffers and inverters are told by their Liberty function, so the tree,
# hold and repair buffers of every stage are passed whatever their names.
set kinds {}

proc kind_of {master} {
  global kinds
  set name [$master getName]
  if {![dict exists $kinds $name]} {
    set kind other
    set cell [get_lib_cells -quiet */$name]
    if {[llength $cell] == 1} {
      if {[get_property $cell is_buffer]} {
        set kind buffer
      } elseif {[get_property $cell is_inverter]} {
        set kind inverter
      }
    }
    dict set kinds $name $kind
  }
  return [dict get $kinds $name]
}

# ============================================================================
# Chain tracing
# ============================================================================

# Scan inputs and scan_out ports reached from NET through buffers and
# inverters, each as {kind object buffers inverters}.
proc reach {net} {
  global scan_cell
  set found {}
  set queue [list [list $net 0 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net buffers inverters
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1

    foreach bterm [$net getBTerms] {
      if {[string match "scan_out\\\[*" [$bterm getName]]} {
        lappend found [list port $bterm $buffers $inverters]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getName] eq $scan_cell} {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $inst $buffers $inverters]
        }
        continue
      }
      set kind [kind_of $master]
      if {$kind eq "other"} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] \
            [expr {$buffers + ($kind eq "buffer")}] [expr {$inverters + ($kind eq "inverter")}]]
        }
      }
    }
  }
  return $found
}

# Follows one chain from its scan_in pin to scan_out, flop by flop through
# SI and QN. Every step must reach exactly one scan input, or scan_out of the
# same chain and nothing else.
proc trace_chain {chain} {
  global block
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set visited {}
  set buffers 0
  set inverters 0
  while {$net ne "NULL"} {
    set found [reach $net]
    set inputs [lsearch -all -inline -index 0 $found flop]
    set ports  [lsearch -all -inline -index 0 $found port]
    if {[llength $inputs] == 0 && [llength $ports] == 1
        && [[lindex $ports 0 1] getName] eq "scan_out\[$chain\]"} {
      incr buffers   [lindex $ports 0 2]
      incr inverters [lindex $ports 0 3]
      return [list $flops $buffers $inverters]
    }
    if {[llength $inputs] != 1 || [llength $ports] != 0} {
      error "Scan: chain $chain net [$net getName] reaches [llength $inputs] scan inputs\
        and [llength $ports] scan outputs"
    }
    lassign [lindex $inputs 0] kind flop step_buffers step_inverters
    if {[dict exists $visited [$flop getName]]} {
      error "Scan: chain $chain loops back at [$flop getName]"
    }
    dict set visited [$flop getName] 1
    lappend flops $flop
    incr buffers   $step_buffers
    incr inverters $step_inverters
    set net [[$flop findITerm QN] getNet]
  }
  error "Scan: chain $chain stops at an unconnected QN after [llength $flops] flops"
}

# Whether a flop's clock passes a clock gate on its way from the port.
proc behind_gate {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL" && ![llength [$net getBTerms]]} {incr depth} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        return 1
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          set next [$input getNet]
        }
      }
      break
    }
    set net $next
  }
  return 0
}

set chains {}
set total_buffers 0
set total_inverters 0
for {set chain 0} {$chain < 16} {incr chain} {
  lassign [trace_chain $chain] flops buffers inverters
  dict set chains $chain [list $flops $buffers $inverters]
  incr total_buffers $buffers
  incr total_inverters $inverters
}

# ============================================================================
# Against the stitching report
# ============================================================================

# The report of the stitching stage names each chain's first and last flop.
# Later stages only add cells between flops, so these must still hold.
set report [open $::env(SCAN_CHAINS_REPORT)]
gets $report
set reported {}
while {[gets $report line] >= 0} {
  if {[regexp {^\s*(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)\s*$} $line -> chain clock length first last]} {
    dict set reported $chain [list $clock $length $first $last]
  }
}
close $report

set table [open $::env(SCAN_TABLE) w]
set total_gated 0
dict for {chain entry} $chains {
  lassign $entry flops buffers inverters
  if {![dict exists $reported $chain]} {
    error "Scan: chain $chain is missing from $::env(SCAN_CHAINS_REPORT)"
  }
  lassign [dict get $reported $chain] clock length first last
  if {$length != [llength $flops]} {
    error "Scan: chain $chain traced [llength $flops] flops, the report gives $length"
  }
  if {[[lindex $flops 0] getName] ne $first || [[lindex $flops end] getName] ne $last} {
    error "Scan: chain $chain runs from [[lindex $flops 0] getName] to [[lindex $flops end] getName],\
      the report gives $first to $last"
  }

  # Each flop passes QN on, so the chain inverts when flops and inverters
  # together are odd.
  set inverting [expr {($length + $inverters) % 2}]
  puts $table [format "%2d %-9s %5d %d" $chain $clock $length $inverting]
  set gated 0
  foreach flop $flops {
    incr gated [behind_gate $flop]
  }
  incr total_gated $gated
  puts [format "Scan: chain %2d %-9s %5d flops, %4d behind clock gates, %4d buffers, %3d inverters" \
    $chain $clock $length $gated $buffers $inverters]
}
close $table
puts "Scan: 16 chains traced through $total_buffers buffers and $total_inverters inverters,\
  $total_gated flops behind clock gates, lengths agree with the stitching report"

# ============================================================================
# Broken link
# ============================================================================

# SCAN_BREAK "CHAIN LINK" swaps the SI nets of flops LINK and LINK+1 of
# that chain. Flop LINK then shifts its own output and drops out, so the
# chain is one flop shorter.
if {[info exists ::env(SCAN_BREAK)] && [string trim $::env(SCAN_BREAK)] ne ""} {
  lassign [split [string map {: " "} $::env(SCAN_BREAK)]] chain link
  set flops [lindex [dict get $chains $chain] 0]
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

# ============================================================================
# Netlist
# ============================================================================

# Fillers, taps and decaps have supply pins only and no model, so every
# master without a signal pin is left out of the netlist.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $physical $name] || [$master isBlock]} {
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    dict set physical $name 0
  }
}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[dict exists $physical $name]} {
    dict incr physical $name
  }
}

write_verilog -remove_cells [dict keys $physical] $::env(SCAN_NETLIST)

set netlist [open $::env(SCAN_NETLIST)]
set text [read $netlist]
close $netlist
set left {}
dict for {name count} $physical {
  set written [regexp -all -line "^\\s*$name\\s" $text]
  if {$written} {
    lappend left "$name $written"
  }
}
if {[llength $left]} {
  error "Scan: physical cells in the netlist: [join $left {, }]"
}
puts "Scan: left out [join [lmap {name count} $physical {format "%d %s" $count $name}] {, }]"
