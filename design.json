{
  "top": "order_tracker",
  "files": [
    "rtl/order_tracker_pkg.sv",
    "rtl/sram_512x32.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/stall_control.sv",
    "rtl/spectrum_writer.sv",
    "rtl/harmonic_lane.sv",
    "rtl/harmonic_engine.sv",
    "rtl/ridge_tracker.sv",
    "rtl/ridge_traceback.sv",
    "rtl/sample_ring.sv",
    "rtl/angle_integrator.sv",
    "rtl/farrow_interpolator.sv",
    "rtl/register_bridge.sv",
    "rtl/register_file.sv",
    "rtl/order_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.138, "target_ns": 8.138},
    {"port": "reg_clk", "period_ns": 25.0, "target_ns": 25.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "order_tracker_tb",
    "files": ["tb/order_tracker_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload +reg_ratio=3", "+test=stalls +seed=2 +reg_ratio=3",
                 "+test=resets +seed=4", "+test=registers", "+test=malformed +reg_ratio=3",
                 "+test=band_edges +reg_ratio=3", "+test=top_candidates +reg_ratio=3",
                 "+test=descent +reg_ratio=3", "+test=offset_back +reg_ratio=3",
                 "+test=steep_descent +reg_ratio=3"]
  },
  "spec": "doc/specification.rst",
  "model": "model/order_tracker_model.py",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/order_tracker.sdc"]},
  "goal": {"figure": "frame_latency_margin", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
