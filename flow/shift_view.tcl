# ============================================================================
# shift_view.tcl
# Shift mode constraints of the routed block
# ============================================================================

source flow/closing.tcl
open_corner_stage
read_tree_timing shift

set output $::env(VIEW_OUTPUT)
file mkdir $output
write_sdc -digits 6 $output/${top}_shift.sdc
