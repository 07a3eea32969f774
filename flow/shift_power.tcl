# ============================================================================
# shift_power.tcl
# Vectorless power estimate of scan shift
# ============================================================================

source flow/settings.tcl

# ============================================================================
# Typical corner
# ============================================================================

foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(STAGE_INPUT)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# ============================================================================
# Shift clocks and activity
# ============================================================================

set shift_period 10000
foreach clock {core_clk mgmt_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3} {
  create_clock -name $clock -period $shift_period [get_ports $clock]
}
set_propagated_clock [all_clocks]

# scan_en is left free rather than held at 1, because a clock gate whose test
# enable is a constant 1 passes no clock edge in the timer, and the gated
# flops would then be counted without a clock. Every gate is open in shift.
set_power_activity -global -activity 0.5 -duty 0.5
set_power_activity -input -activity 0.5 -duty 0.5
set_power_activity -input_ports [get_ports scan_en] -activity 0 -duty 1

set gated_clocks [get_pins -quiet -hierarchical */GCLK]
if {[llength $gated_clocks]} {
  set_power_activity -pins $gated_clocks -activity 2 -duty 0.5
}
puts "Shift power: [llength $gated_clocks] clock gate outputs at the shift clock"

report_power > $::env(POWER_REPORT)
report_power
