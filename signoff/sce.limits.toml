kind = "block"
kit = "asap7"

# twice the planned 48,000 cells
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# sram power for ir drop
[power.macro_mw]
fakeram_256x64 = 2.0
fakeram7_256x32 = 2.0
fakeram_256x128 = 3.5

[timing]
# crossings and asynchronous resets
max_delay_ns = 1.0

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# functional port budgets, both directions
[[timing.port]]
name = ["s_act_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["m_out_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["s_wgt_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan ports, and every port in shift
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# workload with eight matches a lane in every chunk
[[goal]]
figure = "bench_matched_macs_per_cycle"
min = 15.5

# outline fixed at RTL freeze: 54% starting utilization at 1.5:1
# (die 247.644 x 167.400 um)
[[goal]]
figure = "die_area_um2"
max = 41460
