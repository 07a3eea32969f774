# ============================================================================
# detail_route.tcl
# Detailed routing, extraction and routed timing
# ============================================================================

source flow/closing.tcl
open_corner_stage
read_tree_timing
set_layers

# ============================================================================
# Routing
# ============================================================================

detailed_route -output_drc $::env(STAGE_OUTPUT).drc.rpt -verbose 1 {*}$route_options

# Each threshold voltage takes fillers of its own implant.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose

# Extraction drops the router's patches, so the database is written first.
save_stage

# ============================================================================
# Extracted timing
# ============================================================================

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_closing detail_route
measure_clock_trees $::env(STAGE_OUTPUT).clock.rpt
