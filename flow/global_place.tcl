# ============================================================================
# global_place.tcl
# Port buffers and timing-driven global placement
# ============================================================================

source flow/settings.tcl
open_stage
read_timing
set_layers

# scan_en is left whole here, since the stitching stage builds its own tree
# once the scan flops have places.
[[[ord::get_db_block] findBTerm scan_en] getNet] setDoNotTouch 1
buffer_ports

# Its paths are left out of timing until then, as the unbuffered net would
# steer the placement.
set_case_analysis 0 [get_ports scan_en]

# Cells spread to 60% at most, the limit that the regions were sized for.
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_timing_summary global_place

save_stage
