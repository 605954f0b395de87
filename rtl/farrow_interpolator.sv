// Cubic Farrow interpolator, one channel a cycle, with the output skid buffer.
module farrow_interpolator
  import order_tracker_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                stall_interp,

  // INSTANTS
  input  logic                instant_valid,
  input  logic [15:0]         instant_sample,
  input  logic [MU_W-1:0]     instant_mu,
  output logic                instant_ready,

  // SAMPLE RING
  output logic [2:0]          tap_slot,
  output logic [2:0]          tap_channel,
  input  logic [SAMPLE_W-1:0] tap_data [4],
  output logic                oldest_busy,
  output logic [15:0]         oldest_sample,

  // RESAMPLED STREAM
  output logic                res_valid,
  output logic [2:0]          res_channel,
  output logic [SAMPLE_W-1:0] res_data,
  input  logic                res_ready,

  output logic                hold_request
);

  // COEFFICIENT AND PRODUCT WIDTHS
  // Each multiply splits mu into two bytes. The high byte's product and the
  // low byte's product shifted right by eight are registered, and the next
  // stage adds them to the shifted coefficient, which gives the floor exactly.
  localparam int C3_W = 27;
  localparam int C2_W = 28;
  localparam int C1_W = 25;
  localparam int A2_W = 37;
  localparam int A1_W = 38;
  localparam int C3_HIGH_W = C3_W + 8;
  localparam int C3_LOW_W = C3_W;
  localparam int A2_HIGH_W = A2_W + 8;
  localparam int A2_LOW_W = A2_W;
  localparam int A1_HIGH_W = A1_W + 8;
  localparam int A1_LOW_W = A1_W;
  localparam int A1_SUM_W = A2_HIGH_W + 2;
  localparam int ROUND_W = A1_HIGH_W + 2;
  localparam int UNCLAMPED_W = ROUND_W - 17;
  localparam int BEAT_W = 3 + SAMPLE_W;

  logic run;

  assign run = ~stall_interp;

  // INSTANT STAGE
  // A new instant is taken only once the last beat has left this stage, so
  // the beat in the tap stage always belongs to the instant held here.
  logic            instant_busy;
  logic [2:0]      instant_channel;
  logic [15:0]     current_sample;
  logic [MU_W-1:0] current_mu;
  logic            instant_accept;
  logic            beat_issue;
  logic            instant_clk;

  assign instant_ready = ~instant_busy & run;
  assign instant_accept = instant_valid & instant_ready;
  assign beat_issue = instant_busy & run;

  clock_gate u_instant_gate (
    .clk         (clk),
    .enable      (instant_accept),
    .test_enable (scan_en),
    .gated_clk   (instant_clk)
  );

  always_ff @(posedge instant_clk) begin
    current_sample <= instant_sample;
    current_mu <= instant_mu;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      instant_busy <= 1'b0;
      instant_channel <= '0;
    end else begin
      if (instant_accept) begin
        instant_busy <= 1'b1;
      end else if (beat_issue && instant_channel == 3'd7) begin
        instant_busy <= 1'b0;
      end
      if (beat_issue) begin
        instant_channel <= instant_channel + 3'd1;
      end
    end
  end

  // TAP STAGE
  // The ring registers its taps without a stall. While stalled we read the
  // tap stage's beat again so that the ring still holds its taps afterwards.
  logic            tap_valid;
  logic [2:0]      tap_stage_channel;
  logic [MU_W-1:0] tap_stage_mu;
  logic            tap_clk;

  assign tap_slot = current_sample[2:0];
  assign tap_channel = stall_interp ? tap_stage_channel : instant_channel;

  assign oldest_busy = instant_busy | tap_valid;
  assign oldest_sample = current_sample;

  clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (beat_issue),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    tap_stage_channel <= instant_channel;
    tap_stage_mu <= current_mu;
  end

  // COEFFICIENT STAGE
  // C3 = (x2 - x-1) + 3 (x0 - x1) and C2 = (x-1 - x0) - (x2 - x-1) - 4 (x0 - x1)
  // keep the adder depth at three.
  logic signed [SAMPLE_W-1:0] x_before;
  logic signed [SAMPLE_W-1:0] x_zero;
  logic signed [SAMPLE_W-1:0] x_one;
  logic signed [SAMPLE_W-1:0] x_two;
  logic signed [SAMPLE_W:0]   inner_difference;
  logic signed [SAMPLE_W:0]   outer_difference;
  logic signed [SAMPLE_W:0]   left_difference;
  logic signed [C3_W-1:0]     c3;
  logic signed [C2_W-1:0]     c2;
  logic signed [C1_W-1:0]     c1;

  assign x_before = tap_data[0];
  assign x_zero = tap_data[1];
  assign x_one = tap_data[2];
  assign x_two = tap_data[3];
  assign inner_difference = (SAMPLE_W + 1)'(x_zero) - (SAMPLE_W + 1)'(x_one);
  assign outer_difference = (SAMPLE_W + 1)'(x_two) - (SAMPLE_W + 1)'(x_before);
  assign left_difference = (SAMPLE_W + 1)'(x_before) - (SAMPLE_W + 1)'(x_zero);
  assign c3 = C3_W'(outer_difference) + C3_W'(inner_difference) + (C3_W'(inner_difference) <<< 1);
  assign c2 = C2_W'(left_difference) - C2_W'(outer_difference) - (C2_W'(inner_difference) <<< 2);
  assign c1 = (SAMPLE_W + 1)'(x_one) - (SAMPLE_W + 1)'(x_before);

  logic                       coef_valid;
  logic signed [C3_W-1:0]     coef_c3;
  logic signed [C2_W-1:0]     coef_c2;
  logic signed [C1_W-1:0]     coef_c1;
  logic signed [SAMPLE_W-1:0] coef_x0;
  logic [MU_W-1:0]            coef_mu;
  logic [2:0]                 coef_channel;
  logic                       coef_clk;

  clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (run & tap_valid),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    coef_c3 <= c3;
    coef_c2 <= c2;
    coef_c1 <= c1;
    coef_x0 <= x_zero;
    coef_mu <= tap_stage_mu;
    coef_channel <= tap_stage_channel;
  end

  // A2 PRODUCTS
  logic signed [8:0]         coef_mu_high;
  logic signed [8:0]         coef_mu_low;
  logic signed [C3_HIGH_W-1:0] c3_high_product;
  logic signed [C3_HIGH_W-1:0] c3_low_product;

  assign coef_mu_high = {1'b0, coef_mu[15:8]};
  assign coef_mu_low = {1'b0, coef_mu[7:0]};
  assign c3_high_product = C3_HIGH_W'(coef_c3) * C3_HIGH_W'(coef_mu_high);
  assign c3_low_product = C3_HIGH_W'(coef_c3) * C3_HIGH_W'(coef_mu_low);

  logic                        a2_part_valid;
  logic signed [C3_HIGH_W-1:0] a2_part_high;
  logic signed [C3_LOW_W-1:0]  a2_part_low;
  logic signed [C2_W-1:0]      a2_part_c2;
  logic signed [C1_W-1:0]      a2_part_c1;
  logic signed [SAMPLE_W-1:0]  a2_part_x0;
  logic [MU_W-1:0]             a2_part_mu;
  logic [2:0]                  a2_part_channel;
  logic                        a2_part_clk;

  clock_gate u_a2_part_gate (
    .clk         (clk),
    .enable      (run & coef_valid),
    .test_enable (scan_en),
    .gated_clk   (a2_part_clk)
  );

  always_ff @(posedge a2_part_clk) begin
    a2_part_high <= c3_high_product;
    a2_part_low <= C3_LOW_W'(c3_low_product >>> 8);
    a2_part_c2 <= coef_c2;
    a2_part_c1 <= coef_c1;
    a2_part_x0 <= coef_x0;
    a2_part_mu <= coef_mu;
    a2_part_channel <= coef_channel;
  end

  // A2
  logic signed [A2_W-1:0] a2;

  assign a2 = (A2_W'(a2_part_c2) <<< 8) + A2_W'(a2_part_high) + A2_W'(a2_part_low);

  logic                       a2_valid;
  logic signed [A2_W-1:0]     a2_value;
  logic signed [C1_W-1:0]     a2_c1;
  logic signed [SAMPLE_W-1:0] a2_x0;
  logic [MU_W-1:0]            a2_mu;
  logic [2:0]                 a2_channel;
  logic                       a2_clk;

  clock_gate u_a2_gate (
    .clk         (clk),
    .enable      (run & a2_part_valid),
    .test_enable (scan_en),
    .gated_clk   (a2_clk)
  );

  always_ff @(posedge a2_clk) begin
    a2_value <= a2;
    a2_c1 <= a2_part_c1;
    a2_x0 <= a2_part_x0;
    a2_mu <= a2_part_mu;
    a2_channel <= a2_part_channel;
  end

  // A1 PRODUCTS
  logic signed [8:0]           a2_mu_high;
  logic signed [8:0]           a2_mu_low;
  logic signed [A2_HIGH_W-1:0] a2_high_product;
  logic signed [A2_HIGH_W-1:0] a2_low_product;

  assign a2_mu_high = {1'b0, a2_mu[15:8]};
  assign a2_mu_low = {1'b0, a2_mu[7:0]};
  assign a2_high_product = A2_HIGH_W'(a2_value) * A2_HIGH_W'(a2_mu_high);
  assign a2_low_product = A2_HIGH_W'(a2_value) * A2_HIGH_W'(a2_mu_low);

  logic                        a1_part_valid;
  logic signed [A2_HIGH_W-1:0] a1_part_high;
  logic signed [A2_LOW_W-1:0]  a1_part_low;
  logic signed [C1_W-1:0]      a1_part_c1;
  logic signed [SAMPLE_W-1:0]  a1_part_x0;
  logic [MU_W-1:0]             a1_part_mu;
  logic [2:0]                  a1_part_channel;
  logic                        a1_part_clk;

  clock_gate u_a1_part_gate (
    .clk         (clk),
    .enable      (run & a2_valid),
    .test_enable (scan_en),
    .gated_clk   (a1_part_clk)
  );

  always_ff @(posedge a1_part_clk) begin
    a1_part_high <= a2_high_product;
    a1_part_low <= A2_LOW_W'(a2_low_product >>> 8);
    a1_part_c1 <= a2_c1;
    a1_part_x0 <= a2_x0;
    a1_part_mu <= a2_mu;
    a1_part_channel <= a2_channel;
  end

  // A1
  logic signed [A1_SUM_W-1:0] a1_sum;
  logic signed [A1_W-1:0]     a1;

  assign a1_sum = (A1_SUM_W'(a1_part_c1) <<< 16) + A1_SUM_W'(a1_part_high) + A1_SUM_W'(a1_part_low);
  assign a1 = A1_W'(a1_sum >>> 8);

  logic                       a1_valid;
  logic signed [A1_W-1:0]     a1_value;
  logic signed [SAMPLE_W-1:0] a1_x0;
  logic [MU_W-1:0]            a1_mu;
  logic [2:0]                 a1_channel;
  logic                       a1_clk;

  clock_gate u_a1_gate (
    .clk         (clk),
    .enable      (run & a1_part_valid),
    .test_enable (scan_en),
    .gated_clk   (a1_clk)
  );

  always_ff @(posedge a1_clk) begin
    a1_value <= a1;
    a1_x0 <= a1_part_x0;
    a1_mu <= a1_part_mu;
    a1_channel <= a1_part_channel;
  end

  // A0 PRODUCTS
  logic signed [8:0]           a1_mu_high;
  logic signed [8:0]           a1_mu_low;
  logic signed [A1_HIGH_W-1:0] a1_high_product;
  logic signed [A1_HIGH_W-1:0] a1_low_product;

  assign a1_mu_high = {1'b0, a1_mu[15:8]};
  assign a1_mu_low = {1'b0, a1_mu[7:0]};
  assign a1_high_product = A1_HIGH_W'(a1_value) * A1_HIGH_W'(a1_mu_high);
  assign a1_low_product = A1_HIGH_W'(a1_value) * A1_HIGH_W'(a1_mu_low);

  logic                        a0_part_valid;
  logic signed [A1_HIGH_W-1:0] a0_part_high;
  logic signed [A1_LOW_W-1:0]  a0_part_low;
  logic signed [SAMPLE_W-1:0]  a0_part_x0;
  logic [2:0]                  a0_part_channel;
  logic                        a0_part_clk;

  clock_gate u_a0_part_gate (
    .clk         (clk),
    .enable      (run & a1_valid),
    .test_enable (scan_en),
    .gated_clk   (a0_part_clk)
  );

  always_ff @(posedge a0_part_clk) begin
    a0_part_high <= a1_high_product;
    a0_part_low <= A1_LOW_W'(a1_low_product >>> 8);
    a0_part_x0 <= a1_x0;
    a0_part_channel <= a1_channel;
  end

  // ROUND AND SATURATE
  // The rounding constant of y joins C0: a0 + 2^8 = ((2 x0 + 1) 2^16 + products) / 2^8,
  // so y is that sum shifted right by 17.
  logic signed [SAMPLE_W+16:0]    rounding_term;
  logic signed [ROUND_W-1:0]      rounded_sum;
  logic signed [UNCLAMPED_W-1:0]  unclamped;
  logic                           clamp;
  logic [SAMPLE_W-1:0]            result;

  assign rounding_term = {a0_part_x0, 1'b1, 16'd0};
  assign rounded_sum = ROUND_W'(rounding_term) + ROUND_W'(a0_part_high) + ROUND_W'(a0_part_low);
  assign unclamped = UNCLAMPED_W'(rounded_sum >>> 17);
  assign clamp = unclamped[UNCLAMPED_W-1:SAMPLE_W-1] != {(UNCLAMPED_W - SAMPLE_W + 1){unclamped[UNCLAMPED_W-1]}};
  assign result = clamp ? {unclamped[UNCLAMPED_W-1], {(SAMPLE_W - 1){~unclamped[UNCLAMPED_W-1]}}} : unclamped[SAMPLE_W-1:0];

  // VALID CHAIN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
      coef_valid <= 1'b0;
      a2_part_valid <= 1'b0;
      a2_valid <= 1'b0;
      a1_part_valid <= 1'b0;
      a1_valid <= 1'b0;
      a0_part_valid <= 1'b0;
    end else if (run) begin
      tap_valid <= instant_busy;
      coef_valid <= tap_valid;
      a2_part_valid <= coef_valid;
      a2_valid <= a2_part_valid;
      a1_part_valid <= a2_valid;
      a1_valid <= a1_part_valid;
      a0_part_valid <= a1_valid;
    end
  end

  // OUTPUT SKID BUFFER
  // The output register and three entries behind it. The stall register
  // follows hold_request on even cycles only, so up to two beats still
  // arrive after the store becomes non-empty. The store then holds three.
  localparam int STORE_DEPTH = 3;

  logic              push;
  logic [BEAT_W-1:0] push_beat;
  logic              output_free;
  logic              store_empty;
  logic              store_read;
  logic              store_write;
  logic              output_load;
  logic [BEAT_W-1:0] store [STORE_DEPTH];
  logic [1:0]        store_count;
  logic [1:0]        store_read_pointer;
  logic [1:0]        store_write_pointer;
  logic              output_clk;

  assign push = run & a0_part_valid;
  assign push_beat = {a0_part_channel, result};
  assign output_free = ~res_valid | res_ready;
  assign store_empty = store_count == 2'd0;
  assign store_read = output_free & ~store_empty;
  assign store_write = push & ~(output_free & store_empty);
  assign output_load = output_free & (~store_empty | push);

  assign hold_request = ~store_empty;

  for (genvar entry = 0; entry < STORE_DEPTH; entry++) begin : g_store
    logic store_clk;

    clock_gate u_store_gate (
      .clk         (clk),
      .enable      (store_write & (store_write_pointer == 2'(entry))),
      .test_enable (scan_en),
      .gated_clk   (store_clk)
    );

    logic [BEAT_W-1:0] beat;

    always_ff @(posedge store_clk) begin
      beat <= push_beat;
    end

    assign store[entry] = beat;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_count <= '0;
      store_read_pointer <= '0;
      store_write_pointer <= '0;
    end else begin
      store_count <= store_count + 2'(store_write) - 2'(store_read);
      if (store_read) begin
        store_read_pointer <= (store_read_pointer == 2'(STORE_DEPTH - 1)) ? 2'd0 : store_read_pointer + 2'd1;
      end
      if (store_write) begin
        store_write_pointer <= (store_write_pointer == 2'(STORE_DEPTH - 1)) ? 2'd0 : store_write_pointer + 2'd1;
      end
    end
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    {res_channel, res_data} <= store_empty ? push_beat : store[store_read_pointer];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else if (output_free) begin
      res_valid <= ~store_empty | push;
    end
  end

  // ASSERTIONS
  skid_depth : assert property (@(posedge clk) disable iff (!rst_n)
    store_write |-> store_count != 2'(STORE_DEPTH) || store_read);

  result_held : assert property (@(posedge clk) disable iff (!rst_n)
    res_valid && !res_ready |=> res_valid && $stable(res_channel) && $stable(res_data));

  instant_order : assert property (@(posedge clk) disable iff (!rst_n)
    instant_accept |=> instant_channel == 3'd0 && !tap_valid);

endmodule
