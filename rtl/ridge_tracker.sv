// Ridge recursion over the candidates of a frame: path costs, backpointers and the best candidate.
module ridge_tracker
  import order_tracker_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 stall_ridge,

  // FRAME FROM THE ENGINE
  input  logic                 ridge_start,
  input  logic [F0_W-1:0]      ridge_f0_base,
  input  logic [PENALTY_W-1:0] ridge_penalty,

  // HARMONIC SUMS
  output logic                 sums_read,
  output logic [ADDR_W-1:0]    sums_read_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]          sums_read_data,        // bits 31:24 are zero
  /* verilator lint_on UNUSEDSIGNAL */

  // PATH COSTS
  output logic                 cost0_select,
  output logic                 cost0_write,
  output logic [ADDR_W-1:0]    cost0_address,
  output logic [COST_W-1:0]    cost0_write_data,
  input  logic [COST_W-1:0]    cost0_read_data,
  output logic                 cost1_select,
  output logic                 cost1_write,
  output logic [ADDR_W-1:0]    cost1_address,
  output logic [COST_W-1:0]    cost1_write_data,
  input  logic [COST_W-1:0]    cost1_read_data,

  // BACKPOINTERS
  output logic                 backptr_write,
  output logic [ADDR_W-1:0]    backptr_write_address,
  output logic [31:0]          backptr_write_data,

  // TRACEBACK
  output logic                 traceback_start,
  output logic [2:0]           traceback_frame,
  output logic                 traceback_valid_history,
  output logic [ADDR_W-1:0]    traceback_best,
  output logic [F0_W-1:0]      slot_f0_base [8]
);

  localparam int TERM_W = COST_W + 1;                 // a cost less up to four penalties
  localparam int TOTAL_W = COST_W + 2;                // a sum added to a term
  localparam int POSITION_W = F0_W + 1;
  localparam int STEP_W = 10;
  localparam int TAPS = 9;

  // The d = +4 word of candidate c is read at step c + 8, the window of c is
  // complete two steps later, and cost c is written at step c + 13.
  localparam int LAST_READ_STEP = CANDIDATES + 7;
  localparam int FIRST_SUM_STEP = 9;
  localparam int LAST_SUM_STEP = CANDIDATES + 8;
  localparam int FIRST_RESULT_STEP = 12;
  localparam int LAST_RESULT_STEP = CANDIDATES + 11;
  localparam int FINISH_STEP = CANDIDATES + 13;

  localparam logic signed [COST_W-1:0] COST_MIN = {1'b1, {(COST_W - 1){1'b0}}};
  localparam logic signed [COST_W-1:0] COST_MAX = {1'b0, {(COST_W - 1){1'b1}}};
  localparam logic signed [TOTAL_W-1:0] COST_FLOOR = TOTAL_W'(COST_MIN);
  localparam logic signed [TOTAL_W-1:0] COST_CEILING = TOTAL_W'(COST_MAX);

  typedef struct packed {
    logic                     valid;
    logic signed [TERM_W-1:0] term;
    logic [3:0]               backpointer;
  } choice_t;

  // The left choice wins a tie, so a tree ordered by tie rank keeps the rule.
  function automatic choice_t better(choice_t left, choice_t right);
    return (right.valid && (!left.valid || right.term > left.term)) ? right : left;
  endfunction

  logic advance;

  assign advance = ~stall_ridge;

  // CONTROL
  logic              control_clock;
  logic              setup_pending;
  logic              running;
  logic [STEP_W-1:0] step;
  logic              cost_read_active;
  logic              sums_read_request;
  logic              result_valid;
  logic              cost_write_request;
  logic              capture_pending;
  logic              data_in_range;
  logic              capture_in_range;
  logic              finishing;
  logic              read_in_range;
  logic              cost_read_request;

  logic [POSITION_W-1:0] read_position;
  logic [POSITION_W-1:0] first_position;
  logic [ADDR_W-1:0]     cost_write_address;

  logic [2:0] frame_slot;
  logic       first_frame;
  logic       history_full;
  logic       write_bank;

  assign finishing = running & (step == STEP_W'(FINISH_STEP));
  assign read_in_range = read_position[POSITION_W-1:ADDR_W] == '0;
  assign cost_read_request = cost_read_active & read_in_range & ~first_frame;
  assign write_bank = frame_slot[0];

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (advance & (ridge_start | setup_pending | running)),
    .test_enable (scan_en),
    .gated_clk   (control_clock)
  );

  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      setup_pending <= 1'b0;
      running <= 1'b0;
      step <= '0;
      cost_read_active <= 1'b0;
      sums_read_request <= 1'b0;
      result_valid <= 1'b0;
      cost_write_request <= 1'b0;
      capture_pending <= 1'b0;
      data_in_range <= 1'b0;
      capture_in_range <= 1'b0;
    end else begin
      setup_pending <= ridge_start;
      running <= setup_pending | (running & ~finishing);
      step <= setup_pending ? '0 : step + 1'b1;
      cost_read_active <= setup_pending | (cost_read_active & (step != STEP_W'(LAST_READ_STEP)));
      sums_read_request <= (running & (step == STEP_W'(FIRST_SUM_STEP - 1)))
                         | (sums_read_request & (step != STEP_W'(LAST_SUM_STEP)));
      result_valid <= (running & (step == STEP_W'(FIRST_RESULT_STEP - 1)))
                    | (result_valid & (step != STEP_W'(LAST_RESULT_STEP)));
      cost_write_request <= result_valid;
      capture_pending <= cost_read_request;
      data_in_range <= cost_read_active & read_in_range;
      capture_in_range <= data_in_range;
    end
  end

  // Candidate 0 meets d = -4 first, so the window starts four words below the
  // shifted grid. The SRAM addresses count with the step from their own offsets.
  logic [2:0]      previous_slot;
  logic [F0_W-1:0] previous_base;

  assign previous_slot = frame_slot - 3'd1;
  assign previous_base = first_frame ? ridge_f0_base : slot_f0_base[previous_slot];
  assign first_position = {1'b0, ridge_f0_base} - {1'b0, previous_base} - POSITION_W'(4);

  always_ff @(posedge control_clock) begin
    if (setup_pending) begin
      read_position <= first_position;
      sums_read_address <= ADDR_W'(-FIRST_SUM_STEP);
      cost_write_address <= ADDR_W'(-FIRST_RESULT_STEP - 1);
    end else begin
      read_position <= read_position + 1'b1;
      sums_read_address <= sums_read_address + 1'b1;
      cost_write_address <= cost_write_address + 1'b1;
    end
  end

  // FRAME STATE
  logic                     setup_clock;
  logic                     finish_clock;
  logic signed [COST_W-1:0] previous_max;
  logic signed [COST_W-1:0] best_cost;
  logic [ADDR_W-1:0]        best_index;
  logic [PENALTY_W+1:0]     penalty_triple;

  clock_gate u_setup_gate (
    .clk         (clk),
    .enable      (advance & setup_pending),
    .test_enable (scan_en),
    .gated_clk   (setup_clock)
  );

  always_ff @(posedge setup_clock) begin
    penalty_triple <= {2'b00, ridge_penalty} + {1'b0, ridge_penalty, 1'b0};
  end

  clock_gate u_finish_gate (
    .clk         (clk),
    .enable      (advance & finishing),
    .test_enable (scan_en),
    .gated_clk   (finish_clock)
  );

  always_ff @(posedge finish_clock or negedge rst_n) begin
    if (!rst_n) begin
      frame_slot <= '0;
      first_frame <= 1'b1;
      history_full <= 1'b0;
      previous_max <= '0;
    end else begin
      frame_slot <= frame_slot + 1'b1;
      first_frame <= 1'b0;
      history_full <= history_full | (frame_slot == 3'd6);
      previous_max <= best_cost;
    end
  end

  // SLOT BASES
  for (genvar s = 0; s < 8; s++) begin : g_slot
    logic            slot_clock;
    logic [F0_W-1:0] slot_base;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (advance & setup_pending & (frame_slot == 3'(s))),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slot_base <= ridge_f0_base;
    end

    assign slot_f0_base[s] = slot_base;
  end

  // COST CAPTURE
  logic              cost0_capture_clock;
  logic              cost1_capture_clock;
  logic [COST_W-1:0] cost0_capture;
  logic [COST_W-1:0] cost1_capture;

  // Each SRAM output lands in its own register, so no mux sits on the read path.
  clock_gate u_cost0_capture_gate (
    .clk         (clk),
    .enable      (advance & capture_pending & write_bank),
    .test_enable (scan_en),
    .gated_clk   (cost0_capture_clock)
  );

  clock_gate u_cost1_capture_gate (
    .clk         (clk),
    .enable      (advance & capture_pending & ~write_bank),
    .test_enable (scan_en),
    .gated_clk   (cost1_capture_clock)
  );

  always_ff @(posedge cost0_capture_clock) begin
    cost0_capture <= cost0_read_data;
  end

  always_ff @(posedge cost1_capture_clock) begin
    cost1_capture <= cost1_read_data;
  end

  // WINDOW
  logic                     datapath_clock;
  logic signed [COST_W-1:0] newest_cost;
  logic signed [TERM_W-1:0] newest_term;
  logic signed [TERM_W-1:0] penalty_term;
  logic signed [TERM_W-1:0] window_term [8];          // tap d = i - 4 holds cost - |d| x penalty
  logic [7:0]               window_valid;
  choice_t                  tap [TAPS];

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (advance & running),
    .test_enable (scan_en),
    .gated_clk   (datapath_clock)
  );

  // The first frame after reset reads no SRAM and sees costs of zero.
  assign newest_cost = first_frame ? '0 : (write_bank ? cost0_capture : cost1_capture);
  assign newest_term = TERM_W'(newest_cost) - TERM_W'({ridge_penalty, 2'b00});
  assign penalty_term = TERM_W'(ridge_penalty);

  // A word moves towards d = 0 and then away from it, so a penalty is given back and then taken again.
  always_ff @(posedge datapath_clock) begin
    window_term[7] <= TERM_W'(newest_cost) - TERM_W'(penalty_triple);
    for (int i = 4; i < 7; i++) begin
      window_term[i] <= window_term[i + 1] + penalty_term;
    end
    for (int i = 0; i < 4; i++) begin
      window_term[i] <= window_term[i + 1] - penalty_term;
    end
    window_valid <= {capture_in_range, window_valid[7:1]};
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      tap[i] = '{valid: window_valid[i], term: window_term[i], backpointer: 4'(i)};
    end
    tap[8] = '{valid: capture_in_range, term: newest_term, backpointer: 4'd8};
  end

  // MAXIMUM, STAGES A AND B
  choice_t                  inner_choice;
  choice_t                  outer_choice;
  choice_t                  edge_choice;
  choice_t                  final_choice;
  logic signed [TERM_W-1:0] best_term;
  logic [3:0]               best_backpointer;

  // Tie rank: d = 0, -1, +1, -2, then +2, -3, +3, -4, then +4.
  assign final_choice = better(better(inner_choice, outer_choice), edge_choice);

  // A candidate with no predecessor in range continues from a cost of zero at d = 0.
  always_ff @(posedge datapath_clock) begin
    inner_choice <= better(better(tap[4], tap[3]), better(tap[5], tap[2]));
    outer_choice <= better(better(tap[6], tap[1]), better(tap[7], tap[0]));
    edge_choice <= tap[8];
    best_term <= final_choice.valid ? final_choice.term : '0;
    best_backpointer <= final_choice.valid ? final_choice.backpointer : 4'd4;
  end

  // SUMS
  logic [SUM_W-1:0]         sum_capture;
  logic signed [TERM_W-1:0] sum_less_max;

  always_ff @(posedge datapath_clock) begin
    sum_capture <= sums_read_data[SUM_W-1:0];
    sum_less_max <= TERM_W'(sum_capture) - TERM_W'(previous_max);
  end

  // STAGE C
  logic signed [TOTAL_W-1:0] total;
  logic [COST_W-1:0]         cost_write_data;
  logic [31:0]               backptr_word;

  assign total = TOTAL_W'(sum_less_max) + TOTAL_W'(best_term);

  always_ff @(posedge datapath_clock) begin
    if (total < COST_FLOOR)
      cost_write_data <= COST_MIN;
    else if (total > COST_CEILING)
      cost_write_data <= COST_MAX;
    else
      cost_write_data <= total[COST_W-1:0];
    backptr_word <= {best_backpointer, backptr_word[31:4]};
  end

  // RUNNING MAXIMUM
  logic best_clock;
  logic new_best;

  assign new_best = signed'(cost_write_data) > best_cost;

  clock_gate u_best_gate (
    .clk         (clk),
    .enable      (advance & (setup_pending | (cost_write_request & new_best))),
    .test_enable (scan_en),
    .gated_clk   (best_clock)
  );

  // Only a strictly larger cost replaces the best, which keeps the lowest candidate.
  always_ff @(posedge best_clock) begin
    if (setup_pending) begin
      best_cost <= COST_MIN;
      best_index <= '0;
    end else begin
      best_cost <= cost_write_data;
      best_index <= cost_write_address;
    end
  end

  // SRAM PORTS
  assign sums_read = advance & sums_read_request;

  assign cost0_select = advance & (write_bank ? cost_read_request : cost_write_request);
  assign cost0_write = ~write_bank;
  assign cost0_address = write_bank ? read_position[ADDR_W-1:0] : cost_write_address;
  assign cost0_write_data = cost_write_data;

  assign cost1_select = advance & (write_bank ? cost_write_request : cost_read_request);
  assign cost1_write = write_bank;
  assign cost1_address = write_bank ? cost_write_address : read_position[ADDR_W-1:0];
  assign cost1_write_data = cost_write_data;

  // The traceback reads u_backptr for 19 cycles after traceback_start, and the
  // next frame writes it no earlier than step 20, so the two never meet.
  assign backptr_write = advance & cost_write_request & (&cost_write_address[2:0]);
  assign backptr_write_address = {frame_slot, cost_write_address[ADDR_W-1:3]};
  assign backptr_write_data = backptr_word;

  // TRACEBACK
  assign traceback_start = advance & finishing;
  assign traceback_frame = frame_slot;
  assign traceback_valid_history = history_full;
  assign traceback_best = best_index;

  // ASSERTIONS
  /* verilator lint_off SYNCASYNCNET */
  start_when_idle: assert property (@(posedge clk) disable iff (!rst_n)
    ridge_start |-> !(setup_pending || running));

  start_not_stalled: assert property (@(posedge clk) disable iff (!rst_n)
    ridge_start |-> advance);

  stall_holds_srams: assert property (@(posedge clk) disable iff (!rst_n)
    stall_ridge |-> !(sums_read || cost0_select || cost1_select || backptr_write));

  cost_banks_apart: assert property (@(posedge clk) disable iff (!rst_n)
    (advance && cost_read_request && cost_write_request) |-> (cost0_select && cost1_select));

  writes_done_at_traceback: assert property (@(posedge clk) disable iff (!rst_n)
    traceback_start |-> !(result_valid || cost_write_request));

  /* verilator lint_on SYNCASYNCNET */

endmodule
