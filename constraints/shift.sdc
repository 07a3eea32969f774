# ============================================================================
# shift.sdc
# Scan shift mode constraints of ptr_analyzer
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

# The tester drives every clock port at 100 MHz while it shifts.
set shift_period 10000

foreach clock {core_clk mgmt_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3} {
  create_clock -name $clock -period $shift_period [get_ports $clock]
}

set_clock_uncertainty -setup 150 [all_clocks]
set_clock_uncertainty -hold  8   [all_clocks]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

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
# Ports
# ============================================================================

# Every port takes 40% of the shift period each way, on the clock of the
# logic behind it.
set budget [expr {0.4 * $shift_period}]

proc port_budget {clock inputs outputs} {
  global budget
  if {[llength $inputs]} {
    set_input_delay  {*}[clock_reference $clock] -max $budget $inputs
    set_input_delay  {*}[clock_reference $clock] -min 0       $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}[clock_reference $clock] -max $budget $outputs
    set_output_delay {*}[clock_reference $clock] -min 0       $outputs
  }
}

foreach lane {0 1 2 3} {
  port_budget rx_clk$lane [get_ports [list line${lane}_valid line${lane}_lock line${lane}_data*]] {}
}
port_budget core_clk [get_ports {demap_ready event_ready}] \
  [get_ports {demap_valid demap_channel* demap_data* event_valid event_record*}]
port_budget mgmt_clk [get_ports {reg_req reg_write reg_addr* reg_wdata*}] \
  [get_ports {reg_ack reg_rdata*}]

# Chains 0 to 10 run on core_clk, chain 11 on mgmt_clk and chains 12 to 15 on
# rx_clk0 to rx_clk3.
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain < 11} {
    set clock core_clk
  } elseif {$chain == 11} {
    set clock mgmt_clk
  } else {
    set clock rx_clk[expr {$chain - 12}]
  }
  port_budget $clock [get_ports "scan_in\[$chain\]"] [get_ports "scan_out\[$chain\]"]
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
