# ============================================================================
# picture.tcl
# Picture of the area that the ECO changed
# ============================================================================

source flow/settings.tcl
read_physical_libraries
read_def $::env(PICTURE_DEF)

# The box around the new cells, with a margin
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set margin [expr {4 * $dbu}]
set boxes  {}
foreach inst [$block getInsts] {
  if {[string match $::env(PICTURE_CELLS) [$inst getName]]} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {![llength $boxes]} {
  error "no cell matches $::env(PICTURE_CELLS)"
}
set x_min [expr {([tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] - $margin) / double($dbu)}]
set y_min [expr {([tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - $margin) / double($dbu)}]
set x_max [expr {([tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] + $margin) / double($dbu)}]
set y_max [expr {([tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + $margin) / double($dbu)}]

# Only the rerouted nets keep their wires, and fillers are left out, so
# that the new cells and their connections show. Nothing is written back.
set rerouted {}
set file [open $::env(PICTURE_CHANGES)]
foreach line [split [read $file] \n] {
  if {[lindex $line 0] eq "rerouted"} {
    dict set rerouted [lindex $line 1] 1
  }
}
close $file
foreach net [$block getNets] {
  if {![dict exists $rerouted [$net getName]] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}

save_image -area [list $x_min $y_min $x_max $y_max] -width 800 \
  -display_option [list Nets/Power false] \
  -display_option [list Nets/Ground false] \
  -display_option [list "Misc/Detailed view" true] \
  $::env(PICTURE_LAYOUT)
