// Cubic Farrow interpolator on one shared two-stage multiplier, with the output skid buffer.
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

  // ARITHMETIC
  // Each Horner step is one pass s = K 2^8 + floor(A m / 2^16) through the
  // multiplier. Step 0 takes A = C3 2^8, m = mu - 2^16 and K = x-1 + x1 - 2 x0,
  // which gives a2 exactly because this K less C3 is C2. Steps 1 and 2 take
  // A = a2, a1 with m = mu and K = C1, 2 x0 + 1, so the last pass gives
  // a0 + 2^8. Every A and s is below 2^36 in magnitude, so 37 bits hold them.
  localparam int C3_W = 27;
  localparam int OPERAND_W = 37;                     // A and s
  localparam int PRODUCT_W = OPERAND_W + MU_W;
  localparam int ADDEND_SHIFT = 24;
  localparam int ADDEND_W = PRODUCT_W - ADDEND_SHIFT;
  localparam int DIGITS = MU_W / 2;                  // Booth digits below the top bit of m
  localparam int ROW_W = OPERAND_W + 1;
  localparam int TREE_INPUTS = DIGITS + 3;
  localparam int TREE_ADDERS = TREE_INPUTS - 2;
  localparam int TREE_NODES = TREE_INPUTS + 2 * TREE_ADDERS;
  localparam int RESULT_SHIFT = 9;
  localparam int UNCLAMPED_W = OPERAND_W - RESULT_SHIFT;
  localparam int LAST_STEP = 2;
  localparam int BEAT_W = 3 + SAMPLE_W;

  logic run;

  assign run = ~stall_interp;

  // INSTANT REGISTER
  logic            instant_busy;
  logic            instant_accept;
  logic [15:0]     current_sample;
  logic [MU_W-1:0] current_mu;
  logic            instant_clk;

  assign instant_ready = ~instant_busy & run;
  assign instant_accept = instant_valid & instant_ready;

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

  // READ SEQUENCE
  // The taps of a channel are read again for each of its three steps. Reads
  // go channel 2p, 2p+1 at step 0, then at step 1 and step 2, for pairs p = 0
  // to 3, so an instant takes 24 reads. Its first read is made in the cycle
  // that accepts it, from instant_sample.
  logic [1:0] read_pair;
  logic [1:0] read_step;
  logic       read_odd;
  logic       read_issue;
  logic       read_clk;

  assign instant_busy = (read_pair != 2'd0) | (read_step != 2'd0) | read_odd;
  assign read_issue = run & (instant_busy | instant_valid);

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_issue),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_odd <= 1'b0;
      read_step <= '0;
      read_pair <= '0;
    end else begin
      read_odd <= ~read_odd;
      if (read_odd) begin
        read_step <= (read_step == 2'(LAST_STEP)) ? 2'd0 : read_step + 2'd1;
      end
      if (read_odd && read_step == 2'(LAST_STEP)) begin
        read_pair <= read_pair + 2'd1;
      end
    end
  end

  // COEFFICIENT STAGE
  // The ring registers its taps without a stall. While stalled we read this
  // stage's beat again so that the ring still holds its taps afterwards.
  logic       coef_valid;
  logic [1:0] coef_step;
  logic [2:0] coef_channel;
  logic       coef_clk;

  assign tap_slot = instant_ready ? instant_sample[2:0] : current_sample[2:0];
  assign tap_channel = stall_interp ? coef_channel : {read_pair, read_odd};

  assign oldest_busy = instant_busy | coef_valid;
  assign oldest_sample = current_sample;

  clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (read_issue),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    coef_step <= read_step;
    coef_channel <= {read_pair, read_odd};
  end

  // COEFFICIENTS
  // Every K is a sum of three terms and is kept in carry-save form. The free
  // bit 0 of the carry takes the +1 of the inverted term.
  logic signed [SAMPLE_W-1:0]  x_before;
  logic signed [SAMPLE_W-1:0]  x_zero;
  logic signed [SAMPLE_W-1:0]  x_one;
  logic signed [SAMPLE_W-1:0]  x_two;
  logic signed [C3_W-1:0]      c3;
  logic signed [SAMPLE_W:0]    c0_rounded;
  logic [ADDEND_W-1:0]         term_before;
  logic [ADDEND_W-1:0]         term_one;
  logic [ADDEND_W-1:0]         term_zero;
  logic [ADDEND_W-1:0]         term_half;
  logic [ADDEND_W-2:0]         term_majority;
  logic signed [OPERAND_W-1:0] step_result;
  logic signed [OPERAND_W-1:0] operand_next;

  assign x_before = tap_data[0];
  assign x_zero = tap_data[1];
  assign x_one = tap_data[2];
  assign x_two = tap_data[3];
  assign c3 = C3_W'(x_two) - C3_W'(x_before) + C3_W'(x_zero) + (C3_W'(x_zero) <<< 1) - C3_W'(x_one) - (C3_W'(x_one) <<< 1);
  assign c0_rounded = {x_zero, 1'b1};
  assign operand_next = (coef_step == 2'd0) ? (OPERAND_W'(c3) <<< 8) : step_result;

  assign term_before = (coef_step == 2'd0) ? ADDEND_W'(x_before) : ((coef_step == 2'd1) ? ~ADDEND_W'(x_before) : '0);
  assign term_one = (coef_step == 2'(LAST_STEP)) ? ADDEND_W'(c0_rounded) : ADDEND_W'(x_one);
  assign term_zero = (coef_step == 2'd0) ? ~(ADDEND_W'(x_zero) <<< 1) : '0;
  assign term_half = term_before ^ term_one;
  assign term_majority = (ADDEND_W - 1)'((term_half & term_zero) | (~term_half & term_before));

  // PRODUCT STAGE
  // mu changes only with the first beat of an instant, so the beats still in
  // the multiplier keep the previous instant's mu.
  logic                        product_valid;
  logic                        product_last;
  logic                        product_first;
  logic [2:0]                  product_channel;
  logic [OPERAND_W-1:0]        operand;
  logic [ADDEND_W-1:0]         addend_sum;
  logic [ADDEND_W-1:0]         addend_carry;
  logic [MU_W-1:0]             product_mu;
  logic                        product_clk;
  logic                        mu_clk;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (run & coef_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    operand <= operand_next;
    addend_sum <= term_half ^ term_zero;
    addend_carry <= {term_majority, coef_step != 2'(LAST_STEP)};
    product_first <= coef_step == 2'd0;
    product_channel <= coef_channel;
  end

  clock_gate u_mu_gate (
    .clk         (clk),
    .enable      (run & coef_valid & (coef_step == 2'd0) & (coef_channel == 3'd0)),
    .test_enable (scan_en),
    .gated_clk   (mu_clk)
  );

  always_ff @(posedge mu_clk) begin
    product_mu <= current_mu;
  end

  // BOOTH ROWS
  // Eight radix-4 digits of mu, and the top digit of m (mu[15] - 1 in step 0,
  // mu[15] in steps 1 and 2) as a ninth row. Each row carries the negation
  // bit of the row before it. Signs are extended with the usual pattern of
  // ~s s s on the first row and 1 ~s on the middle rows. The 2^52 that this
  // leaves above the last row is cancelled by the top row's inverted sign.
  logic [MU_W:0]          mu_bits;
  logic [DIGITS-1:0]      digit_negative;
  logic                   top_one;
  logic                   top_negative;
  logic [OPERAND_W-1:0]   top_row;
  logic [PRODUCT_W-1:0]   tree [TREE_NODES];

  assign mu_bits = {product_mu, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0]       code;
    logic             one;
    logic             two;
    logic [ROW_W-1:0] selected;
    logic [ROW_W-1:0] row;

    assign code = mu_bits[2*digit +: 3];
    assign one = code[1] ^ code[0];
    assign two = (code == 3'b011) | (code == 3'b100);
    assign selected = ({ROW_W{one}} & {operand[OPERAND_W-1], operand}) | ({ROW_W{two}} & {operand, 1'b0});
    assign row = selected ^ {ROW_W{code[2]}};
    assign digit_negative[digit] = code[2];

    if (digit == 0) begin : g_first
      assign tree[digit] = PRODUCT_W'({~row[ROW_W-1], row[ROW_W-1], row});
    end else if (digit < DIGITS - 1) begin : g_middle
      assign tree[digit] = PRODUCT_W'({1'b1, ~row[ROW_W-1], row[ROW_W-2:0], 1'b0, digit_negative[digit-1]}) << (2 * digit - 2);
    end else begin : g_last
      assign tree[digit] = PRODUCT_W'({~row[ROW_W-1], row[ROW_W-2:0], 1'b0, digit_negative[digit-1]}) << (2 * digit - 2);
    end
  end

  assign top_one = product_mu[MU_W-1] ^ product_first;
  assign top_negative = product_first & ~product_mu[MU_W-1];
  assign top_row = ({OPERAND_W{top_one}} & operand) ^ {OPERAND_W{top_negative}};
  assign tree[DIGITS] = PRODUCT_W'({~top_row[OPERAND_W-1], top_row[OPERAND_W-2:0], 1'b0, digit_negative[DIGITS-1]}) << (MU_W - 2);
  assign tree[DIGITS+1] = {addend_sum, ADDEND_SHIFT'(0)} | (PRODUCT_W'(top_negative) << MU_W);
  assign tree[DIGITS+2] = {addend_carry, ADDEND_SHIFT'(0)};

  // CARRY-SAVE TREE
  // Adder k takes nodes 3k to 3k+2 and appends its sum and carry, so the last
  // two nodes are A m + K 2^24 in carry-save form. The carry is written as a
  // select on the half sum, which maps to fewer cells in this library than
  // the majority.
  for (genvar adder = 0; adder < TREE_ADDERS; adder++) begin : g_tree
    logic [PRODUCT_W-1:0] first;
    logic [PRODUCT_W-1:0] second;
    logic [PRODUCT_W-1:0] third;
    logic [PRODUCT_W-1:0] half;

    assign first = tree[3*adder];
    assign second = tree[3*adder+1];
    assign third = tree[3*adder+2];
    assign half = first ^ second;
    assign tree[TREE_INPUTS+2*adder] = half ^ third;
    assign tree[TREE_INPUTS+2*adder+1] = ((half & third) | (~half & first)) << 1;
  end

  // LOW CARRY
  // The low 16 bits of the total only matter through their carry into bit
  // 16, so that carry is resolved here and only the upper halves are registered.
  logic [MU_W:0] low_total;

  assign low_total = (MU_W + 1)'(tree[TREE_NODES-2][MU_W-1:0]) + (MU_W + 1)'(tree[TREE_NODES-1][MU_W-1:0]);

  // SUM STAGE
  logic                 sum_last;
  logic [2:0]           sum_channel;
  logic [OPERAND_W-1:0] partial_sum;
  logic [OPERAND_W-1:0] partial_carry;
  logic                 partial_low;
  logic                 sum_clk;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (run & product_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    partial_sum <= tree[TREE_NODES-2][PRODUCT_W-1:MU_W];
    partial_carry <= tree[TREE_NODES-1][PRODUCT_W-1:MU_W];
    partial_low <= low_total[MU_W];
    sum_channel <= product_channel;
  end

  assign step_result = partial_sum + partial_carry + OPERAND_W'(partial_low);

  // ROUND AND SATURATE
  logic signed [UNCLAMPED_W-1:0] unclamped;
  logic                          clamp;
  logic [SAMPLE_W-1:0]           result;

  assign unclamped = UNCLAMPED_W'(step_result >>> RESULT_SHIFT);
  assign clamp = unclamped[UNCLAMPED_W-1:SAMPLE_W-1] != {(UNCLAMPED_W - SAMPLE_W + 1){unclamped[UNCLAMPED_W-1]}};
  assign result = clamp ? {unclamped[UNCLAMPED_W-1], {(SAMPLE_W - 1){~unclamped[UNCLAMPED_W-1]}}} : unclamped[SAMPLE_W-1:0];

  // VALID CHAIN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_valid <= 1'b0;
      product_valid <= 1'b0;
      product_last <= 1'b0;
      sum_last <= 1'b0;
    end else if (run) begin
      coef_valid <= instant_busy | instant_valid;
      product_valid <= coef_valid;
      product_last <= coef_valid & (coef_step == 2'(LAST_STEP));
      sum_last <= product_last;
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

  assign push = run & sum_last;
  assign push_beat = {sum_channel, result};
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

  // A stalled beat is read again from the instant register, so a new instant
  // may only be taken once the beat in the coefficient stage is the last one.
  instant_order : assert property (@(posedge clk) disable iff (!rst_n)
    instant_accept |-> !coef_valid || (coef_step == 2'(LAST_STEP) && coef_channel == 3'd7));

  stalled_read : assert property (@(posedge clk) disable iff (!rst_n)
    stall_interp && coef_valid |-> tap_slot == current_sample[2:0] && tap_channel == coef_channel);

  // Steps 1 and 2 of a channel take their operand from the sum stage, which
  // must then hold the previous step of the same channel.
  horner_feedback : assert property (@(posedge clk) disable iff (!rst_n)
    coef_valid && coef_step != 2'd0 |-> sum_channel == coef_channel && !sum_last);

  step_range : assert property (@(posedge clk) disable iff (!rst_n)
    coef_valid |-> coef_step <= 2'(LAST_STEP));

endmodule
