# ============================================================================
# equiv_netlist.tcl
# Netlist without scan outputs, for equivalence
# ============================================================================

source flow/settings.tcl

# Synthesized netlist or layout database
read_slow_libraries
if {[file extension $::env(STAGE_INPUT)] eq ".odb"} {
  read_db $::env(STAGE_INPUT)
} else {
  read_physical_libraries
  read_verilog $::env(STAGE_INPUT)
  link_design $top
}

# Synthesis ties scan_out low and the chains drive it after stitching, so
# both netlists of the layout proof leave these outputs out.
set block [ord::get_db_block]
for {set chain 0} {$chain < 16} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port ne "NULL"} {
    $port disconnect
    odb::dbBTerm_destroy $port
  }
}

write_verilog -remove_cells [list $tap_cell] $::env(EQUIV_NETLIST)
