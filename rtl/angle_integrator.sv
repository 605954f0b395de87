// Integrates the speed to shaft angle and issues resample instants through a bit-serial divider.
module angle_integrator
  import order_tracker_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                stall_integrator,

  // SPEED QUEUE
  input  logic                queue_valid,
  input  logic [SPEED_W-1:0]  queue_speed,
  output logic                queue_pop,

  // CONFIGURATION
  input  logic [31:0]         cfg_angle_step,
  input  logic [OFFSET_W-1:0] cfg_sample_offset,

  // SAMPLE RING
  input  logic [15:0]         sample_count,

  // INSTANTS
  output logic                instant_valid,
  output logic [15:0]         instant_sample,
  output logic [MU_W-1:0]     instant_mu,
  input  logic                instant_ready,

  output logic [15:0]         integrator_sample,
  output logic                offset_moved       // sample moved to a new SAMPLE_OFFSET
);

  // The integrator keeps the distance from phase to target instead of both.
  // It starts at zero, grows by the step only while it is below the speed and
  // falls by the speed only while it is not, so it lies in 0 to speed + step
  // and never wraps, so 33 bits give the same results as the 40-bit phase.
  localparam int DISTANCE_W = SPEED_W + 1;

  logic run;

  assign run = ~stall_integrator;

  // STATE
  logic                  started;
  logic                  speed_needed;
  logic [5:0]            block_position;
  logic [SPEED_W-1:0]    speed;
  logic [31:0]           angle_step;
  logic [15:0]           sample;
  logic [DISTANCE_W-1:0] distance;

  logic                  divider_busy;
  logic                  result_valid;
  logic [3:0]            bits_left;
  logic [SPEED_W-1:0]    remainder;
  logic [MU_W-1:0]       quotient;
  logic [15:0]           division_sample;

  // DECISIONS
  logic signed [15:0] sample_lead;
  logic               sample_ready;
  logic               crossing;
  logic               divider_free;
  logic               take_speed;
  logic               working;
  logic               issue;
  logic               advance;
  logic               last_bit;

  // Sample n is worked on once sample n+2 is complete. The sample numbers
  // wrap, so the compare is signed and holds while the ring leads by less
  // than 2^15 samples, which limits SAMPLE_OFFSET to 32,765.
  assign sample_lead = sample_count - sample - 16'd3;
  assign sample_ready = sample_lead >= 16'sd0;
  assign crossing = distance < DISTANCE_W'(speed);
  assign divider_free = ~divider_busy & (~result_valid | instant_ready);
  assign take_speed = run & speed_needed & queue_valid & ~divider_busy;
  assign working = run & ~speed_needed & sample_ready;
  assign issue = working & crossing & divider_free;
  assign advance = working & ~crossing;
  assign last_bit = divider_busy & (bits_left == 4'd1);

  assign queue_pop = take_speed;

  // SPEED BLOCK
  logic speed_clk;

  clock_gate u_speed_gate (
    .clk         (clk),
    .enable      (take_speed),
    .test_enable (scan_en),
    .gated_clk   (speed_clk)
  );

  always_ff @(posedge speed_clk) begin
    speed <= queue_speed;
    angle_step <= cfg_angle_step;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      speed_needed <= 1'b1;
      block_position <= '0;
    end else begin
      if (take_speed) begin
        started <= 1'b1;
        speed_needed <= 1'b0;
      end else if (advance && block_position == 6'd63) begin
        speed_needed <= 1'b1;
      end
      if (advance) begin
        block_position <= block_position + 6'd1;
      end
    end
  end

  // SAMPLE
  // Until the first speed is taken the sample follows SAMPLE_OFFSET.
  logic sample_clk;

  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (run & (advance | ~started)),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample <= started ? sample + 16'd1 : cfg_sample_offset;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_moved <= 1'b0;
    end else begin
      offset_moved <= run & ~started & (sample != cfg_sample_offset);
    end
  end

  // DISTANCE
  logic distance_clk;

  clock_gate u_distance_gate (
    .clk         (clk),
    .enable      (issue | advance),
    .test_enable (scan_en),
    .gated_clk   (distance_clk)
  );

  always_ff @(posedge distance_clk or negedge rst_n) begin
    if (!rst_n) begin
      distance <= '0;
    end else begin
      distance <= crossing ? distance + DISTANCE_W'(angle_step) : distance - DISTANCE_W'(speed);
    end
  end

  // DIVIDER
  // Restoring division of the distance by the speed, one quotient bit a cycle
  // from the cycle of the issue, so mu is ready 16 unstalled cycles later.
  logic [SPEED_W-1:0] dividend;
  logic [SPEED_W:0]   doubled;
  logic [SPEED_W+1:0] trial;
  logic               quotient_bit;
  logic [SPEED_W-1:0] next_remainder;
  logic               divider_clk;
  logic               division_clk;

  assign dividend = divider_busy ? remainder : distance[SPEED_W-1:0];
  assign doubled = {dividend, 1'b0};
  assign trial = {1'b0, doubled} - {2'b00, speed};
  assign quotient_bit = ~trial[SPEED_W+1];
  assign next_remainder = quotient_bit ? trial[SPEED_W-1:0] : doubled[SPEED_W-1:0];

  clock_gate u_divider_gate (
    .clk         (clk),
    .enable      (issue | (run & divider_busy)),
    .test_enable (scan_en),
    .gated_clk   (divider_clk)
  );

  always_ff @(posedge divider_clk) begin
    remainder <= next_remainder;
    quotient <= {quotient[MU_W-2:0], quotient_bit};
    bits_left <= divider_busy ? bits_left - 4'd1 : 4'd15;
  end

  clock_gate u_division_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (division_clk)
  );

  always_ff @(posedge division_clk) begin
    division_sample <= sample;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divider_busy <= 1'b0;
      result_valid <= 1'b0;
    end else if (run) begin
      divider_busy <= issue | (divider_busy & ~last_bit);
      result_valid <= last_bit | (result_valid & ~instant_ready);
    end
  end

  // OUTPUTS
  assign instant_valid = result_valid;
  assign instant_sample = division_sample;
  assign instant_mu = quotient;

  // An instant still in the divider is older than the current sample.
  assign integrator_sample = (divider_busy | result_valid) ? division_sample : sample;

  // ASSERTIONS
  // The divisor is the block speed, so a new speed waits for the divider.
  speed_steady : assert property (@(posedge clk) disable iff (!rst_n)
    divider_busy |-> !take_speed);

  pop_valid : assert property (@(posedge clk) disable iff (!rst_n)
    queue_pop |-> queue_valid);

  division_length : assert property (@(posedge clk) disable iff (!rst_n)
    issue |=> divider_busy && bits_left == 4'd15);

  division_end : assert property (@(posedge clk) disable iff (!rst_n)
    divider_busy && run && bits_left == 4'd1 |=> !divider_busy && result_valid);

  instant_held : assert property (@(posedge clk) disable iff (!rst_n)
    instant_valid && !instant_ready |=> instant_valid && $stable(instant_sample) && $stable(instant_mu));

  single_divider : assert property (@(posedge clk) disable iff (!rst_n)
    !(divider_busy && result_valid));

endmodule
