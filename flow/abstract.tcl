# ============================================================================
# abstract.tcl
# Abstract LEF, netlists and constraints of the routed block
# ============================================================================

source flow/closing.tcl
open_corner_stage
read_tree_timing func

set output $::env(VIEW_OUTPUT)
file mkdir $output

# ============================================================================
# Constraints
# ============================================================================

# Both corners are loaded and the SDC is read before any parasitics, as in
# the routed stages, for the port budgets to take the reference pins that the
# block was closed against. Mode shift is written in a session of its own.
write_sdc -digits 6 $output/${top}_func.sdc

# ============================================================================
# Abstract
# ============================================================================

# Each layer in use is blocked over the whole block, which keeps the view
# small. Pins stay at the edges, supply pins on the M9 straps.
write_abstract_lef -bloat_occupied_layers $output/$top.lef

# ============================================================================
# Netlists
# ============================================================================

# Taps, fillers and decaps have no Liberty view.
set masters [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]
set physical_cells {}
foreach master [lsort -unique $masters] {
  if {[get_lib_cells -quiet */$master] eq ""} {
    lappend physical_cells $master
  }
}
puts "Physical only: $physical_cells"

write_verilog -remove_cells $physical_cells $output/$top.v

# Taps and fillers connect only to the supplies, which this netlist carries.
write_verilog -include_pwr_gnd $output/${top}_physical.v
