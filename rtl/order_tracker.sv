// Tacholess order tracker: harmonic-sum speed estimate, angle integration and resampling.
module order_tracker
  import order_tracker_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  // SPECTRUM FROM FFT
  input  logic        spec_valid,
  input  logic [31:0] spec_data,
  input  logic        spec_last,
  output logic        spec_ready,

  // CAPTURE SAMPLES
  input  logic        cap_valid,
  input  logic [2:0]  cap_channel,
  input  logic [23:0] cap_data,

  // RESAMPLED DATA TO DSP
  output logic        res_valid,
  output logic [2:0]  res_channel,
  output logic [23:0] res_data,
  input  logic        res_ready,

  // SPEED
  output logic        speed_valid,
  output logic [31:0] speed_data,

  // REGISTER PORT
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // TEST
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Scan chains are stitched after placement.
  assign scan_out = '0;

endmodule
