# Mode from signoff's MODE variable or SIGNOFF_MODE, func when neither is set.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}
if {[info exists ::MODE]} {
  set mode $::MODE
}
if {$mode ni {func shift}} {
  error "order_tracker.sdc: unknown mode '$mode'"
}

# ARRIVAL WINDOWS
# Port registers on clk, ours and the neighbours', see the clock within
# 2.1 to 2.7 ns at the slow corner and 0.9 to 1.3 ns at the fast one.
# Setup binds at the slow corner, so -max adds that window's width. Hold
# binds at the fast corner, so -min takes off the fast window's width, and
# the slow window's where sign-off times the slow corner alone.
set late_window 0.6
set early_window 0.4
if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) ne "fast"} {
  set early_window 0.6
}

# CLOCKS
if {$mode eq "func"} {
  set clk_period 8.138
  set reg_clk_period 25.0
} else {
  set clk_period 40.0
  set reg_clk_period 40.0
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE PINS
if {$mode eq "func"} {
  # Functional mode: the chip holds test_mode low, so clock gates and reset synchronizers work normally.
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Scan shift: test_mode drives the internal resets straight from rst_n and reg_rst_n.
  set_case_analysis 1 [get_ports test_mode]
  # Scan shift: every flop takes its scan input and every clock gate is open.
  set_case_analysis 1 [get_ports scan_en]
}

# DRIVERS AND LOADS
# The hand-off models start at the clock ports' own edge, because the chip
# drives clk and reg_clk from its tree and a driving cell there would add its
# delay to every arc of the model.
if {[info exists ::env(VIEW_CORNER)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# DATA TRANSITION
# An eighth of the clock period at the slow corner (doc/specification.rst,
# Data transition). The kit's own limit of 2.5 ns would let a weak driver
# take a third of the cycle on its edge alone.
set_max_transition 1.0 [current_design]

# Budgets count from the mean clock arrival at our registers, so this comes after clocks, case analysis and loads.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set port_clock [at_mean_arrival reg_clk]

# SPECTRUM FROM FFT (clk, west)
if {$mode eq "func"} {
  set budget 3.3
} else {
  set budget 10.0
}
set spec_inputs [get_ports {spec_valid spec_data[*] spec_last}]
set_input_delay {*}$core_clock -max [expr {$budget + $late_window}] $spec_inputs
set_input_delay {*}$core_clock -min [expr {-$early_window}] $spec_inputs
set_output_delay {*}$core_clock -max [expr {$budget + $late_window}] [get_ports spec_ready]
set_output_delay {*}$core_clock -min [expr {-$early_window}] [get_ports spec_ready]

# CAPTURE SAMPLES (clk, north)
if {$mode eq "func"} {
  set budget 3.7
} else {
  set budget 10.0
}
set cap_inputs [get_ports {cap_valid cap_channel[*] cap_data[*]}]
set_input_delay {*}$core_clock -max [expr {$budget + $late_window}] $cap_inputs
set_input_delay {*}$core_clock -min [expr {-$early_window}] $cap_inputs

# RESAMPLED DATA TO DSP (clk, east)
if {$mode eq "func"} {
  set budget 4.1
} else {
  set budget 10.0
}
set res_outputs [get_ports {res_valid res_channel[*] res_data[*]}]
set_output_delay {*}$core_clock -max [expr {$budget + $late_window}] $res_outputs
set_output_delay {*}$core_clock -min [expr {-$early_window}] $res_outputs
set_input_delay {*}$core_clock -max [expr {$budget + $late_window}] [get_ports res_ready]
set_input_delay {*}$core_clock -min [expr {-$early_window}] [get_ports res_ready]

# SPEED (clk, south)
if {$mode eq "func"} {
  set budget 4.4
} else {
  set budget 10.0
}
set speed_outputs [get_ports {speed_valid speed_data[*]}]
set_output_delay {*}$core_clock -max [expr {$budget + $late_window}] $speed_outputs
set_output_delay {*}$core_clock -min [expr {-$early_window}] $speed_outputs

# REGISTER PORT (reg_clk, south)
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$port_clock -max 10.0 $reg_inputs
set_input_delay {*}$port_clock -min 0.0 $reg_inputs
set_output_delay {*}$port_clock -max 10.0 $reg_outputs
set_output_delay {*}$port_clock -min 0.0 $reg_outputs

# TEST PINS (clk, south)
set test_budget [expr {0.25 * $clk_period}]
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$core_clock -max $test_budget $test_inputs
set_input_delay {*}$core_clock -min 0.0 $test_inputs
set_output_delay {*}$core_clock -max $test_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]

# RESETS
set resets [get_ports {rst_n reg_rst_n}]
# Both resets are asserted asynchronously and released through reset_sync, so they get a bound of one core period instead of a budget.
set_max_delay 8.138 -ignore_clock_latency -from $resets
# Asynchronous assertion has no hold relation to either clock.
set_false_path -hold -from $resets

# CLOCK CROSSINGS
if {$mode eq "func"} {
  # clk and reg_clk are asynchronous. Every crossing is a sync_bit or data held stable behind one, so it is bounded to one core period.
  set_max_delay 8.138 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
  set_max_delay 8.138 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
  # Asynchronous clocks have no hold relation.
  set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
  set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
} else {
  # Scan shift: both clocks come from one tester waveform, so the scan ports are timed against either. Between the registers of the two clocks only the lockup latch of the port chain passes data, and it holds each bit for half a cycle; every other such path ends at a D pin, which captures nothing while scan_en is high. Those paths keep the one-period bound of func.
  set_max_delay 8.138 -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks reg_clk]
  set_max_delay 8.138 -ignore_clock_latency -from [all_registers -clock reg_clk] -to [get_clocks clk]
  # Between the two trees there is no hold relation in shift, since the lockup latch covers the one path that shift uses.
  set_false_path -hold -from [all_registers -clock clk] -to [get_clocks reg_clk]
  set_false_path -hold -from [all_registers -clock reg_clk] -to [get_clocks clk]
}
