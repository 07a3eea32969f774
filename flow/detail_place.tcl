# ============================================================================
# detail_place.tcl
# Electrical repair and legal placement
# ============================================================================

source flow/settings.tcl
open_stage
read_timing
set_layers

estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_timing_summary detail_place
report_design_area

save_stage
