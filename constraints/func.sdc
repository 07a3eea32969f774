# ============================================================================
# func.sdc
# Functional mode constraints of ptr_analyzer
# ============================================================================

# Times in ps, capacitance in fF. The file is read before and after the clock
# tree; ::clock_tree_built switches the clocks to propagated.

if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

source /opt/signoff/sdc.tcl

# Each mean-arrival search times the whole design, so every clock's reference
# is found once per reading of this file and shared by its ports.
array unset ::clock_references
proc clock_reference {clock} {
  if {![info exists ::clock_references($clock)]} {
    set ::clock_references($clock) [at_mean_arrival $clock]
  }
  return $::clock_references($clock)
}

# ============================================================================
# Clocks
# ============================================================================

set core_period 1250
set mgmt_period 5000
set rx_period   6429

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name mgmt_clk -period $mgmt_period [get_ports mgmt_clk]
foreach lane {0 1 2 3} {
  create_clock -name rx_clk$lane -period $rx_period [get_ports rx_clk$lane]
}

set_clock_uncertainty -setup 38  [get_clocks core_clk]
set_clock_uncertainty -setup 150 [get_clocks {mgmt_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}]
set_clock_uncertainty -hold  8   [all_clocks]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Drivers, loads and derates
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they carry a wider derate.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_2048x39 */fakeram7_64x28 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ============================================================================
# Lanes, rx_clk0 to rx_clk3
# ============================================================================

# The SerDes forwards each rx clock with its data, so the line inputs count
# from the clock edge at the pin and take no mean-arrival reference.
foreach lane {0 1 2 3} {
  set line_ports [get_ports [list line${lane}_valid line${lane}_lock line${lane}_data*]]
  set_input_delay -clock rx_clk$lane -max 2900 $line_ports
  set_input_delay -clock rx_clk$lane -min 0    $line_ports
}

# ============================================================================
# Demap output, core_clk
# ============================================================================

set demap_outputs [get_ports {demap_valid demap_channel* demap_data*}]
set_output_delay {*}[clock_reference core_clk] -max 550 $demap_outputs
set_output_delay {*}[clock_reference core_clk] -min 0   $demap_outputs
set_input_delay  {*}[clock_reference core_clk] -max 700 [get_ports demap_ready]
set_input_delay  {*}[clock_reference core_clk] -min 0   [get_ports demap_ready]

# ============================================================================
# Event output, core_clk
# ============================================================================

set event_outputs [get_ports {event_valid event_record*}]
set_output_delay {*}[clock_reference core_clk] -max 500 $event_outputs
set_output_delay {*}[clock_reference core_clk] -min 0   $event_outputs
set_input_delay  {*}[clock_reference core_clk] -max 750 [get_ports event_ready]
set_input_delay  {*}[clock_reference core_clk] -min 0   [get_ports event_ready]

# ============================================================================
# Register port, mgmt_clk
# ============================================================================

set reg_inputs  [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay  {*}[clock_reference mgmt_clk] -max 2500 $reg_inputs
set_input_delay  {*}[clock_reference mgmt_clk] -min 0    $reg_inputs
set_output_delay {*}[clock_reference mgmt_clk] -max 2500 $reg_outputs
set_output_delay {*}[clock_reference mgmt_clk] -min 0    $reg_outputs

# ============================================================================
# Scan ports in functional mode
# ============================================================================

# Chains 0 to 10 run on core_clk, chain 11 on mgmt_clk and chains 12 to 15 on
# rx_clk0 to rx_clk3, so each scan_in and scan_out bit takes its chain's clock.
set scan_clocks {}
for {set chain 0} {$chain < 11} {incr chain} {
  lappend scan_clocks $chain core_clk $core_period
}
lappend scan_clocks 11 mgmt_clk $mgmt_period
foreach lane {0 1 2 3} {
  lappend scan_clocks [expr {12 + $lane}] rx_clk$lane $rx_period
}

foreach {chain clock period} $scan_clocks {
  set budget [expr {0.4 * $period}]
  set_input_delay  {*}[clock_reference $clock] -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay  {*}[clock_reference $clock] -min 0       [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}[clock_reference $clock] -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}[clock_reference $clock] -min 0       [get_ports "scan_out\[$chain\]"]
}

# The chip holds scan_en low in functional operation and changes it only with
# the clocks stopped, so this mode holds it at 0. The layout flow sets
# ::scan_enable_timed and times it as a core_clk input instead, so that repair
# sees the shift paths beside the functional ones and the enable's tree gets a
# bound. Towards the other domains that bound carries no hold check, since
# there scan_en only changes with their clocks stopped.
if {[info exists ::scan_enable_timed] && $::scan_enable_timed} {
  set_input_delay {*}[clock_reference core_clk] -max [expr {0.4 * $core_period}] [get_ports scan_en]
  set_input_delay {*}[clock_reference core_clk] -min 0 [get_ports scan_en]
  set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_en] \
    -to [get_clocks {mgmt_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}]
  set_false_path -hold -from [get_ports scan_en] \
    -to [get_clocks {mgmt_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}]
} else {
  set_case_analysis 0 [get_ports scan_en]
}

# ============================================================================
# Reset inputs
# ============================================================================

# The zero input delay on the domain's own clock only gives each reset path a
# start, so that the bound below counts as a constraint.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock mgmt_clk [get_ports mgmt_rst_n]
foreach lane {0 1 2 3} {
  set_input_delay 0 -clock rx_clk$lane [get_ports rx_rst${lane}_n]
}
set reset_ports [get_ports {core_rst_n mgmt_rst_n rx_rst0_n rx_rst1_n rx_rst2_n rx_rst3_n}]

# Each reset pin is asynchronous to its domain and feeds only the first stage
# of that domain's reset synchronizer, so it is bounded and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ============================================================================
# Crossings, elastic buffers
# ============================================================================

# Every crossing below lands on a synchronizer or on data that a synchronized
# pointer guards. Each is bounded to 1000 ps from its source without clock
# latency, which also holds the skew of a Gray bus, and has no hold check.
foreach lane {0 1 2 3} {
  set elastic "g_lane\[$lane\].u_elastic"

  # Write pointer, Gray coded, rx_clk to core_clk
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_clk$lane] \
    -to [get_pins "$elastic.u_write_gray_sync.stage1*/D"]
  set_false_path -hold -from [get_clocks rx_clk$lane] \
    -to [get_pins "$elastic.u_write_gray_sync.stage1*/D"]

  # Read pointer, Gray coded, core_clk to rx_clk
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] \
    -to [get_pins "$elastic.u_read_gray_sync.stage1*/D"]
  set_false_path -hold -from [get_clocks core_clk] \
    -to [get_pins "$elastic.u_read_gray_sync.stage1*/D"]

  # Clear request, core_clk to rx_clk
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] \
    -to [get_pins "$elastic.u_core_request_sync.stage1*/D"]
  set_false_path -hold -from [get_clocks core_clk] \
    -to [get_pins "$elastic.u_core_request_sync.stage1*/D"]

  # Clear request and acknowledge, rx_clk to core_clk
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_clk$lane] \
    -to [get_pins "$elastic.u_rx_handshake_sync.stage1*/D"]
  set_false_path -hold -from [get_clocks rx_clk$lane] \
    -to [get_pins "$elastic.u_rx_handshake_sync.stage1*/D"]

  # Overflow toggle, rx_clk to core_clk
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_clk$lane] \
    -to [get_pins "$elastic.u_overflow_sync.stage1*/D"]
  set_false_path -hold -from [get_clocks rx_clk$lane] \
    -to [get_pins "$elastic.u_overflow_sync.stage1*/D"]

  # Lock level, rx_clk to core_clk
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_clk$lane] \
    -to [get_pins "$elastic.u_lock_sync.stage1*/D"]
  set_false_path -hold -from [get_clocks rx_clk$lane] \
    -to [get_pins "$elastic.u_lock_sync.stage1*/D"]

  # Buffer words, rx_clk to core_clk. A word is read only after its write
  # pointer has passed the synchronizer, two core cycles after it settled.
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_clk$lane] \
    -to [get_pins [list "$elastic.word_data*/D" "$elastic.word_gap*/D"]]
  set_false_path -hold -from [get_clocks rx_clk$lane] \
    -to [get_pins [list "$elastic.word_data*/D" "$elastic.word_gap*/D"]]
}

# ============================================================================
# Crossings, register port
# ============================================================================

# Request, mgmt_clk to core_clk
set_max_delay 1000 -ignore_clock_latency -from [get_clocks mgmt_clk] \
  -to [get_pins u_registers.u_to_core.stage1*/D]
set_false_path -hold -from [get_clocks mgmt_clk] \
  -to [get_pins u_registers.u_to_core.stage1*/D]

# Request address, data and sequence, mgmt_clk to core_clk. They are held
# from before the request rises until the answer has been taken.
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_registers.request_*] \
  -to [get_clocks core_clk]
set_false_path -hold -from [get_cells u_registers.request_*] \
  -to [get_clocks core_clk]

# Answer and core idle level, core_clk to mgmt_clk
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] \
  -to [get_pins u_registers.u_to_mgmt.stage1*/D]
set_false_path -hold -from [get_clocks core_clk] \
  -to [get_pins u_registers.u_to_mgmt.stage1*/D]

# Answer data and sequence, core_clk to mgmt_clk, held while the answer is
# high in the mgmt synchronizer. They have no reset, so a core reset does
# not change them under an answer that is still crossing.
set_max_delay 1000 -ignore_clock_latency \
  -from [get_cells {u_registers.answer_rdata* u_registers.answer_sequence*}] \
  -to [get_clocks mgmt_clk]
set_false_path -hold \
  -from [get_cells {u_registers.answer_rdata* u_registers.answer_sequence*}] \
  -to [get_clocks mgmt_clk]
