# ============================================================================
# grid.tcl
# Power grid from M1 rails to the M8 and M9 mesh
# ============================================================================

source flow/settings.tcl
open_stage

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Standard cell grid
# ============================================================================

# The block's supply pins are the M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4  -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 10.8 -offset 4.0

# Default via arrays between M6 and M7, and between M8 and M9, break the cut
# spacing rules, so those connections take a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Macro grid
# ============================================================================

# M4 supply pins run across each macro, so M5 straps over it reach every one
# of them.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set macro_masters [lsort -unique $macro_masters]

# The AU-4 context and the BIP-2 regfiles are narrow, so one strap of the
# core grid's M6 would carry each one's whole current up to M7. Their grid
# has M6 straps of its own, which spread that current over every M7 strap
# that crosses the macro.
set small_masters {fakeram7_64x28 fakeregfile_64x64}
set large_masters [lmap master $macro_masters {
  expr {$master in $small_masters ? [continue] : $master}
}]
set small_masters [lmap master $macro_masters {
  expr {$master in $small_masters ? $master : [continue]}
}]

if {[llength $large_masters]} {
  define_pdn_grid -name sram -macro -cells $large_masters -voltage_domains CORE \
    -halo {0.54 0.54 0.54 0.54}
  add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}
}

if {[llength $small_masters]} {
  define_pdn_grid -name sram_small -macro -cells $small_masters -voltage_domains CORE \
    -halo {0.54 0.54 0.54 0.54}
  add_pdn_stripe -grid sram_small -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 1.0
  add_pdn_stripe -grid sram_small -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.5
  add_pdn_connect -grid sram_small -layers {M4 M5}
  add_pdn_connect -grid sram_small -layers {M5 M6}
  add_pdn_connect -grid sram_small -layers {M6 M7} -cut_pitch 0.078
}

pdngen

save_stage
