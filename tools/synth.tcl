# ============================================================================
# synth.tcl
# gatesyn script for ptr_analyzer at the slow corner
# ============================================================================

set platform  $::env(PLATFORM_DIR)
set lib_dir   $platform/lib/NLDM
set out       $::env(SYNTH_OUT)
set top       $::env(SYNTH_TOP)

set_thread_count $::env(THREADS)

# ============================================================================
# Libraries
# ============================================================================

# LVT comes first, so flops, ties and the time unit are LVT's; RVT and SLVT
# follow for repair, and the macros' typical views come last.
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach macro $::env(MACROS) {
  read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}

# ============================================================================
# Cell choice
# ============================================================================

# Every flop must be DFFHQNx1 in LVT, the only one whose scan twin (SDFHx1)
# the layout swaps in. The platform's fractional sizes stay barred as well.
set barred {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFASRHQNx1_* DFFHQNx2_* DFFHQNx3_* DFFHQx4_* DFFL*
  DHL* DLL* ICG* SDF*
  DFFHQNx1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_SL
}
set_dont_use $barred

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# ============================================================================
# Registers
# ============================================================================

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The netlist for layout is built flat, since its constraints name flat
# cells. A second build for the unit report keeps modules, with logic still
# optimised across their borders, so that every cell is named after its unit.
set by_unit [info exists ::env(SYNTH_BY_UNIT)]
if {$by_unit} {
  set_keep_hierarchy -all -across
}

# ============================================================================
# Design
# ============================================================================

# A unit built alone for the proof against release 1.0 takes its own
# parameters from SYNTH_PARAMETERS, as NAME=VALUE words.
set parameters DEMAP_CHANNELS=$::env(DEMAP_CHANNELS)
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  set parameters $::env(SYNTH_PARAMETERS)
}
set parameter_options {}
foreach parameter $parameters {
  lappend parameter_options -parameter $parameter
}
read_rtl -top $top {*}$parameter_options {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock gates of the RTL are instances of the kit cell. gatesyn keeps them
# but drops a gate that is always open, so each is set dont_touch to keep
# every gate as written. ICG* stays barred above, so no gate is inferred
# or resized, and OUT-012 names the kept ones.
set clock_gates [get_cells -hierarchical -quiet -filter {ref_name =~ ICG*}]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}
puts "Clock gates of the RTL: [llength $clock_gates]"

# ============================================================================
# Results
# ============================================================================

if {$by_unit} {
  synthesize
  write_netlist -flat -paths $out/by_unit.v
  report_results > $out/by_unit_results.txt
  exit 0
}

synthesize -stages $out/stages
write_netlist $out/$top.v
write_register_record $out/registers.tsv

report_results                     > $out/results.txt
report_cell_usage                  > $out/cell_usage.txt
report_estimate -path_count 4      > $out/estimate.txt
report_checks -path_count 20       > $out/checks.txt
report_self_check                  > $out/self_check.txt
