# the derivative's metal-only rehearsal judged under the 1.0 GHz grade's limits and constraints; its twin
# signoff/hauyne_vpu_compact_eco.toml judges the same round under the 900 MHz grade's
include = "signoff/hauyne_vpu_compact_1ghz.limits.toml"
design = "design_compact.json"

# the base's build folder and the ECO round under judgement, built by make PRODUCT=compact eco-round ECO=NAME
# in build/compact/eco_NAME; signoff run ... -D build=FOLDER -D eco=NAME for others
[vars]
build = "build/compact"
eco = "compact_rehearsal"

# the kit's abstracts as installed, which the flow reads too
[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
model = ["tb/models/fakeram_256x128.v"]

# a metal-only ECO keeps the function, so the base's synthesized netlist, copied by the round, stays the
# reference
[files]
synth = "$build/eco_$eco/hauyne_vpu/synth/hauyne_vpu.v"
def = "$build/eco_$eco/hauyne_vpu/6_final.def"
gds = "$build/eco_$eco/hauyne_vpu/6_final.gds"

# The round may change only the signal wires and their vias, on M1 to M7 and V1 to V6, and every cell, fill
# and tap of the base, its pins, ports and outline, and the layers above the signal routing (the supply
# straps on M8 and M9 and the cuts V7 and V8) must stand; layers names the layers that are held. The logic
# item is not kept: it allows sizes, buffers, inverter pairs and clones only, while an ECO rebuilds gates on
# spares of other functions (an AND2 as NAND2 and INV, or as AO22 with a tied pair), so equiv and rtl judge
# the function instead.
[frozen]
start = "$build/hauyne_vpu/6_final.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline", "ports"]
layers = ["M8", "M9", "V7", "V8", "Pad"]
reason = "a metal-only ECO on the derivative's base layout: spares and existing cells are wired anew on the signal routing layers and their cuts, with no cell added, moved or removed"

[[mode]]
name = "func"
sdc = ["constraints/compact/func_1ghz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/compact/shift.sdc"]

# drivers and loads of the interface document, every port group in both modes
[[timing.port]]
name = "disp_*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "dma_*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "cfg_*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# scan ports at half the period of their clock: clk for chains 0 to 6, cfg_clk for chain 7
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "clk"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

# scan shift, every port at half the 10 ns period
[[timing.port]]
name = "disp_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "dma_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# the workload's power at 1.0 GHz: the design description keeps the 900 MHz clock, which the command gives
# every bench run, and the bench takes the first period that it is given
[power]
workload = "+test=workload +period_ns=1.0"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
reason = "asynchronous reset inputs, each taken into its clocks through a two-flop reset synchronizer and applied synchronously"

[[crossing]]
scheme = "reset"
from = ["u_cfg_side_reset_sync.rst_out_n"]
reason = "cfg_rst_n, once synchronized in cfg_clk, is taken into clk by the core-side reset synchronizer of the handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.request", "u_cfg_port.acknowledge"]
reason = "request and acknowledge levels of the register-port four-phase handshake, each through a two-flop hv_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.request_write", "u_cfg_port.request_addr", "u_cfg_port.request_wdata", "u_cfg_port.read_hold"]
reason = "held from the request until the acknowledge returns, and taken on the far side only once the synchronized level is seen"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in layout; the RTL declares the scan ports and ties scan_out low"

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]", "disp_launch_data[3]", "disp_launch_data[4]", "disp_launch_data[5]", "disp_launch_data[6]", "disp_launch_data[7]"]
reason = "cfg_addr bits 1:0 are the byte offset within a 32-bit register and launch bits 7:3 are reserved; the interface document states that both are ignored"

# the main bench's runs again, with the check that each SRAM macro is clocked exactly in its access
# cycles; it binds to the macro model, which the main bench may not do
[[extra_bench]]
top = "hauyne_vpu_tb"
files = ["tb/hv_tb_pkg.sv", "tb/hv_tb_dma_master.sv", "tb/hv_tb_dispatch_master.sv", "tb/hv_tb_register_master.sv",
         "tb/hauyne_vpu_tb.sv", "tb/hv_tb_sram_clocks.sv", "tb/compact/hv_tb_sram_clocks_256x128.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=workload", "+test=dma", "+test=fetch", "+test=random +seed=1"]
