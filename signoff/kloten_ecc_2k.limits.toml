# Kloten-ECC 2K-pattern derivative, sign-off limits from the specification
# with the tables at 2,048 entries

kind = "block"
kit = "asap7"

# Ceiling: twice the planned 78,000 cells
cells = 156000

[limits]
# 3% per rail at 1.25 times the peak workload's power is 2.4% at that power
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_256x256 = 7.4
fakeram_256x64 = 2.4
fakeram7_64x256 = 3.0

# Core and control clocks
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_ctrl"
modes = ["func", "mbist"]
period_ns = 1.778
uncertainty_ns = [0.008, 0.050]

# TAP and scan shift clock
[[timing.clock]]
name = "tck"
modes = ["func", "shift", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.050]

# Read return from the PHY read FIFO
[[timing.port]]
name = ["rd_*"]
modes = ["func", "mbist"]
input_ns = [0.030, 0.360]

# Read data out and credit return
[[timing.port]]
name = ["rdo_*"]
modes = ["func", "mbist"]
input_ns = [0.030, 0.445]
output_ns = [0.0, 0.445]

# AXI4-Lite and interrupt
[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func", "mbist"]
input_ns = [0.030, 0.800]
output_ns = [0.0, 0.800]

# TAP, scan, and every port in scan shift
[[timing.port]]
name = "*"
input_pct = [0.15, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Eleven SRAMs: four 256x256, four 256x64, three 64x256
[[goal]]
figure = "macro_area_um2"
min = 18649.0

# One codeword per cycle
[[goal]]
figure = "bench_codewords_per_kcycle"
min = 1000

# Clean line within 7 cycles of its second half-burst
[[goal]]
figure = "bench_clean_latency_cycles"
max = 7

# Full search within 9 x 2048 / lanes + 150 cycles
[[goal]]
figure = "search_overhead_cycles"
value = "bench_search_cycles - 18432 / bench_trial_lanes"
max = 150

# And no longer than the block's full search, 9 x 1024 / 2 + 150 cycles
[[goal]]
figure = "bench_search_cycles"
max = 4758
