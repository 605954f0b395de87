// Spectrum writer: takes FFT beats into the two frame buffers and keeps their states.
module spectrum_writer
  import order_tracker_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        parity,

  // SPECTRUM STREAM
  input  logic                        spec_valid,
  input  logic [31:0]                 spec_data,
  input  logic                        spec_last,
  output logic                        spec_ready,

  // CONFIGURATION
  input  logic [F0_W-1:0]             cfg_f0_base,
  input  logic [3:0]                  cfg_harmonics,
  input  logic [PENALTY_W-1:0]        cfg_penalty,

  // FRAME BUFFERS
  input  logic [1:0]                  follow,
  input  logic [1:0]                  buffer_release,
  output logic [1:0]                  frame_write,
  output logic [ADDR_W-1:0]           frame_write_address,
  output logic [31:0]                 frame_write_data,
  output logic [1:0]                  buffer_filling,
  output logic [1:0]                  buffer_full,
  output logic [9:0]                  write_count,
  output logic [1:0][F0_W-1:0]        buffer_f0_base,
  output logic [1:0][3:0]             buffer_harmonics,
  output logic [1:0][PENALTY_W-1:0]   buffer_penalty,

  // STATUS EVENTS
  output logic                        frame_accepted,
  output logic                        frame_error
);

  // STATE
  logic                  fill_buffer;                 // buffer of the frame being written
  logic [ADDR_W-1:0]     beat_index;                  // next beat of the frame, 0 between frames
  logic                  discarding;                  // beats after an unterminated beat 511
  logic                  zero_filling;                // zero words after an early spec_last
  logic                  pending_valid;
  logic [31:0]           pending_data;
  logic                  write_slot;                  // a write is allowed in this cycle

  // BEAT ACCEPTANCE
  logic                  accept;
  logic                  keep_beat;
  logic                  first_beat;
  logic                  last_beat_index;
  logic                  early_end;
  logic                  unterminated;

  assign accept = spec_valid && spec_ready;
  assign keep_beat = accept && !discarding;
  assign first_beat = beat_index == '0;
  assign last_beat_index = beat_index == ADDR_W'(WORDS - 1);
  assign early_end = keep_beat && spec_last && !last_beat_index;
  assign unterminated = keep_beat && !spec_last && last_beat_index;

  // BUFFER WRITE
  // Words are written in order, so the count of written words is the address.
  logic                  write_now;
  logic                  final_write;

  assign write_now = (pending_valid || zero_filling) && write_slot;
  assign final_write = write_now && write_count[ADDR_W-1:0] == ADDR_W'(WORDS - 1);
  assign frame_write[0] = write_now && !fill_buffer;
  assign frame_write[1] = write_now && fill_buffer;
  assign frame_write_address = write_count[ADDR_W-1:0];
  assign frame_write_data = pending_valid ? pending_data : '0;

  // NEXT STATE
  logic                  pending_valid_next;
  logic                  zero_filling_next;
  logic                  discarding_next;
  logic [ADDR_W-1:0]     beat_index_next;
  logic                  fill_buffer_next;
  logic [1:0]            filling_next;
  logic [1:0]            full_next;
  logic                  write_slot_next;
  logic                  ready_next;

  assign pending_valid_next = keep_beat || (pending_valid && !write_now);
  assign zero_filling_next = early_end || (zero_filling && !final_write);
  assign discarding_next = unterminated || (discarding && !(accept && spec_last));
  assign fill_buffer_next = fill_buffer ^ final_write;

  always_comb begin
    beat_index_next = beat_index;
    if (keep_beat) begin
      beat_index_next = (spec_last || last_beat_index) ? '0 : beat_index + 1'b1;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : gen_buffer_state
    logic this_buffer;

    assign this_buffer = fill_buffer == 1'(b);
    assign filling_next[b] = (buffer_filling[b] || (keep_beat && first_beat && this_buffer))
                          && !(final_write && this_buffer);
    assign full_next[b] = (buffer_full[b] || (final_write && this_buffer)) && !buffer_release[b];
  end

  // While the engine follows the buffer, its reads take the even cycles.
  assign write_slot_next = !follow[fill_buffer] || !parity;

  // spec_ready is registered. A new frame waits until the last one is written and the
  // next buffer is free.
  always_comb begin
    if (discarding_next) begin
      ready_next = 1'b1;
    end else if (zero_filling_next) begin
      ready_next = 1'b0;
    end else if (beat_index_next != '0) begin
      ready_next = !pending_valid_next || write_slot_next;
    end else begin
      ready_next = !pending_valid_next && !filling_next[fill_buffer_next] && !full_next[fill_buffer_next];
    end
  end

  // CONTROL REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spec_ready <= 1'b0;
      fill_buffer <= 1'b0;
      beat_index <= '0;
      discarding <= 1'b0;
      zero_filling <= 1'b0;
      pending_valid <= 1'b0;
      write_slot <= 1'b0;
      write_count <= '0;
      buffer_filling <= '0;
      buffer_full <= '0;
      frame_accepted <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      spec_ready <= ready_next;
      fill_buffer <= fill_buffer_next;
      beat_index <= beat_index_next;
      discarding <= discarding_next;
      zero_filling <= zero_filling_next;
      pending_valid <= pending_valid_next;
      write_slot <= write_slot_next;
      if (keep_beat && first_beat) begin
        write_count <= '0;
      end else if (write_now) begin
        write_count <= write_count + 1'b1;
      end
      buffer_filling <= filling_next;
      buffer_full <= full_next;
      frame_accepted <= keep_beat && first_beat;
      frame_error <= early_end || unterminated;
    end
  end

  // BEAT REGISTER
  logic                  pending_clk;

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (keep_beat),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_data <= spec_data;
  end

  // FRAME SETTINGS
  for (genvar b = 0; b < 2; b++) begin : gen_settings
    logic                 settings_clk;
    logic [F0_W-1:0]      f0_base;
    logic [3:0]           harmonics;
    logic [PENALTY_W-1:0] penalty;

    clock_gate u_settings_gate (
      .clk         (clk),
      .enable      (keep_beat && first_beat && fill_buffer == 1'(b)),
      .test_enable (scan_en),
      .gated_clk   (settings_clk)
    );

    always_ff @(posedge settings_clk) begin
      f0_base <= cfg_f0_base;
      harmonics <= cfg_harmonics;
      penalty <= cfg_penalty;
    end

    assign buffer_f0_base[b] = f0_base;
    assign buffer_harmonics[b] = harmonics;
    assign buffer_penalty[b] = penalty;
  end

  // ASSERTIONS
  no_beat_lost: assert property (@(posedge clk)
    keep_beat && pending_valid |-> write_now);

  first_beat_on_clear_path: assert property (@(posedge clk)
    keep_beat && first_beat |-> !pending_valid && !zero_filling);

  single_buffer_written: assert property (@(posedge clk)
    frame_write != 2'b11);

  for (genvar b = 0; b < 2; b++) begin : gen_buffer_checks
    followed_writes_odd: assert property (@(posedge clk)
      frame_write[b] && follow[b] |-> parity);

    write_into_filling: assert property (@(posedge clk)
      frame_write[b] |-> buffer_filling[b] && !buffer_full[b]);

    release_of_full: assert property (@(posedge clk)
      buffer_release[b] |-> buffer_full[b]);
  end

endmodule
