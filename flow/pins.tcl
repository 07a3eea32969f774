# ============================================================================
# pins.tcl
# Port placement in the neighbours' order
# ============================================================================

source flow/settings.tcl
open_stage

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]

# Bits of a bus, lowest first, or the port itself.
proc bits {name {width 0}} {
  if {$width == 0} {
    return [list $name]
  }
  set found {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend found "$name\[$bit\]"
  }
  return $found
}

# Spreads the pins evenly over a stretch of one edge, each on a track of the
# pin layer: M5 on the south edge (vertical tracks), M4 on the west edge.
proc place_row {pins edge from to} {
  set count [llength $pins]
  set step  [expr {($to - $from) / $count}]
  set index 0
  foreach pin $pins {
    set along [expr {$from + ($index + 0.5) * $step}]
    if {$edge eq "south"} {
      set x [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
      place_pin -pin_name $pin -layer M5 -location [list $x 0] -force_to_die_boundary
    } else {
      set y [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
      place_pin -pin_name $pin -layer M4 -location [list 0 $y] -force_to_die_boundary
    }
    incr index
  }
}

# ============================================================================
# South edge, west to east: lanes 0 to 3 (SerDes), demap and event
# ============================================================================

# Each lane's pins lie under its own deskew buffer and share of the lane strip.
set lane_span [expr {0.62 * $die_x1 / 4}]
foreach lane {0 1 2 3} {
  set pins [concat rx_clk$lane rx_rst${lane}_n line${lane}_valid line${lane}_lock \
    [bits line${lane}_data 16]]
  set from [expr {4.0 + $lane * $lane_span}]
  place_row $pins south $from [expr {$from + $lane_span - 2.0}]
}

set demap_pins [concat demap_valid demap_ready [bits demap_channel 7] [bits demap_data 32]]
set event_pins [concat event_valid event_ready [bits event_record 64]]
set east_from  [expr {0.64 * $die_x1}]
set east_to    [expr {$die_x1 - 2.0}]
set east_split [expr {$east_from + ($east_to - $east_from) * 41.0 / 107.0}]
place_row $demap_pins south $east_from $east_split
place_row $event_pins south $east_split $east_to

# ============================================================================
# West edge, south to north: clocks and resets, register port, scan
# ============================================================================

place_row {core_clk core_rst_n mgmt_clk mgmt_rst_n} west \
  [expr {0.30 * $die_y1}] [expr {0.33 * $die_y1}]

set register_pins [concat reg_req reg_write [bits reg_addr 16] [bits reg_wdata 32] \
  reg_ack [bits reg_rdata 32]]
place_row $register_pins west [expr {0.36 * $die_y1}] [expr {0.74 * $die_y1}]

set scan_pins scan_en
for {set chain 0} {$chain < 16} {incr chain} {
  lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_row $scan_pins west [expr {0.78 * $die_y1}] [expr {0.96 * $die_y1}]

save_stage
