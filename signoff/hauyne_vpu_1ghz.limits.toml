kind = "block"
kit = "asap7"

# twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for static drop, 3 mW per 256x64 macro; each instruction bank is two of them, so the
# 5 mW of a 256x128 macro is not used
[power]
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

# outline fixed at RTL freeze from the frozen netlist at 52% starting utilization; the range holds the
# outline of release 1.6 and one fixed again for the netlist of the 1.0 GHz grade, and the project's
# utilization check judges the 52%
[[goal]]
figure = "die_area_um2"
min = 26000.0
max = 28000.0

# outline of 1:4.5 (height to width) within 2%
[[goal]]
figure = "die_width_per_height"
value = "die_width_um / die_height_um"
min = 4.41
max = 4.59

# power on the workload at 1.0 GHz: of the 900 MHz limit, the 24 mW of macro power stays and the other
# 28 mW scales with the clock
[[goal]]
figure = "power_mw"
max = 55.1
