// Configuration and status registers, accessed once for each request raised by the register bridge.
module register_file
  import order_tracker_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // FROM AND TO THE BRIDGE
  input  logic                 bridge_request,
  input  logic                 bridge_write,
  input  logic [7:0]           bridge_address,
  input  logic [31:0]          bridge_write_data,
  output logic                 core_acknowledge,
  output logic [31:0]          core_read_data,

  // EVENTS
  input  logic                 frame_accepted,
  input  logic                 frame_error,
  input  logic                 ring_overflow,
  input  logic                 speed_overflow,
  input  logic                 speed_queued,

  // CONFIGURATION
  output logic [F0_W-1:0]      cfg_f0_base,
  output logic [3:0]           cfg_harmonics,
  output logic [PENALTY_W-1:0] cfg_penalty,
  output logic [31:0]          cfg_angle_step,
  output logic [OFFSET_W-1:0]  cfg_sample_offset
);

  localparam int STATUS_W = 5;
  localparam logic [STATUS_W-1:0] STATUS_CLEARABLE = 5'b0_1111;   // SPEED_STARTED is read only

  logic                request_seen;
  logic                access;
  logic                write_access;
  logic                f0_base_write;
  logic                harmonics_write;
  logic                penalty_write;
  logic                angle_step_write;
  logic                sample_offset_write;
  logic                status_write;
  logic                f0_base_valid;
  logic                harmonics_valid;
  logic                angle_step_valid;
  logic                sample_offset_open;
  logic                write_refused;
  logic [STATUS_W-1:0] status;
  logic [STATUS_W-1:0] status_set;
  logic [STATUS_W-1:0] status_clear;
  logic [31:0]         frame_count;
  logic [31:0]         read_value;
  logic                f0_base_clk;
  logic                harmonics_clk;
  logic                penalty_clk;
  logic                angle_step_clk;
  logic                sample_offset_clk;
  logic                frame_count_clk;
  logic                read_data_clk;

  // REQUEST SYNCHRONIZER
  sync_bit u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (bridge_request),
    .sync_out (request_seen)
  );

  // ACCESS AND ACKNOWLEDGE
  // The acknowledge follows the synchronized request a cycle later, so the access is
  // the one cycle in which the request is seen and not yet acknowledged.
  assign access = request_seen & ~core_acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_acknowledge <= 1'b0;
    end else begin
      core_acknowledge <= request_seen;
    end
  end

  // WRITE DECODE
  assign write_access = access & bridge_write;
  assign f0_base_write = write_access & (bridge_address == REG_F0_BASE);
  assign harmonics_write = write_access & (bridge_address == REG_HARMONICS);
  assign penalty_write = write_access & (bridge_address == REG_PENALTY);
  assign angle_step_write = write_access & (bridge_address == REG_ANGLE_STEP);
  assign sample_offset_write = write_access & (bridge_address == REG_SAMPLE_OFFSET);
  assign status_write = write_access & (bridge_address == REG_STATUS);

  // RANGE CHECKS
  assign f0_base_valid = (bridge_write_data[F0_W-1:0] >= F0_W'(F0_BASE_MIN))
                       & (bridge_write_data[F0_W-1:0] <= F0_W'(F0_BASE_MAX));
  assign harmonics_valid = (bridge_write_data[3:0] != 4'd0)
                         & (bridge_write_data[3:0] <= 4'(HARMONICS_MAX));
  assign angle_step_valid = (bridge_write_data != 32'd0);

  // A speed queued in the cycle of the write already closes the offset.
  assign sample_offset_open = ~status[STATUS_SPEED_STARTED] & ~speed_queued;

  assign write_refused = (f0_base_write & ~f0_base_valid)
                       | (harmonics_write & ~harmonics_valid)
                       | (angle_step_write & ~angle_step_valid)
                       | (sample_offset_write & ~sample_offset_open);

  // F0_BASE
  clock_gate u_f0_base_gate (
    .clk         (clk),
    .enable      (f0_base_write & f0_base_valid),
    .test_enable (scan_en),
    .gated_clk   (f0_base_clk)
  );

  always_ff @(posedge f0_base_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_f0_base <= F0_BASE_RESET;
    end else begin
      cfg_f0_base <= bridge_write_data[F0_W-1:0];
    end
  end

  // HARMONICS
  clock_gate u_harmonics_gate (
    .clk         (clk),
    .enable      (harmonics_write & harmonics_valid),
    .test_enable (scan_en),
    .gated_clk   (harmonics_clk)
  );

  always_ff @(posedge harmonics_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_harmonics <= HARMONICS_RESET;
    end else begin
      cfg_harmonics <= bridge_write_data[3:0];
    end
  end

  // PENALTY
  clock_gate u_penalty_gate (
    .clk         (clk),
    .enable      (penalty_write),
    .test_enable (scan_en),
    .gated_clk   (penalty_clk)
  );

  always_ff @(posedge penalty_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_penalty <= PENALTY_RESET;
    end else begin
      cfg_penalty <= bridge_write_data[PENALTY_W-1:0];
    end
  end

  // ANGLE_STEP
  clock_gate u_angle_step_gate (
    .clk         (clk),
    .enable      (angle_step_write & angle_step_valid),
    .test_enable (scan_en),
    .gated_clk   (angle_step_clk)
  );

  always_ff @(posedge angle_step_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_angle_step <= ANGLE_STEP_RESET;
    end else begin
      cfg_angle_step <= bridge_write_data;
    end
  end

  // SAMPLE_OFFSET
  clock_gate u_sample_offset_gate (
    .clk         (clk),
    .enable      (sample_offset_write & sample_offset_open),
    .test_enable (scan_en),
    .gated_clk   (sample_offset_clk)
  );

  always_ff @(posedge sample_offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_sample_offset <= SAMPLE_OFFSET_RESET;
    end else begin
      cfg_sample_offset <= {2'b00, bridge_write_data[13:0]};
    end
  end

  // STATUS
  // A flag raised in the cycle of its clear stays set.
  always_comb begin
    status_set = '0;
    status_set[STATUS_FRAME_ERROR] = frame_error;
    status_set[STATUS_RING_OVERFLOW] = ring_overflow;
    status_set[STATUS_SPEED_OVERFLOW] = speed_overflow;
    status_set[STATUS_WRITE_REFUSED] = write_refused;
    status_set[STATUS_SPEED_STARTED] = speed_queued;
  end

  assign status_clear = status_write ? (bridge_write_data[STATUS_W-1:0] & STATUS_CLEARABLE) : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= status_set | (status & ~status_clear);
    end
  end

  // FRAME_COUNT
  clock_gate u_frame_count_gate (
    .clk         (clk),
    .enable      (frame_accepted),
    .test_enable (scan_en),
    .gated_clk   (frame_count_clk)
  );

  always_ff @(posedge frame_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
    end else begin
      frame_count <= frame_count + 32'd1;
    end
  end

  // READ DATA
  always_comb begin
    case (bridge_address)
      REG_ID:            read_value = ID_VALUE;
      REG_F0_BASE:       read_value = 32'(cfg_f0_base);
      REG_HARMONICS:     read_value = 32'(cfg_harmonics);
      REG_PENALTY:       read_value = 32'(cfg_penalty);
      REG_ANGLE_STEP:    read_value = cfg_angle_step;
      REG_SAMPLE_OFFSET: read_value = 32'(cfg_sample_offset);
      REG_STATUS:        read_value = 32'(status);
      REG_FRAME_COUNT:   read_value = frame_count;
      default:           read_value = '0;
    endcase
  end

  clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    core_read_data <= read_value;
  end

  // ASSERTIONS
  // Lint counts a reset in the disable condition as a synchronous use of it, so that is waived here.
  /* verilator lint_off SYNCASYNCNET */
  fields_held_while_seen: assert property (
    @(posedge clk) disable iff (!rst_n)
    !request_seen || $stable({bridge_write, bridge_address, bridge_write_data})
  );

  // Each register may only change to a value in its range.
  f0_base_in_range: assert property (
    @(posedge clk) disable iff (!rst_n)
    $stable(cfg_f0_base) || ((cfg_f0_base >= F0_W'(F0_BASE_MIN)) && (cfg_f0_base <= F0_W'(F0_BASE_MAX)))
  );

  harmonics_in_range: assert property (
    @(posedge clk) disable iff (!rst_n)
    $stable(cfg_harmonics) || ((cfg_harmonics != 4'd0) && (cfg_harmonics <= 4'(HARMONICS_MAX)))
  );

  angle_step_nonzero: assert property (
    @(posedge clk) disable iff (!rst_n)
    $stable(cfg_angle_step) || (cfg_angle_step != 32'd0)
  );

  sample_offset_frozen: assert property (
    @(posedge clk) disable iff (!rst_n)
    !$past(status[STATUS_SPEED_STARTED]) || $stable(cfg_sample_offset)
  );
  /* verilator lint_on SYNCASYNCNET */

endmodule
