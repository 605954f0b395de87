// One candidate fundamental: harmonic windows, running maximum and harmonic sum.
module harmonic_lane
  import order_tracker_pkg::*;
#(
  parameter int POSITION = 0,                         // lane number within its group of eight
  localparam int INDEX_W = $clog2(BINS),
  localparam int LANE_SUM_W = BIN_W + $clog2(HARMONICS_MAX)
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  stall,
  input  logic                  run,                  // a valid bin for an active lane
  input  logic                  load,                 // bin 0 of a pass
  input  logic [F0_W-1:0]       group_f0,             // fundamental of lane 0 of the group
  input  logic [3:0]            harmonics,
  input  logic [BIN_W-1:0]      bin,
  input  logic [INDEX_W-1:0]    next_index,           // index of the bin that follows this one
  output logic [LANE_SUM_W-1:0] sum
);

  // Bit 10 of a first-bin value marks a window that never opens in this pass.
  localparam logic [INDEX_W:0] NO_WINDOW = {1'b1, {INDEX_W{1'b0}}};
  localparam int QUOTIENT_W = TARGET_W - 6;

  logic                gated_clk;

  logic [F0_W-1:0]     fundamental;
  logic [TARGET_W-1:0] target_next;                   // target of the harmonic after the open one
  logic [2:0]          harmonics_left;
  logic [INDEX_W:0]    first_bin;
  logic [INDEX_W-1:0]  last_bin;
  logic [INDEX_W:0]    next_first_bin;
  logic [INDEX_W-1:0]  next_last_bin;
  logic                hit_first;                     // this bin opens the window
  logic                hit_last;                      // this bin closes the window
  logic [BIN_W-1:0]    maximum;
  logic                add_pending;                   // maximum holds a closed window
  logic                sum_clear;                     // the next addition starts a new pass

  logic [F0_W-1:0]       load_f0;
  logic [TARGET_W-1:0]   bound_target;
  logic [QUOTIENT_W-1:0] quotient;
  logic                  on_grid;
  logic [QUOTIENT_W-1:0] lowest;
  logic [INDEX_W:0]      bound_first;
  logic [INDEX_W-1:0]    bound_last;
  logic [BIN_W-1:0]      window_max;
  logic                  closing;
  logic                  final_harmonic;
  logic [INDEX_W:0]      first_bin_following;
  logic [INDEX_W-1:0]    last_bin_following;
  logic [LANE_SUM_W-1:0] sum_operand;

  // The lane runs one cycle past its last bin to finish a pending addition.
  clock_gate u_gate (
    .clk         (clk),
    .enable      (!stall && (run || add_pending)),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // WINDOW BOUNDS
  // Bins ceil(T/64)-1 to floor(T/64)+1, the last clamped to the top bin.
  assign load_f0 = group_f0 + F0_W'(POSITION);
  assign bound_target = load ? TARGET_W'(load_f0) : target_next;
  assign quotient = bound_target[TARGET_W-1:6];
  assign on_grid = bound_target[5:0] == 6'd0;
  assign lowest = quotient - QUOTIENT_W'(on_grid);
  assign bound_first = {|lowest[QUOTIENT_W-1:INDEX_W], lowest[INDEX_W-1:0]};
  assign bound_last = (quotient >= QUOTIENT_W'(BINS - 1)) ? INDEX_W'(BINS - 1) : quotient[INDEX_W-1:0] + 1'b1;

  // WINDOW SEQUENCE
  assign closing = run && hit_last;
  assign final_harmonic = harmonics_left == 3'd0;

  // The bin after a load is never in a window, so the flags leave the load bounds out of
  // their compare.
  always_comb begin
    if (closing) begin
      first_bin_following = final_harmonic ? NO_WINDOW : next_first_bin;
      last_bin_following = next_last_bin;
    end else begin
      first_bin_following = first_bin;
      last_bin_following = last_bin;
    end
  end

  always_ff @(posedge gated_clk) begin
    next_first_bin <= bound_first;
    next_last_bin <= bound_last;
    first_bin <= load ? bound_first : first_bin_following;
    last_bin <= load ? bound_last : last_bin_following;
    hit_first <= run && !load && first_bin_following == {1'b0, next_index};
    hit_last <= run && !load && !first_bin_following[INDEX_W] && last_bin_following == next_index;
  end

  always_ff @(posedge gated_clk) begin
    if (load) begin
      fundamental <= load_f0;
      target_next <= TARGET_W'(load_f0) << 1;
      harmonics_left <= 3'(harmonics - 4'd1);
    end else if (closing) begin
      target_next <= target_next + TARGET_W'(fundamental);
      harmonics_left <= harmonics_left - 3'd1;
    end
  end

  // MAXIMUM AND SUM
  // A closed window is added in the next cycle from the maximum register, to keep the
  // comparator out of the adder loop. The first addition of a pass replaces the old sum
  // instead of a clear at load, so the unload can still read it at bin 1.
  // Eight maxima of 16 bits stay below 2^19, so the 24-bit saturation is never reached.
  assign window_max = (hit_first || bin > maximum) ? bin : maximum;
  assign sum_operand = sum_clear ? '0 : sum;

  always_ff @(posedge gated_clk) begin
    maximum <= window_max;
    add_pending <= closing && !load;
    if (add_pending) begin
      sum <= sum_operand + LANE_SUM_W'(maximum);
    end
    if (load) begin
      sum_clear <= 1'b1;
    end else if (add_pending) begin
      sum_clear <= 1'b0;
    end
  end

  // ASSERTIONS
  first_window_above_bin_one: assert property (@(posedge gated_clk) load |-> bound_first >= 2);

  target_in_range: assert property (@(posedge gated_clk)
    closing && !load |-> {1'b0, target_next} + (TARGET_W+1)'(fundamental) < (TARGET_W+1)'(1 << TARGET_W));

  sum_in_range: assert property (@(posedge gated_clk)
    add_pending |-> {1'b0, sum_operand} + (LANE_SUM_W+1)'(maximum) < (LANE_SUM_W+1)'(1 << LANE_SUM_W));

  // The next bounds lag the target by one cycle. Only a window clamped to the top bin closes
  // right after the previous one, and its successor never opens.
  next_bounds_settled: assert property (@(posedge gated_clk)
    closing && !load && !final_harmonic && next_index != '0 |-> !$past(closing || load));

endmodule
