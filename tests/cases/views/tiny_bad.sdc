current_design order_tracker
set period 8.138
create_clock -name clk -period $period [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_input_delay [expr {$period / 2}] -clock [get_clocks {clk}] -add_delay [get_ports {spec_valid}]
set_load -pin_load 0.0200 [get_ports {res_missing}]
