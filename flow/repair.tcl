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
