# ============================================================================
# global_route.tcl
# Global routes, repair on their wires, congestion report
# ============================================================================

source flow/closing.tcl
open_corner_stage
read_tree_timing
set_layers

# ============================================================================
# Routes
# ============================================================================

global_route -congestion_report_file $::env(STAGE_OUTPUT).congestion.rpt -verbose

estimate_parasitics -global_routing
report_closing global_route_before_repair
file rename -force $::env(STAGE_OUTPUT).timing.rpt $::env(STAGE_OUTPUT).before_repair.rpt

# ============================================================================
# Repair on routed wires
# ============================================================================

global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental

check_placement -verbose

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -global_routing
report_closing global_route
measure_clock_trees $::env(STAGE_OUTPUT).clock.rpt
write_guides $::env(STAGE_OUTPUT).guides

save_stage
