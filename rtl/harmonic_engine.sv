// Harmonic-sum engine: pass sequencer, frame reads, bin broadcast, lanes and unload into u_sums.
module harmonic_engine
  import order_tracker_pkg::*;
#(
  localparam int LANE_GROUPS = (LANES + 7) / 8,
  localparam int PASS_W = $clog2(PASSES),
  localparam int LANE_W = $clog2(LANES),
  localparam int INDEX_W = $clog2(BINS),
  localparam int LANE_SUM_W = BIN_W + $clog2(HARMONICS_MAX)
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        parity,
  input  logic                        stall_engine,
  input  logic [LANE_GROUPS-1:0]      stall_lanes,

  // FRAME BUFFERS
  input  logic [1:0]                  buffer_filling,
  input  logic [1:0]                  buffer_full,
  input  logic [9:0]                  write_count,
  input  logic [1:0][F0_W-1:0]        buffer_f0_base,
  input  logic [1:0][3:0]             buffer_harmonics,
  input  logic [1:0][PENALTY_W-1:0]   buffer_penalty,
  output logic [1:0]                  follow,
  output logic [1:0]                  buffer_release,
  output logic [1:0]                  frame_read,
  output logic [ADDR_W-1:0]           frame_read_address,
  input  logic [31:0]                 frame0_read_data,
  input  logic [31:0]                 frame1_read_data,

  // SUMS AND RIDGE
  output logic                        sums_write,
  output logic [ADDR_W-1:0]           sums_address,
  output logic [31:0]                 sums_write_data,
  output logic                        ridge_start,
  output logic [F0_W-1:0]             ridge_f0_base,
  output logic [PENALTY_W-1:0]        ridge_penalty
);

  // Lanes that still have a candidate on the last pass.
  localparam int LAST_LANES = CANDIDATES - (PASSES - 1) * LANES;

  // SEQUENCER
  logic                  sequencer_clk;
  logic                  running;                     // passes of a frame under way
  logic                  following;                   // pass 0 reads behind the writer
  logic                  frame_buffer;                // buffer of the current frame
  logic                  read_issued;                 // frame read data arrives this cycle
  logic [PASS_W-1:0]     pass_index;
  logic [ADDR_W-1:0]     word_index;

  logic                  read_slot;
  logic                  frame_ready;
  logic                  word_written;
  logic                  start_frame;
  logic                  read_word;
  logic                  abandon;
  logic                  last_word;
  logic                  last_pass;
  logic                  pass_done;
  logic                  frame_done;

  assign read_slot = !parity;
  assign frame_ready = buffer_full[frame_buffer] || (buffer_filling[frame_buffer] && write_count != '0);
  assign word_written = buffer_full[frame_buffer] || (following && write_count > {1'b0, word_index});
  assign start_frame = read_slot && !running && frame_ready;
  assign read_word = read_slot && running && word_written;
  assign abandon = read_slot && following && !word_written;
  assign last_word = word_index == ADDR_W'(WORDS - 1);
  assign last_pass = pass_index == PASS_W'(PASSES - 1);
  assign pass_done = read_issued && last_word;
  assign frame_done = pass_done && last_pass;

  clock_gate u_sequencer_gate (
    .clk         (clk),
    .enable      (!stall_engine),
    .test_enable (scan_en),
    .gated_clk   (sequencer_clk)
  );

  // A frame starts in an even cycle and reads from the next even cycle, so the writer
  // sees follow one cycle before the first read.
  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      following <= 1'b0;
      frame_buffer <= 1'b0;
      read_issued <= 1'b0;
      pass_index <= '0;
      word_index <= '0;
    end else begin
      read_issued <= read_word;
      if (start_frame) begin
        running <= 1'b1;
      end else if (frame_done) begin
        running <= 1'b0;
      end
      if (start_frame) begin
        following <= !buffer_full[frame_buffer];
      end else if (abandon || pass_done) begin
        following <= 1'b0;
      end
      if (frame_done) begin
        frame_buffer <= !frame_buffer;
      end
      if (pass_done) begin
        pass_index <= last_pass ? '0 : pass_index + 1'b1;
      end
      if (abandon) begin
        word_index <= '0;
      end else if (read_issued) begin
        word_index <= word_index + 1'b1;
      end
    end
  end

  assign frame_read[0] = read_word && !stall_engine && !frame_buffer;
  assign frame_read[1] = read_word && !stall_engine && frame_buffer;
  assign frame_read_address = word_index;
  assign follow[0] = following && !frame_buffer;
  assign follow[1] = following && frame_buffer;
  assign buffer_release[0] = frame_done && !stall_engine && !frame_buffer;
  assign buffer_release[1] = frame_done && !stall_engine && frame_buffer;

  // PASS FUNDAMENTAL
  logic                  pass_clk;
  logic [F0_W-1:0]       pass_f0;                     // fundamental of lane 0

  clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (!stall_engine && (start_frame || pass_done)),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    pass_f0 <= start_frame ? buffer_f0_base[frame_buffer] : pass_f0 + F0_W'(LANES);
  end

  // RIDGE SETTINGS
  // Taken while the buffer is still held, because the writer may refill it before ridge_start.
  logic                  ridge_clk;

  clock_gate u_ridge_gate (
    .clk         (clk),
    .enable      (!stall_engine && frame_done),
    .test_enable (scan_en),
    .gated_clk   (ridge_clk)
  );

  always_ff @(posedge ridge_clk) begin
    ridge_f0_base <= buffer_f0_base[frame_buffer];
    ridge_penalty <= buffer_penalty[frame_buffer];
  end

  // ROOT REGISTERS
  // The read data of each buffer goes straight into its own register at the SRAM pins.
  logic                  root0_clk;
  logic                  root1_clk;
  logic                  root_control_clk;
  logic [31:0]           root0_word;
  logic [31:0]           root1_word;
  logic                  root_valid;
  logic                  root_buffer;
  logic                  root_last_pass;
  logic [ADDR_W-1:0]     root_word_index;

  clock_gate u_root0_gate (
    .clk         (clk),
    .enable      (!stall_engine && read_issued && !frame_buffer),
    .test_enable (scan_en),
    .gated_clk   (root0_clk)
  );

  clock_gate u_root1_gate (
    .clk         (clk),
    .enable      (!stall_engine && read_issued && frame_buffer),
    .test_enable (scan_en),
    .gated_clk   (root1_clk)
  );

  always_ff @(posedge root0_clk) begin
    root0_word <= frame0_read_data;
  end

  always_ff @(posedge root1_clk) begin
    root1_word <= frame1_read_data;
  end

  // A word is held for two cycles, so the control moves only in odd cycles.
  clock_gate u_root_control_gate (
    .clk         (clk),
    .enable      (!stall_engine && parity && (read_issued || root_valid)),
    .test_enable (scan_en),
    .gated_clk   (root_control_clk)
  );

  always_ff @(posedge root_control_clk or negedge rst_n) begin
    if (!rst_n) begin
      root_valid <= 1'b0;
    end else begin
      root_valid <= read_issued;
    end
  end

  always_ff @(posedge root_control_clk) begin
    root_buffer <= frame_buffer;
    root_last_pass <= last_pass;
    root_word_index <= word_index;
  end

  // Low bin in the even cycle, high bin in the odd cycle.
  logic [31:0]           root_data;
  logic [BIN_W-1:0]      root_bin;
  logic [INDEX_W-1:0]    root_next_index;
  logic                  root_load;
  logic [ADDR_W-1:0]     root_word_following;

  assign root_data = root_buffer ? root1_word : root0_word;
  assign root_bin = parity ? root_data[31:16] : root_data[15:0];
  assign root_word_following = root_word_index + 1'b1;
  assign root_next_index = parity ? {root_word_following, 1'b0} : {root_word_index, 1'b1};
  assign root_load = root_valid && !parity && root_word_index == '0;

  // LANE GROUPS
  logic [LANE_GROUPS-1:0]                 group_valid;
  logic [LANE_GROUPS-1:0]                 group_load;
  logic [LANE_GROUPS-1:0]                 group_last_pass;
  logic [LANE_GROUPS-1:0][BIN_W-1:0]      group_bin;
  logic [LANE_GROUPS-1:0][INDEX_W-1:0]    group_next_index;
  logic [LANE_GROUPS-1:0][F0_W-1:0]       group_f0;
  logic [LANE_GROUPS-1:0][3:0]            group_harmonics;
  logic [LANES-1:0][LANE_SUM_W-1:0]       lane_sum;

  for (genvar g = 0; g < LANE_GROUPS; g++) begin : gen_group
    logic group_clk;
    logic group_pass_clk;

    clock_gate u_group_gate (
      .clk         (clk),
      .enable      (!stall_lanes[g] && (root_valid || group_valid[g])),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk or negedge rst_n) begin
      if (!rst_n) begin
        group_valid[g] <= 1'b0;
      end else begin
        group_valid[g] <= root_valid;
      end
    end

    always_ff @(posedge group_clk) begin
      group_load[g] <= root_load;
      group_last_pass[g] <= root_last_pass;
      group_bin[g] <= root_bin;
      group_next_index[g] <= root_next_index;
    end

    // Pass settings, taken with bin 0.
    clock_gate u_group_pass_gate (
      .clk         (clk),
      .enable      (!stall_lanes[g] && root_load),
      .test_enable (scan_en),
      .gated_clk   (group_pass_clk)
    );

    always_ff @(posedge group_pass_clk) begin
      group_f0[g] <= pass_f0 + F0_W'(8 * g);
      group_harmonics[g] <= buffer_harmonics[frame_buffer];
    end

    for (genvar j = 0; j < 8 && 8 * g + j < LANES; j++) begin : gen_lane
      localparam int LANE = 8 * g + j;
      logic lane_active;

      assign lane_active = LANE < LAST_LANES || !group_last_pass[g];

      harmonic_lane #(
        .POSITION (j)
      ) u_lane (
        .clk        (clk),
        .scan_en    (scan_en),
        .stall      (stall_lanes[g]),
        .run        (group_valid[g] && lane_active),
        .load       (group_load[g]),
        .group_f0   (group_f0[g]),
        .harmonics  (group_harmonics[g]),
        .bin        (group_bin[g]),
        .next_index (group_next_index[g]),
        .sum        (lane_sum[LANE])
      );
    end
  end

  // PASS END
  // The lanes hold bin 1023 one cycle after it leaves the root. Their last addition follows
  // in the next cycle, and the sums are read in the cycle after that.
  logic                  lanes_at_end;
  logic                  lanes_at_end_last;
  logic                  lanes_adding;
  logic                  lanes_adding_last;
  logic                  capture_sums;
  logic                  capture_last;

  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      lanes_at_end <= 1'b0;
      lanes_adding <= 1'b0;
      capture_sums <= 1'b0;
    end else begin
      lanes_at_end <= root_valid && parity && root_word_index == ADDR_W'(WORDS - 1);
      lanes_adding <= lanes_at_end;
      capture_sums <= lanes_adding;
    end
  end

  always_ff @(posedge sequencer_clk) begin
    lanes_at_end_last <= root_last_pass;
    lanes_adding_last <= lanes_at_end_last;
    capture_last <= lanes_adding_last;
  end

  // UNLOAD
  logic                          unload_bank_clk;
  logic [LANES-1:0][LANE_SUM_W-1:0] unload_sum;
  logic                          unload_active;
  logic                          unload_last_pass;
  logic [LANE_W-1:0]             unload_lane;
  logic                          unload_end;

  clock_gate u_unload_bank_gate (
    .clk         (clk),
    .enable      (!stall_engine && capture_sums),
    .test_enable (scan_en),
    .gated_clk   (unload_bank_clk)
  );

  always_ff @(posedge unload_bank_clk) begin
    unload_sum <= lane_sum;
  end

  assign unload_end = unload_lane == LANE_W'(LANES - 1)
                   || (unload_last_pass && unload_lane == LANE_W'(LAST_LANES - 1));

  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      unload_active <= 1'b0;
      unload_lane <= '0;
    end else if (capture_sums) begin
      unload_active <= 1'b1;
      unload_lane <= '0;
    end else if (unload_active) begin
      unload_active <= !unload_end;
      unload_lane <= unload_lane + 1'b1;
    end
  end

  always_ff @(posedge sequencer_clk) begin
    if (capture_sums) begin
      unload_last_pass <= capture_last;
    end
  end

  // SUMS WRITE
  // Word c takes candidate c, so the address counts every write and wraps after each frame.
  logic                  sums_data_clk;
  logic                  sums_write_pending;
  logic [LANE_SUM_W-1:0] sums_data;
  logic                  ridge_pending;
  logic                  final_write;

  clock_gate u_sums_data_gate (
    .clk         (clk),
    .enable      (!stall_engine && unload_active),
    .test_enable (scan_en),
    .gated_clk   (sums_data_clk)
  );

  always_ff @(posedge sums_data_clk) begin
    sums_data <= unload_sum[unload_lane];
  end

  assign final_write = sums_write_pending && sums_address == ADDR_W'(CANDIDATES - 1);

  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_write_pending <= 1'b0;
      sums_address <= '0;
      ridge_pending <= 1'b0;
    end else begin
      sums_write_pending <= unload_active;
      ridge_pending <= final_write;
      if (sums_write_pending) begin
        sums_address <= sums_address + 1'b1;
      end
    end
  end

  assign sums_write = sums_write_pending && !stall_engine;
  assign sums_write_data = {{(32 - LANE_SUM_W){1'b0}}, sums_data};
  assign ridge_start = ridge_pending && !stall_engine;

  // ASSERTIONS
  reads_in_even_cycles: assert property (@(posedge clk)
    frame_read != 2'b00 |-> !parity);

  for (genvar b = 0; b < 2; b++) begin : gen_buffer_checks
    filling_read_follows: assert property (@(posedge clk)
      frame_read[b] && !buffer_full[b] |-> follow[b] && $past(follow[b]));

    release_of_full_buffer: assert property (@(posedge clk)
      buffer_release[b] |-> buffer_full[b]);
  end

  unload_done_before_pass_end: assert property (@(posedge clk)
    capture_sums |-> !unload_active && !sums_write_pending);

  sums_idle_while_stalled: assert property (@(posedge clk)
    stall_engine |-> !sums_write && frame_read == 2'b00 && !ridge_start);

endmodule
