# the flag logic runs between registers of the base's clk; taps arrive late in the cycle
create_clock -name clk -period 1111
set_input_delay 150 -clock clk [all_inputs]
set_input_delay 700 -clock clk [get_ports {lane_not_positive* lane_negative*}]
set_input_delay 700 -clock clk [get_ports {low_not_positive_n* low_negative_n* high_not_positive_n*}]
set_input_delay 350 -clock clk [get_ports {acc_write* launched* pick* reset_n}]
set_output_delay 200 -clock clk [all_outputs]
set_load 4 [all_outputs]
set_output_delay 330 -clock clk [get_ports {e3_clamped_next*}]
