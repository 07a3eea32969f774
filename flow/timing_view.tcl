# ============================================================================
# timing_view.tcl
# Parasitics and Liberty model of the block, one corner
# ============================================================================

source flow/closing.tcl

set corner $::env(VIEW_CORNER)
set output $::env(VIEW_OUTPUT)
file mkdir $output

# ============================================================================
# One corner's libraries
# ============================================================================

# Each corner is written in a session of its own. With several corners
# loaded, the model takes the slow clock-to-output at every corner.
set suffix [dict get {slow SS typical TT fast FF} $corner]
define_corners $corner
foreach vt {LVT RVT SLVT} {
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${suffix}_nldm_220122.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${suffix}_nldm_211120.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${suffix}_nldm_211120.lib.gz
}
foreach macro $macros {
  read_liberty -corner $corner $lib_dir/$macro.lib
}

read_db $::env(STAGE_INPUT)

# ============================================================================
# Constraints without input drivers
# ============================================================================

# The model counts an input's driving cell into every arc of that input, the
# clock ports included, so the SDC is read from a copy without the
# set_driving_cell lines, made here at run time. The copy is taken from the
# handed-off func SDC, whose port budgets name the reference pins picked with
# both closing corners loaded. A session of one corner would pick its own,
# and its slack would differ from that of the handed-off views.
set handed_off $output/${top}_func.sdc
set file [open $handed_off]
set lines [split [read $file] \n]
close $file

set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] == [llength $lines]} {
  error "no set_driving_cell line in $handed_off"
}

set sdc_func $output/func_$corner.sdc
set file [open $sdc_func w]
puts -nonewline $file [join $kept \n]
close $file

read_tree_timing func

# ============================================================================
# Parasitics
# ============================================================================

# The model is timed on the SPEF as handed over. ASAP7 has one set of
# extraction rules, and every corner's file holds the same values.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $output/${top}_$corner.spef
read_spef -corner $corner $output/${top}_$corner.spef

# ============================================================================
# Liberty model
# ============================================================================

# Slack as modelled
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_timing_model -corner $corner -library_name ${top}_$corner $output/${top}_$corner.lib

# The SRAM arcs inside the model come from typical-only macro views.
set file [open $output/${top}_$corner.lib]
set text [read $file]
close $file
set note "comment : \"Mode func, $corner corner. SRAM timing rests on typical-only macro views and is an estimate.\" ;"
if {![regsub {comment : "";} $text $note text]} {
  set text [regsub {(library\s*\([^)]*\)\s*\{)} $text "\\1\n  $note"]
}
if {[string first "typical-only" $text] < 0} {
  error "no library group in ${top}_$corner.lib"
}
set file [open $output/${top}_$corner.lib w]
puts -nonewline $file $text
close $file
