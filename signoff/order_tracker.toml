include = "signoff/order_tracker.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/order_tracker/base/1_2_yosys.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/order_tracker.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/order_tracker.sdc"]
vars = { MODE = "shift" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis"

[[allow]]
what = "constant_output"
names = ["speed_data[14:0]"]
reason = "a speed is a fundamental in 1/64 bin shifted left by 15, so its low 15 bits are always zero"
