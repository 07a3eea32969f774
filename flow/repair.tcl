# ============================================================================
# repair.tcl
# Setup and hold repair behind the tree, both corners
# ============================================================================

source flow/closing.tcl
open_corner_stage
read_tree_timing
set_layers

# ============================================================================
# Repair
# ============================================================================

# The buffer or inverter on each port net is held, so that setup repair
# cannot remove it and leave the port on logic (it took event_ready's
# inverter at ea7b650).
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

estimate_parasitics -placement
repair_design

repair_timing -setup
repair_timing -hold -hold_margin 10

detailed_placement
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_closing repair
measure_clock_trees $::env(STAGE_OUTPUT).clock.rpt

save_stage
