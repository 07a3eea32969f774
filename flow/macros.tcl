# ============================================================================
# macros.tcl
# Macro placement by region, taps and keep-outs
# ============================================================================

source flow/settings.tcl
open_stage

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

set site_width 0.054
set row_height 0.270

# Instances of one macro, in name order, optionally only those whose name
# matches a pattern.
proc macros_of {master {pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  lsort -dictionary $found
}

# Lower left corner in um from the core origin, snapped down to the site and
# row grid, so every macro sits on the placement grid.
proc put_macro {name x y orientation} {
  global core_x0 core_y0 site_width row_height
  set x [expr {$core_x0 + floor($x / $site_width + 1e-6) * $site_width}]
  # The macro pins sit on a 48 nm pitch from the macro origin, so the origin
  # goes on a multiple of eight rows (2.16 um, 45 M4 tracks) to keep every pin
  # on an M4 track, or the router finds no access point to it.
  set y [expr {$core_y0 + floor($y / (8 * $row_height) + 1e-6) * 8 * $row_height}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
  puts [format "Macro %-40s %-2s at %8.3f %8.3f" $name $orientation $x $y]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

lassign [master_size fakeram7_2048x39]  bank_width    bank_height
lassign [master_size fakeram_256x64]    buffer_width  buffer_height
lassign [master_size fakeregfile_64x64] regfile_width regfile_height
lassign [master_size fakeram7_64x28]    context_width context_height

# ============================================================================
# TU-12 context banks
# ============================================================================

# Bank 1 stands against the east edge with its pins west, bank 0 is mirrored
# with its pins east, and both reach the north edge.
set channel_width 22.0
set bank1_x [expr {$core_width - $bank_width}]
set bank0_x [expr {$bank1_x - $channel_width - $bank_width}]
set bank_y  [expr {$core_height - $bank_height}]

set banks [macros_of fakeram7_2048x39]
if {[llength $banks] == 2} {
  put_macro [lindex $banks 0] $bank0_x $bank_y MY
  put_macro [lindex $banks 1] $bank1_x $bank_y R0
}

# ============================================================================
# BIP-2 regfiles
# ============================================================================

# Each regfile stands in the channel at the height of the banks' read data,
# its pins facing its own bank across a keep-out of both pin halos.
set pin_halo   4.32
set side_halo  1.08
set regfiles   [macros_of fakeregfile_64x64]
if {[llength $regfiles] == 2} {
  set regfile0_x [expr {$bank0_x + $bank_width + 2 * $pin_halo}]
  set regfile1_x [expr {$bank1_x - 2 * $pin_halo - $regfile_width}]
  put_macro [lindex $regfiles 0] $regfile0_x [expr {$bank_y + 2.0}] R0
  put_macro [lindex $regfiles 1] $regfile1_x [expr {$bank_y + 2.0 + $regfile_height + 6.0}] MY
}

# ============================================================================
# Deskew buffers
# ============================================================================

# Lanes 0 and 1 face each other across one channel of deskew control, lanes
# 2 and 3 across another, above the lane strip at the south edge.
set lane_strip     15.0
set deskew_channel 12.0
set pair_gap       4.0
set buffers [macros_of fakeram_256x64 *deskew*]
if {[llength $buffers] == 4} {
  set x 2.0
  foreach {first second} $buffers {
    put_macro $first $x $lane_strip MY
    set x [expr {$x + $buffer_width + $deskew_channel}]
    put_macro $second $x $lane_strip R0
    set x [expr {$x + $buffer_width + $pair_gap}]
  }
}

# ============================================================================
# Demap buffer and AU-4 context
# ============================================================================

# The demap buffer sits in the south-east corner with its pins west, towards
# the demap stage and its output pins.
foreach name [macros_of fakeram_256x64 *demap*] {
  put_macro $name [expr {$core_width - $buffer_width}] 0 R0
}

foreach name [macros_of fakeram7_64x28] {
  put_macro $name [expr {($bank0_x - $context_width) / 2}] [expr {0.55 * $core_height}] R0
}

# ============================================================================
# Taps
# ============================================================================

# Rows stop a pin halo short of each macro on both sides, so the M4 pins can
# escape and rise to M5 on the pin side; above and below a narrow margin
# is enough.
set ::env(TAP_CELL_NAME)      $tap_cell
set ::env(MACRO_ROWS_HALO_X)  $pin_halo
set ::env(MACRO_ROWS_HALO_Y)  $side_halo
source $platform/openRoad/tapcell.tcl

save_stage
