kind = "block"
kit = "asap7"

# twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for static drop: each instruction bank is one 256x128 macro at 5 mW, each local-store
# bank one 256x64 macro at 3 mW
[power]
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram_256x64 = 3.0

# core clock, 1.0 GHz speed grade
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# register-port clock, 100 MHz
[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# scan shift, 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# dispatch port
[[timing.port]]
name = "disp_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# DMA port
[[timing.port]]
name = "dma_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

# register port
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# sustained rate on the filter-chain workload
[[goal]]
figure = "bench_ops_per_cycle"
min = 2.8

# outline fixed from the derivative's netlist at 52% starting utilization; the six macros cover the
# area of the strip's eight, and the project's utilization check judges the 52%
[[goal]]
figure = "die_area_um2"
min = 26000.0
max = 28000.0

# outline of 1:2 (height to width) within 2%
[[goal]]
figure = "die_width_per_height"
value = "die_width_um / die_height_um"
min = 1.96
max = 2.04

# power on the workload at 1.0 GHz: the 22 mW of fixed macro power stays and the other 28 mW scales
# with the clock
[[goal]]
figure = "power_mw"
max = 53.1
