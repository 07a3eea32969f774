# ============================================================================
# equiv_netlist.tcl
# Stitched netlist without scan outputs, for equivalence
# ============================================================================

source flow/settings.tcl
read_slow_libraries
read_db $::env(STAGE_INPUT)

# The RTL ties scan_out low and the chains drive it here, so both sides leave
# these outputs out of the comparison.
set block [ord::get_db_block]
for {set chain 0} {$chain < 16} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port ne "NULL"} {
    $port disconnect
    odb::dbBTerm_destroy $port
  }
}

write_verilog -remove_cells [list $tap_cell] $::env(EQUIV_NETLIST)
