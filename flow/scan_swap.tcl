# ============================================================================
# scan_swap.tcl
# Every DFFHQNx1 replaced by its scan twin SDFHx1
# ============================================================================

source flow/settings.tcl
open_stage

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_master [$db findMaster $scan_cell]

# The scan enable reaches every scan flop now; the stitching stage gives it a
# buffer tree once the flops have places.
set scan_en_port [$block findBTerm scan_en]
set scan_en_net  [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

# The two masters differ in their pins, so each flop is rebuilt under its own
# name with its clock, data and output nets.
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $flop_cell} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en_net
  incr swapped
}

global_connect
puts "Scan swap: $swapped flops now $scan_cell"

save_stage
