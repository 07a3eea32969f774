# ============================================================================
# ptr_analyzer.common.toml
# Sign-off settings shared by the block's configuration and that of the
# release 1.3 ECO (eco/ptr_analyzer_eco.toml)
# ============================================================================

# The gated clocks slow the netlist runs of the bench: the workload run on
# the final netlist took over the 40 minutes allowed by default. With three,
# the collision run on the final netlist (3.75 ms of bench time at 1.03 to
# 1.10 us a second, 3,544 s from one start) ran into its 60 minutes from
# another start; five leaves it at about 60% of its time.
patience = 5

# Kit macros, each with its own behavioural model
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macro_models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_2048x39"
model = ["rtl/macro_models/fakeram7_2048x39.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macro_models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/macro_models/fakeram7_64x28.sv"]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_en", "scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to SDFHx1 after the floorplan and stitched into 16 chains after global placement, which rewires the scan_out ports that the RTL ties low"

# ============================================================================
# Crossings
# ============================================================================

# Reset synchronizers
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n", "mgmt_rst_n", "rx_rst*_n"]
to     = ["u_core_reset.stage1", "u_mgmt_reset.stage1", "g_lane[*].u_rx_reset.stage1"]
reason = "each reset pin is asynchronous and feeds only the first stage of the reset_sync in its own domain"

# Elastic buffer pointers and flags
[[crossing]]
scheme   = "synchroniser"
from     = ["g_lane[*].u_elastic.write_gray"]
to       = ["g_lane[*].u_elastic.u_write_gray_sync.stage1"]
gated_by = ["g_lane[*].u_elastic.core_request", "g_lane[*].u_elastic.core_done"]
reason   = "Gray write pointer into sync_2ff on core_clk, cleared by the core side of the clear handshake"

[[crossing]]
scheme   = "synchroniser"
from     = ["g_lane[*].u_elastic.read_gray"]
to       = ["g_lane[*].u_elastic.u_read_gray_sync.stage1"]
gated_by = ["g_lane[*].u_rx_reset.stage2", "g_lane[*].u_elastic.rx_request", "g_lane[*].u_elastic.rx_acknowledge", "g_lane[*].u_elastic.u_core_request_sync.stage2"]
reason   = "Gray read pointer into sync_2ff on rx_clkN, cleared by the line side of the clear handshake"

[[crossing]]
scheme   = "synchroniser"
from     = ["g_lane[*].u_elastic.overflow_toggle"]
to       = ["g_lane[*].u_elastic.u_overflow_sync.stage1"]
gated_by = ["g_lane[*].u_elastic.core_request", "g_lane[*].u_elastic.core_done"]
reason   = "overflow toggle level into sync_2ff on core_clk, cleared with the write pointer synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["g_lane[*].u_elastic.core_request", "g_lane[*].u_elastic.rx_request", "g_lane[*].u_elastic.rx_acknowledge"]
to     = ["g_lane[*].u_elastic.u_core_request_sync.stage1", "g_lane[*].u_elastic.u_rx_handshake_sync.stage1"]
reason = "clear handshake levels, one bit each way through sync_2ff, each held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from   = ["g_lane[*].u_elastic.line_lock_q"]
to     = ["g_lane[*].u_elastic.u_lock_sync.stage1"]
reason = "registered lineN_lock level into sync_2ff on core_clk for lock-loss detection"

[[crossing]]
scheme = "qualified"
from   = ["g_lane[*].u_elastic.storage"]
to     = ["g_lane[*].u_elastic.word_data", "g_lane[*].u_elastic.word_gap"]
reason = "FIFO words, read on core_clk only once the synchronized write pointer shows them written, and not rewritten until the read pointer has crossed back"

# Register port
[[crossing]]
scheme = "synchroniser"
from   = ["u_registers.request", "u_registers.answer", "u_registers.core_idle"]
to     = ["u_registers.u_to_core.stage1", "u_registers.u_to_mgmt.stage1"]
reason = "four-phase request and answer levels and the core idle level, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.request_write", "u_registers.request_addr", "u_registers.request_wdata", "u_registers.request_sequence"]
to     = ["u_registers.rbus_write", "u_registers.rbus_addr", "u_registers.rbus_wdata", "u_registers.bus_unowned", "u_registers.answer_sequence"]
reason = "request fields held on mgmt_clk from before the request level rises until the answer is taken, loaded on core_clk only when the synchronized request is seen in the idle state"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.answer_rdata", "u_registers.answer_sequence"]
to     = ["u_registers.reg_rdata", "u_registers.reg_ack", "u_registers.host_state", "u_registers.request"]
reason = "answer data and sequence bit held on core_clk while the synchronized answer is high, used on mgmt_clk only once it is seen; they have no reset, and after a core reset no request is taken for 12 cycles, by which time an answer from before the reset has left the synchronizer"

# ============================================================================
# Coverage
# ============================================================================

[[coverage.exclude]]
module = "deskew_control"
text   = ["(head_row[lane] == LAST_ROW) ? 4'd0"]
reason = "the head reaches the end of row 8 only on the last word of a frame, and the next word it fetches is always the next frame start, because writing starts only at a frame start and stops at any loss of frame, and a frame is longer than the 1,024-word buffer"

# ============================================================================
# Goals of the project
# ============================================================================

# Release 1.1: total power on the workload run 10% below release 1.0's
# 90.1 mW (specification, section 8.2)
[[goal]]
figure = "power_mw"
max    = 81.0
