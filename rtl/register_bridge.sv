// Register port handshake on reg_clk and its request/acknowledge crossing into the core.
module register_bridge (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        scan_en,

  // REGISTER PORT
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // TO AND FROM THE CORE
  output logic        bridge_request,
  output logic        bridge_write,
  output logic [7:0]  bridge_address,
  output logic [31:0] bridge_write_data,
  input  logic        core_acknowledge,
  input  logic [31:0] core_read_data
);

  logic acknowledge_seen;
  logic capture;
  logic capture_enable;
  logic complete;
  logic finish;
  logic request_clk;
  logic read_data_clk;

  // ACKNOWLEDGE SYNCHRONIZER
  sync_bit u_acknowledge_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .async_in (core_acknowledge),
    .sync_out (acknowledge_seen)
  );

  // HANDSHAKE
  // Idle is bridge_request and reg_ack both low.
  assign capture = reg_req & ~bridge_request & ~reg_ack;
  assign complete = bridge_request & acknowledge_seen;
  assign finish = reg_ack & ~reg_req & ~acknowledge_seen;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      bridge_request <= 1'b0;
      reg_ack <= 1'b0;
    end else if (capture) begin
      bridge_request <= 1'b1;
    end else if (complete) begin
      bridge_request <= 1'b0;
      reg_ack <= 1'b1;
    end else if (finish) begin
      reg_ack <= 1'b0;
    end
  end

  // REQUEST FIELDS
  // The fields are not loaded while the port is in reset. The core can still act on a
  // request that rose just before the reset, and it reads the fields as they stand.
  assign capture_enable = capture & reg_rst_n;

  clock_gate u_request_gate (
    .clk         (reg_clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    bridge_write <= reg_write;
    bridge_address <= reg_addr;
    bridge_write_data <= reg_wdata;
  end

  // READ DATA
  clock_gate u_read_data_gate (
    .clk         (reg_clk),
    .enable      (complete),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= core_read_data;
    end
  end

  // ASSERTIONS
  // Lint counts a reset in the disable condition as a synchronous use of it, so that is waived here.
  /* verilator lint_off SYNCASYNCNET */
  handshake_exclusive: assert property (
    @(posedge reg_clk) disable iff (!reg_rst_n)
    !(bridge_request && reg_ack)
  );

  fields_held_in_transfer: assert property (
    @(posedge reg_clk) disable iff (!reg_rst_n)
    !$past(bridge_request || reg_ack) || $stable({bridge_write, bridge_address, bridge_write_data})
  );

  fields_held_in_reset: assert property (
    @(posedge reg_clk)
    $past(reg_rst_n) || $stable({bridge_write, bridge_address, bridge_write_data})
  );
  /* verilator lint_on SYNCASYNCNET */

endmodule
