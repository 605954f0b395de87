# Order tracker: the specification's limits

kind = "block"
kit = "ihp-sg13g2"
cells = 66000                  # twice the planned 33,000 placed cells

[limits]
ir_drop_pct = 3                # static drop on each rail

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # TopMetal2 belongs to the chip

[timing]
max_delay_ns = 8.138           # crossings and asynchronous inputs: one core period

# CLOCKS

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.138              # 122.88 MHz, 600 cycles a sample
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 25.0               # 40 MHz register port
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk", "reg_clk"]
modes = ["shift"]
period_ns = 40.0               # 25 MHz scan shift
uncertainty_ns = [0.05, 0.25]

# PORTS, FUNCTIONAL MODE

[[timing.port]]
name = ["spec_*"]              # FFT, west edge; spec_ready runs the other way on the same budget
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["cap_*"]               # capture buffer, north edge
modes = ["func"]
input_ns = [0.0, 3.7]

[[timing.port]]
name = ["res_*"]               # DSP, east edge; res_ready runs the other way on the same budget
modes = ["func"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 4.1]

[[timing.port]]
name = ["speed_*"]             # south edge
modes = ["func"]
output_ns = [0.0, 4.4]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]   # register port on reg_clk, south edge
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# TEST PINS, EVERY MODE

[[timing.port]]
name = ["scan_*", "test_mode"] # south edge; 10 ns at the 40 ns shift clock
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# PORTS, SCAN SHIFT

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# DRIVERS AND LOADS

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# THROUGHPUT

[[goal]]
figure = "frame_latency_margin"   # ceil(512/LANES) x 1,024 + 1,100 less the frame latency, no stalls
value = "bench_frame_passes * 1024 + 1100 - bench_frame_cycles"
min = 0

# OUTLINE, FROZEN WITH THE RTL

[[goal]]
figure = "die_area_um2"           # 1,767.36 x 1,194.48 um: the 3:2 core at 52% starting utilization and its ring margin
max = 2112000
