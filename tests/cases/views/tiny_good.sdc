current_design order_tracker
create_clock -name clk -period 8.1380 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_input_delay 4.0690 -clock [get_clocks {clk}] -add_delay [get_ports {spec_valid}]
set_output_delay 1.0000 -clock [get_clocks {clk}] -add_delay [get_ports {res_valid}]
set_load -pin_load 0.0200 [get_ports {res_valid}]
