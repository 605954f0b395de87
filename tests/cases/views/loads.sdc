set_load -pin_load 0.0200 [get_ports {reg_ack}]
set_load -pin_load 0.0200 [get_ports {res_valid}]
