# functional mode, common to both speed grades: the grade's constraints set core_period (ps) and source this
source /opt/signoff/sdc.tcl
source flow/generated/derates.sdc
source constraints/port_reference.tcl

set port_period 10000

# core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register-port clock
create_clock -name cfg_clk -period $port_period [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# scan_en is low in functional mode, which holds the scan muxes, the clock-gate test pins and the memory enables
set_case_analysis 0 [get_ports scan_en]

# dispatch port
set core_edge [port_reference clk]
set dispatch_in [get_ports {disp_launch_valid disp_launch_data[*] disp_retire_ready}]
set dispatch_out [get_ports {disp_launch_ready disp_retire_valid disp_retire_data[*]}]
set_input_delay {*}$core_edge -max 450 $dispatch_in
set_input_delay {*}$core_edge -min 0 $dispatch_in
set_output_delay {*}$core_edge -max 450 $dispatch_out
set_output_delay {*}$core_edge -min 0 $dispatch_out

# dma port
set dma_in [get_ports {dma_req_valid dma_req_write dma_req_addr[*] dma_req_wdata[*] dma_rsp_ready}]
set dma_out [get_ports {dma_req_ready dma_rsp_valid dma_rsp_rdata[*]}]
set_input_delay {*}$core_edge -max 560 $dma_in
set_input_delay {*}$core_edge -min 0 $dma_in
set_output_delay {*}$core_edge -max 560 $dma_out
set_output_delay {*}$core_edge -min 0 $dma_out

# register port
set port_edge [port_reference cfg_clk]
set register_in [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set register_out [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$port_edge -max 4500 $register_in
set_input_delay {*}$port_edge -min 0 $register_in
set_output_delay {*}$port_edge -max 4500 $register_out
set_output_delay {*}$port_edge -min 0 $register_out

# scan chains, seven on clk and the last on cfg_clk, at half the period of their clock
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max [expr {0.5 * $core_period}] $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max [expr {0.5 * $core_period}] $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$port_edge -max [expr {0.5 * $port_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$port_edge -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$port_edge -max [expr {0.5 * $port_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$port_edge -min 0 [get_ports {scan_out[7]}]

# resets
set_input_delay {*}$core_edge 0 [get_ports rst_n]
set_input_delay {*}$port_edge -max 4500 [get_ports cfg_rst_n]
set_input_delay {*}$port_edge -min 0 [get_ports cfg_rst_n]
# rst_n is asynchronous and ends in two-flop reset synchronizers, so only the wire from the pin is bounded, to 1 ns
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 1000
# cfg_rst_n likewise, with 1 ns after the register-port input budget that it shares
set_max_delay -ignore_clock_latency -from [get_ports cfg_rst_n] [expr {4500 + 1000}]
# an asynchronous input has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# register-port handshake
# the request level crosses into clk through a two-flop synchronizer, and the address, data and write
# flag are held until the acknowledge returns, so they need only settle within one core period
set_max_delay -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk] 1000
# no hold relation exists between the asynchronous clocks
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# the acknowledge level returns through a two-flop synchronizer in cfg_clk, and the read data are held
# from before the acknowledge rises until the request falls
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk] 1000
# no hold relation exists between the asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
