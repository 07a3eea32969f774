# ============================================================================
# scan_stitch.tcl
# Scan chains by location and the scan enable tree
# ============================================================================

source flow/settings.tcl
source tools/pnr_options.tcl
open_stage

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Flops by clock domain
# ============================================================================

# The input that a clock passes through: the clock pin of a clock gate
# (never its enable or test enable), else the only input of a buffer or
# inverter.
proc clock_input {inst} {
  set first NULL
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return $iterm
    }
    if {$first eq "NULL"} {
      set first $iterm
    }
  }
  return $first
}

proc is_clock_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

# The port at the root of a clock net, followed back through buffers,
# inverters and clock gates, and the number of gates passed on the way.
proc clock_port {net} {
  set gates 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gates]
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        set input [clock_input $inst]
        if {$input ne "NULL"} {
          set next [$input getNet]
        }
        incr gates [is_clock_gate $inst]
        break
      }
    }
    set net $next
  }
  return [list "" $gates]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Every clock gate opens while scan_en is high, so a flop behind a gate
# belongs to the domain of the gate's clock and shares its chains.
set domains {}
set gated {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_cell} {
    continue
  }
  lassign [clock_port [[$inst findITerm CLK] getNet]] port gates
  dict lappend domains $port $inst
  dict incr gated $port [expr {$gates > 0}]
}
dict for {port flops} $domains {
  puts "Scan: [llength $flops] flops on $port, [dict get $gated $port] behind clock gates"
}

# ============================================================================
# Chain order
# ============================================================================

# Chains run out from the scan pins and back, so each starts and ends near
# them: the flops of a chain are split by their angle seen from the pins,
# the first half is walked outwards and the second half inwards, both in
# bands of distance taken alternately left and right.
set origin_x 0
set origin_y 0
set scan_ports [lsearch -all -inline [lmap bterm [$block getBTerms] {$bterm getName}] scan_*]
foreach name $scan_ports {
  set box [[$block findBTerm $name] getBBox]
  set origin_x [expr {$origin_x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $scan_ports]}]
  set origin_y [expr {$origin_y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $scan_ports]}]
}

# Flops behind one clock gate stay together in a chain, so that neighbours
# mostly share a leaf of the tree. On the gated RTL a link between the flops
# of two gates took nearly one hold buffer on average, a link within a leaf
# none. A unit is the flops of one gated clock net, or a single flop on the
# clock port's own net.
proc units_of {flops} {
  set units {}
  set gated {}
  foreach flop $flops {
    set net [[$flop findITerm CLK] getNet]
    if {[llength [$net getBTerms]]} {
      lappend units [list $flop]
    } else {
      dict lappend gated [$net getName] $flop
    }
  }
  concat $units [dict values $gated]
}

# A unit with its angle and distance from the scan pins, at its centre.
proc polar {unit} {
  global origin_x origin_y
  set sum_x 0.0
  set sum_y 0.0
  foreach flop $unit {
    lassign [centre $flop] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $unit]}]
  set y [expr {$sum_y / [llength $unit]}]
  list $unit [expr {atan2($y - $origin_y, $x - $origin_x)}] [expr {hypot($x - $origin_x, $y - $origin_y)}]
}

proc by_angle {units} {
  lmap entry [lsort -real -index 1 [lmap unit $units {polar $unit}]] {lindex $entry 0}
}

# The flops of UNITS in walking order. A unit of several flops is walked
# the same way, each of its flops a unit of one.
proc walk {units outwards} {
  global dbu
  set band [expr {8.0 * $dbu}]
  set bands {}
  foreach entry [lmap unit $units {polar $unit}] {
    dict lappend bands [expr {int([lindex $entry 2] / $band)}] $entry
  }
  set order {}
  set turn 0
  set keys [lsort -integer [dict keys $bands]]
  if {!$outwards} {
    set keys [lreverse $keys]
  }
  foreach key $keys {
    set entries [lsort -real -index 1 [dict get $bands $key]]
    if {$turn % 2} {
      set entries [lreverse $entries]
    }
    foreach entry $entries {
      set unit [lindex $entry 0]
      if {[llength $unit] == 1} {
        lappend order [lindex $unit 0]
      } else {
        lappend order {*}[walk $unit $outwards]
      }
    }
    incr turn
  }
  return $order
}

proc chain_order {flops} {
  set sorted [by_angle [units_of $flops]]
  set half [expr {[llength $flops] / 2}]
  set count 0
  for {set split 0} {$split < [llength $sorted] && $count < $half} {incr split} {
    incr count [llength [lindex $sorted $split]]
  }
  concat [walk [lrange $sorted 0 $split-1] 1] [walk [lrange $sorted $split end] 0]
}

# The walk can leave a chain's ends anywhere along the arc of its innermost
# band, so the flop nearest the scan pins is taken to the start and the
# nearest one that is no synchronizer's first stage to the end. A first
# stage must drive only its second stage, so no chain ends on one.
proc near_ends {chain} {
  set ranked [lmap entry [lsort -real -index 2 [lmap flop $chain {polar $flop}]] {lindex $entry 0}]
  set last {}
  foreach flop $ranked {
    if {![string match *stage1* [$flop getName]]} {
      set last $flop
      break
    }
  }
  set first [lindex [lsearch -all -inline -not -exact $ranked $last] 0]
  set middle [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $chain $last] $first]
  concat [list $first] $middle [list $last]
}

# ============================================================================
# Chains per domain
# ============================================================================

# Chains 0 to 10 share the core_clk flops in wedges around the scan pins,
# chain 11 takes mgmt_clk and chains 12 to 15 take rx_clk0 to rx_clk3.
set core_chains 11
set chains {}
if {[dict exists $domains core_clk]} {
  set sorted {}
  foreach unit [by_angle [units_of [dict get $domains core_clk]]] {
    lappend sorted {*}$unit
  }
  set count [llength $sorted]
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last  [expr {($chain + 1) * $count / $core_chains - 1}]
    dict set chains $chain [lrange $sorted $first $last]
  }
}
if {[dict exists $domains mgmt_clk]} {
  dict set chains 11 [dict get $domains mgmt_clk]
}
foreach lane {0 1 2 3} {
  if {[dict exists $domains rx_clk$lane]} {
    dict set chains [expr {12 + $lane}] [dict get $domains rx_clk$lane]
  }
}

set stray [dict keys [dict remove $domains core_clk mgmt_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3]]
if {[llength $stray]} {
  error "Scan: flops on clocks outside the plan: $stray"
}

# ============================================================================
# Stitching
# ============================================================================

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Removes cells that drive nothing any more, back up their inputs.
proc drop_unloaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach inst [lsort -unique $drivers] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    drop_unloaded $input
  }
}

set report [open $::env(STAGE_OUTPUT).chains.rpt w]
puts $report [format "%-6s %-9s %6s  %-40s %s" chain clock flops first last]
for {set chain 0} {$chain < 16} {incr chain} {
  if {![dict exists $chains $chain] || ![llength [dict get $chains $chain]]} {
    puts "Scan: chain $chain has no flops"
    continue
  }
  set order [near_ends [chain_order [dict get $chains $chain]]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  set index 0
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [net_of [$flop findITerm QN] "scan_chain${chain}_$index"]
    incr index
  }

  # The port gets a buffer beside its pin, as every other output got one
  # before the stitching.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  drop_unloaded $old
  set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  $scan_out connect $port_net
  set port_box [$scan_out getBBox]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_output$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation [expr {[$port_box xMax] + 2 * $dbu}] [$port_box yMin]
  $buffer setPlacementStatus PLACED

  set clock [lindex [clock_port [[[lindex $order 0] findITerm CLK] getNet]] 0]
  puts $report [format "%-6d %-9s %6d  %-40s %s" $chain $clock [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report

# ============================================================================
# Scan enable tree
# ============================================================================

# The scan flops are split in halves across the longer side of their box
# until each group has 24 or fewer, and a BUFx4 at the centre of each group
# drives it. Upper levels of BUFx12f join up to 12 buffers each until one
# level is small enough for a root buffer at the pin. The placer left
# scan_en whole for this. The leaves stay as built; the upper levels are
# left to repair, which sizes them and buffers their long wires.
proc split_groups {iterms limit} {
  if {[llength $iterms] <= $limit} {
    return [list $iterms]
  }
  set entries [lmap iterm $iterms {concat $iterm [centre [$iterm getInst]]}]
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lmap entry [lsort -integer -index $axis $entries] {lindex $entry 0}]
  set half [expr {[llength $sorted] / 2}]
  concat [split_groups [lrange $sorted 0 $half-1] $limit] [split_groups [lrange $sorted $half end] $limit]
}

proc build_level {iterms limit master prefix} {
  set block [ord::get_db_block]
  set inputs {}
  set index 0
  foreach group [split_groups $iterms $limit] {
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [centre [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    # A net that shares its buffer's name is misread from SPEF as that
    # buffer's pins, so the two names differ.
    set name "${prefix}_$index"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm Y] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    if {$master eq "BUFx4_ASAP7_75t_L"} {
      $net setDoNotTouch 1
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend inputs [$buffer findITerm A]
    incr index
  }
  return $inputs
}

# The loads are the scan flops and the test enables of the clock gates.
# Synthesis may have buffered the gates' share of the net, so its buffers
# are passed and removed, and the tree below is built over every load.
proc is_buffer {inst} {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  expr {[llength $cell] == 1 && [get_property $cell is_buffer]}
}

set root [[$block findBTerm scan_en] getNet]
$root setDoNotTouch 0
set loads {}
set old_buffers {}
set queue [list $root]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend old_buffers $inst
      lappend queue [[$inst findITerm Y] getNet]
    } else {
      lappend loads $iterm
    }
  }
}
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}
# The flow bounds scan_en into the domains other than core_clk to 1.0 ns
# from an input delay that counts from core_clk's mean clock arrival, which
# the gated branches of the tree have raised. The flops and gates of those
# domains (the lanes at the south edge and the register port) therefore get
# a tree of their own from a second root, which goes to them directly, while
# the core_clk loads have the whole period.
proc build_tree {loads prefix} {
  global block db dbu
  set level 0
  set inputs [build_level $loads 24 BUFx4_ASAP7_75t_L ${prefix}_leaf]
  while {[llength $inputs] > 8} {
    incr level
    set inputs [build_level $inputs 12 BUFx12f_ASAP7_75t_L ${prefix}_level$level]
  }

  # A root buffer at the pin drives the long wires of the top level.
  set port_box [[$block findBTerm scan_en] getBBox]
  set trunk [odb::dbNet_create $block ${prefix}_trunk]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_L] ${prefix}_root]
  [$buffer findITerm A] connect [[$block findBTerm scan_en] getNet]
  [$buffer findITerm Y] connect $trunk
  $buffer setLocation [expr {[$port_box xMax] + 2 * $dbu}] [$port_box yMin]
  $buffer setPlacementStatus PLACED
  foreach iterm $inputs {
    $iterm connect $trunk
  }
  return [expr {$level + 2}]
}

set core_loads {}
set other_loads {}
set gate_pins 0
foreach iterm $loads {
  set inst [$iterm getInst]
  set clock core_clk
  if {[[$inst getMaster] getName] eq $scan_cell || [is_clock_gate $inst]} {
    set clock [lindex [clock_port [[$inst findITerm CLK] getNet]] 0]
  }
  if {$clock eq "core_clk"} {
    lappend core_loads $iterm
  } else {
    lappend other_loads $iterm
  }
  incr gate_pins [is_clock_gate $inst]
}
set core_levels [build_tree $core_loads scan_en]
set other_levels [build_tree $other_loads scan_en_other]
$root setDoNotTouch 0

# The upper levels run from the west pin across the die. On M2 to M4 repair
# strung ten inverters 35 um apart down the west side to the lanes and the
# bound missed, so these nets and the buffers that repair adds on them are
# kept to M6 and M7.
set upper_nets [lsearch -all -inline -regexp [lmap net [$block getNets] {$net getName}] \
  {^scan_en(_other)?_(level\d+_\d+_net|trunk)$}]
keep_on_layers M6-M7 [concat scan_en $upper_nets]
puts "Scan: scan_en drives [llength $loads] pins ($gate_pins clock gates), [llength $core_loads]\
  of core_clk through $core_levels buffer levels and [llength $other_loads] of the other clocks\
  through $other_levels, [llength $old_buffers] buffers of synthesis removed"

global_connect
save_stage
