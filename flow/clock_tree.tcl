# ============================================================================
# clock_tree.tcl
# One clock tree per clock, SRAM pins on the register tree
# ============================================================================

source flow/closing.tcl
open_corner_stage
read_timing
set_clock_wires
set_layers

set block [ord::get_db_block]

# ============================================================================
# SRAM clock pins off the clock
# ============================================================================

# The tree builder gives macro clock pins a short tree of their own, which
# clocks the SRAMs well ahead of the registers. Their pins are taken off the
# clock here and hung on the register tree once it stands.
set sram_pins {}
foreach iterm [macro_clock_pins] {
  lappend sram_pins [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "Clock tree: [llength $sram_pins] SRAM clock pins taken off their clocks"

# ============================================================================
# Trees
# ============================================================================

estimate_parasitics -placement

# SLVT buffers keep the insertion delay of core_clk, which spans the whole
# core, under its limit with room for routing. The leaves are BUFx12, and
# the levels above them BUFx16f: a gated branch is a gate and a leaf deeper
# than a free one, and the rest of the tree is delayed to match it, so the
# long wires of the upper levels need the stronger buffer to keep core_clk
# near the latency of release 1.0.
set clock_buffer BUFx12_ASAP7_75t_SL
set tree_buffer  BUFx16f_ASAP7_75t_SL

# A gate's flops (32 in the median gate, within 21 um) fit one leaf of up
# to 64 pins, so that the subtree below a gate is one buffer deep. With the
# default clusters each gate got a root buffer over two to four leaves.
clock_tree_synthesis -buf_list [list $clock_buffer $tree_buffer] -root_buf $tree_buffer \
  -tree_buf $tree_buffer -sink_clustering_buffer $clock_buffer \
  -sink_clustering_size 64 -sink_clustering_max_diameter 100 {*}$cts_options

# ============================================================================
# SRAM clock pins beside the nearest leaf
# ============================================================================

# Nets below ROOT that drive register clock pins, found through the tree's
# buffers and any cell that is no register. The search stops at clock gates,
# since an SRAM hung behind one would be clocked only while that gate is
# open, and a net that drives gates alone is no leaf.
proc leaf_nets {root} {
  set leaves {}
  set queue [list $root]
  set seen [dict create [$root getId] 1]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [is_clock_gate [$iterm getInst]]} {
        continue
      }
      if {[get_property [sta::db_to_sta_pin $iterm] is_register_clock]} {
        set leaf 1
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen [$next getId]]} {
          dict set seen [$next getId] 1
          lappend queue $next
        }
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# An SRAM clock pin loads a leaf as much as 50 flops do, so each pin gets a
# buffer of its own, driven from the net that drives the nearest leaf buffer.
# It then sees the same tree depth as the registers around it.
set dbu    [$block getDbUnitsPerMicron]
set leaves {}
set index  0
foreach entry $sram_pins {
  lassign $entry iterm root_name
  if {![dict exists $leaves $root_name]} {
    dict set leaves $root_name [leaf_nets [$block findNet $root_name]]
  }
  lassign [lrange [$iterm getAvgXY] 1 2] pin_x pin_y
  set best     NULL
  set best_far inf
  foreach net [dict get $leaves $root_name] {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [lrange [$driver getAvgXY] 1 2] x y
    set far [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$far < $best_far} {
      set best     $driver
      set best_far $far
    }
  }
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {$best eq "NULL"} {
    error "Clock tree: no leaf of $root_name near $pin_name"
  }

  set parent NULL
  foreach input [[$best getInst] getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      set parent [$input getNet]
    }
  }
  # The buffer stands 2 um off the macro edge that holds the pin.
  set macro_box [[$iterm getInst] getBBox]
  set offset [expr {2 * $dbu}]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set buffer_x [expr {([$macro_box xMin] - $offset) / double($dbu)}]
  } else {
    set buffer_x [expr {([$macro_box xMax] + $offset) / double($dbu)}]
  }
  $iterm connect $parent
  insert_buffer -buffer_cell $clock_buffer -load_pins [sta::db_to_sta_pin $iterm] \
    -location [list $buffer_x [expr {$pin_y / double($dbu)}]] \
    -buffer_name clkbuf_sram_$index -net_name clknet_sram_$index
  puts [format "Clock tree: %s driven from %s, beside %s" $pin_name [$parent getName] \
    [[$best getInst] getName]]
  incr index
}

set behind_gates [gated_nets]
foreach entry $sram_pins {
  set iterm [lindex $entry 0]
  if {[dict exists $behind_gates [[$iterm getNet] getId]]} {
    error "Clock tree: [[$iterm getInst] getName] is clocked behind a clock gate"
  }
}

detailed_placement
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================

# The SDC is read again with the tree in the next stage; read here, it would
# leave the ideal-clock port delays standing beside the new ones.
estimate_parasitics -placement
report_closing clock_tree
measure_clock_trees $::env(STAGE_OUTPUT).clock.rpt
report_cts -out_file $::env(STAGE_OUTPUT).cts.rpt

save_stage
