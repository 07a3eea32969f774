# ============================================================================
# final.tcl
# Hand-off database and extracted timing
# ============================================================================

source flow/closing.tcl
open_corner_stage
read_tree_timing
save_stage

# ============================================================================
# Extracted timing
# ============================================================================

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_closing final
measure_clock_trees $::env(STAGE_OUTPUT).clock.rpt
