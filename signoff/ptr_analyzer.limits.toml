# Captivator-PTR sign-off limits, from the statement of work
kind = "block"
kit = "asap7"
cells = 180000                  # twice the planned 90,000 synthesized cells (first synthesis, 32 demap channels)

[limits]
ir_drop_pct = 2                 # static drop per rail

[routing]
top_layer = "M7"                # signals on M1 to M7
top_supply_layer = "M9"         # M8 and M9 carry power

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeregfile_64x64 = 2.0
macro_mw.fakeram7_64x28 = 2.0
macro_mw.fakeram7_2048x39 = 3.0

[timing]
max_delay_ns = 1.0              # Gray pointer bus, source flop to first synchronizer

# Clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "mgmt_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = ["rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3"]
modes = ["func"]
period_ns = 6.429               # 155.52 MHz + 100 ppm
uncertainty_ns = [0.008, 0.150]

# Clocks, scan shift mode
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# Ports, functional mode
[[timing.port]]
name = "line*"
modes = ["func"]
input_ns = [0.0, 2.9]
against = "pin"                 # rx_clkN is forwarded with the data

[[timing.port]]
name = "demap_*"
modes = ["func"]
input_ns = [0.0, 0.70]          # demap_ready: period less the neighbour's 0.55 ns
output_ns = [0.0, 0.55]

[[timing.port]]
name = "event_*"
modes = ["func"]
input_ns = [0.0, 0.75]          # event_ready: period less the neighbour's 0.50 ns
output_ns = [0.0, 0.50]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_*"
modes = ["func"]
optional = true
input_pct = [0, 40]
output_pct = [0, 40]

# Ports, scan shift mode
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Drivers and loads, every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Throughput: four lines at 155.52 MHz less 100 ppm and window edges
[[goal]]
figure = "bench_core_words_per_us"
min = 621.9

# Outline fixed at RTL freeze: 52% starting utilization, 1.3 times as tall as wide
[[goal]]
figure = "die_area_um2"
max = 52813
