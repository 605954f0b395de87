// Capture input and the newest eight samples of every channel, read as four consecutive taps.
module sample_ring
  import order_tracker_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // CAPTURE STREAM
  input  logic                cap_valid,
  input  logic [2:0]          cap_channel,
  input  logic [SAMPLE_W-1:0] cap_data,
  output logic [15:0]         sample_count,

  // TAP READ
  input  logic [2:0]          tap_slot,
  input  logic [2:0]          tap_channel,
  output logic [SAMPLE_W-1:0] tap_data [4],

  // OVERFLOW
  input  logic [15:0]         needed_sample,
  input  logic                offset_moved,
  output logic                ring_overflow
);

  // CAPTURE REGISTER
  logic                capture_valid;
  logic [2:0]          capture_channel;
  logic [SAMPLE_W-1:0] capture_data;
  logic                capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= cap_valid;
    end
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (cap_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_channel <= cap_channel;
    capture_data <= cap_data;
  end

  // SAMPLE COUNT
  logic sample_done;
  logic count_clk;

  assign sample_done = capture_valid & (capture_channel == 3'd7);

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (sample_done),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
    end else begin
      sample_count <= sample_count + 16'd1;
    end
  end

  // RING STORAGE
  // Sample m is written into slot m mod 8, one gated register per slot and channel.
  logic [RING_DEPTH-1:0]               slot_write;
  logic [CHANNELS-1:0]                 channel_write;
  logic [CHANNELS-1:0][SAMPLE_W-1:0]   ring [RING_DEPTH];
  logic [RING_DEPTH-1:0][CHANNELS-1:0] write_enable;

  assign slot_write = capture_valid ? (RING_DEPTH'(1) << sample_count[2:0]) : '0;
  assign channel_write = CHANNELS'(1) << capture_channel;

  for (genvar slot = 0; slot < RING_DEPTH; slot++) begin : g_slot
    for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
      logic                write_clk;
      logic [SAMPLE_W-1:0] value;

      assign write_enable[slot][channel] = slot_write[slot] & channel_write[channel];

      clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_enable[slot][channel]),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
      );

      always_ff @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= capture_data;
        end
      end

      assign ring[slot][channel] = value;
    end
  end

  // CHANNEL SELECT
  logic [SAMPLE_W-1:0] slot_value [RING_DEPTH];

  for (genvar slot = 0; slot < RING_DEPTH; slot++) begin : g_channel_select
    assign slot_value[slot] = ring[slot][tap_channel];
  end

  // SLOT ROTATE
  // Rotating by the slot of tap n-1 in three binary steps needs 16 two-way
  // multiplexers a bit instead of 28 for four separate eight-way ones.
  logic [2:0]          first_slot;
  logic [SAMPLE_W-1:0] rotate_four [7];
  logic [SAMPLE_W-1:0] rotate_two [5];
  logic [SAMPLE_W-1:0] rotate_one [4];

  assign first_slot = tap_slot - 3'd1;

  for (genvar index = 0; index < 7; index++) begin : g_rotate_four
    assign rotate_four[index] = first_slot[2] ? slot_value[(index + 4) % RING_DEPTH] : slot_value[index];
  end

  for (genvar index = 0; index < 5; index++) begin : g_rotate_two
    assign rotate_two[index] = first_slot[1] ? rotate_four[index + 2] : rotate_four[index];
  end

  for (genvar index = 0; index < 4; index++) begin : g_rotate_one
    assign rotate_one[index] = first_slot[0] ? rotate_two[index + 1] : rotate_two[index];
  end

  // TAP REGISTER
  always_ff @(posedge clk) begin
    tap_data <= rotate_one;
  end

  // OVERFLOW
  // A beat of sample m overwrites sample m-8, which tap n-1 of a sample n <= m-7 still reads.
  // A lower SAMPLE_OFFSET can also move the needed sample behind the ring with no beat at
  // all. Tap n-1 is gone at a lead of eight, and at a lead of seven once a beat of the next
  // sample has overwritten part of it, so either step is flagged, and so is every further
  // move of the offset while the lead stays there.
  logic [15:0] write_lead;
  logic        sample_partial;
  logic        overwrites_needed;
  logic        tap_lost;
  logic        tap_lost_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_partial <= 1'b0;
    end else if (capture_valid) begin
      sample_partial <= (capture_channel != 3'd7);
    end
  end

  assign write_lead = sample_count - needed_sample;
  assign overwrites_needed = ~write_lead[15] & (write_lead >= 16'd7);
  assign tap_lost = ~write_lead[15] & ((write_lead >= 16'd8) | ((write_lead == 16'd7) & sample_partial));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_overflow <= 1'b0;
      tap_lost_seen <= 1'b0;
    end else begin
      ring_overflow <= (capture_valid & overwrites_needed) | (tap_lost & (~tap_lost_seen | offset_moved));
      tap_lost_seen <= tap_lost;
    end
  end

  // ASSERTIONS
  write_single : assert property (@(posedge clk) disable iff (!rst_n) $onehot0(write_enable));

endmodule
