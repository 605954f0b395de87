// Seven backpointer steps from the best candidate to the speed of the frame seven back, and the speed queue.
module ridge_traceback
  import order_tracker_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 stall_ridge,

  // FROM THE RIDGE
  input  logic                 traceback_start,
  input  logic [2:0]           traceback_frame,
  input  logic                 traceback_valid_history,
  input  logic [ADDR_W-1:0]    traceback_best,
  input  logic [F0_W-1:0]      slot_f0_base [8],

  // BACKPOINTERS
  output logic                 backptr_read,
  output logic [ADDR_W-1:0]    backptr_read_address,
  input  logic [31:0]          backptr_read_data,

  // SPEED PORT
  output logic                 speed_valid,
  output logic [SPEED_W-1:0]   speed_data,

  // SPEED QUEUE
  output logic                 queue_valid,
  output logic [SPEED_W-1:0]   queue_speed,
  input  logic                 queue_pop,
  output logic                 speed_overflow,
  output logic                 speed_queued
);

  localparam int STEPS = 7;                           // frames t down to t-6
  localparam int FRACTION_W = SPEED_W - F0_W;         // speed = f x 2^15
  localparam int CANDIDATE_W = F0_W + 1;
  localparam int QUEUE_INDEX_W = 2;
  localparam int QUEUE_POINTER_W = QUEUE_INDEX_W + 1;
  localparam logic [F0_W-1:0] FREQUENCY_MAX = F0_W'(F0_BASE_MAX + CANDIDATES - 1);

  typedef enum logic [1:0] {
    PHASE_READ,
    PHASE_CAPTURE,
    PHASE_STEP
  } phase_t;

  logic advance;

  assign advance = ~stall_ridge;

  // CONTROL
  logic                   control_clock;
  logic                   step_clock;
  logic                   busy;
  phase_t                 phase;
  logic [2:0]             steps_left;
  logic                   read_in_range;
  logic [2:0]             nibble_select;
  logic [F0_W-1:0]        frequency;
  logic [31:0]            word_capture;
  logic [3:0]             backpointer;
  logic signed [4:0]      offset;
  logic [F0_W-1:0]        next_frequency;
  logic [2:0]             next_slot;
  logic [CANDIDATE_W-1:0] next_candidate;
  logic                   next_in_range;
  logic                   stepping;
  logic                   speed_event;

  // A path through a candidate that had no predecessor keeps its frequency.
  assign backpointer = word_capture[4 * nibble_select +: 4];
  assign offset = read_in_range ? signed'({1'b0, backpointer}) - 5'sd4 : 5'sd0;
  assign next_frequency = frequency + F0_W'(offset);
  assign next_slot = backptr_read_address[ADDR_W-1:ADDR_W-3] - 3'd1;
  assign next_candidate = {1'b0, next_frequency} - {1'b0, slot_f0_base[next_slot]};
  assign next_in_range = next_candidate[CANDIDATE_W-1:ADDR_W] == '0;
  assign stepping = busy & (phase == PHASE_STEP);
  assign speed_event = advance & stepping & (steps_left == '0);

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (advance & (busy | traceback_start)),
    .test_enable (scan_en),
    .gated_clk   (control_clock)
  );

  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_READ;
    end else if (traceback_start) begin
      phase <= PHASE_READ;
    end else begin
      case (phase)
        PHASE_READ: begin
          phase <= PHASE_CAPTURE;
        end
        PHASE_CAPTURE: begin
          phase <= PHASE_STEP;
        end
        default: begin
          phase <= PHASE_READ;
        end
      endcase
    end
  end

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (advance & (traceback_start | stepping)),
    .test_enable (scan_en),
    .gated_clk   (step_clock)
  );

  always_ff @(posedge step_clock or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      steps_left <= '0;
      read_in_range <= 1'b0;
    end else if (traceback_start) begin
      busy <= traceback_valid_history;
      steps_left <= 3'(STEPS - 1);
      read_in_range <= 1'b1;
    end else begin
      busy <= steps_left != '0;
      steps_left <= steps_left - 1'b1;
      read_in_range <= next_in_range;
    end
  end

  // Frame t starts from its own best candidate, which is always on its grid.
  always_ff @(posedge step_clock) begin
    if (traceback_start) begin
      frequency <= slot_f0_base[traceback_frame] + F0_W'(traceback_best);
      backptr_read_address <= {traceback_frame, traceback_best[ADDR_W-1:3]};
      nibble_select <= traceback_best[2:0];
    end else begin
      frequency <= next_frequency;
      backptr_read_address <= {next_slot, next_candidate[ADDR_W-1:3]};
      nibble_select <= next_candidate[2:0];
    end
  end

  assign backptr_read = advance & busy & (phase == PHASE_READ) & read_in_range;

  // WORD CAPTURE
  logic capture_clock;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (advance & busy & (phase == PHASE_CAPTURE) & read_in_range),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    word_capture <= backptr_read_data;
  end

  // SPEED PORT
  logic            speed_clock;
  logic [F0_W-1:0] speed_frequency;

  clock_gate u_speed_gate (
    .clk         (clk),
    .enable      (speed_event),
    .test_enable (scan_en),
    .gated_clk   (speed_clock)
  );

  // The port register is outside the stall and loads on the qualified event alone, so a speed leaves once.
  always_ff @(posedge speed_clock) begin
    speed_frequency <= next_frequency;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      speed_valid <= 1'b0;
    end else begin
      speed_valid <= speed_event;
    end
  end

  assign speed_data = {speed_frequency, FRACTION_W'(0)};

  // SPEED QUEUE
  logic                       push_clock;
  logic                       pop_clock;
  logic [QUEUE_POINTER_W-1:0] write_pointer;
  logic [QUEUE_POINTER_W-1:0] read_pointer;
  logic [QUEUE_POINTER_W-1:0] queue_fill;
  logic [F0_W-1:0]            queue_entry [SPEED_QUEUE_DEPTH];
  logic                       queue_full;
  logic                       pop_taken;
  logic                       push_taken;

  // A pop in the same cycle makes room for the speed.
  assign queue_fill = write_pointer - read_pointer;
  assign queue_full = queue_fill == QUEUE_POINTER_W'(SPEED_QUEUE_DEPTH);
  assign queue_valid = queue_fill != '0;
  assign pop_taken = advance & queue_pop;
  assign push_taken = speed_event & (~queue_full | pop_taken);
  assign speed_queued = push_taken;
  assign speed_overflow = speed_event & ~push_taken;
  assign queue_speed = {queue_entry[read_pointer[QUEUE_INDEX_W-1:0]], FRACTION_W'(0)};

  clock_gate u_push_gate (
    .clk         (clk),
    .enable      (push_taken),
    .test_enable (scan_en),
    .gated_clk   (push_clock)
  );

  always_ff @(posedge push_clock or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  clock_gate u_pop_gate (
    .clk         (clk),
    .enable      (pop_taken),
    .test_enable (scan_en),
    .gated_clk   (pop_clock)
  );

  always_ff @(posedge pop_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else begin
      read_pointer <= read_pointer + 1'b1;
    end
  end

  for (genvar e = 0; e < SPEED_QUEUE_DEPTH; e++) begin : g_entry
    logic            entry_clock;
    logic [F0_W-1:0] entry_frequency;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push_taken & (write_pointer[QUEUE_INDEX_W-1:0] == QUEUE_INDEX_W'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_frequency <= next_frequency;
    end

    assign queue_entry[e] = entry_frequency;
  end

  // ASSERTIONS
  /* verilator lint_off SYNCASYNCNET */
  start_when_idle: assert property (@(posedge clk) disable iff (!rst_n)
    traceback_start |-> !busy);

  start_not_stalled: assert property (@(posedge clk) disable iff (!rst_n)
    traceback_start |-> advance);

  stall_holds_reads: assert property (@(posedge clk) disable iff (!rst_n)
    stall_ridge |-> !backptr_read);

  read_every_third_cycle: assert property (@(posedge clk) disable iff (!rst_n)
    backptr_read |-> !($past(backptr_read) || $past(backptr_read, 2)));

  single_speed_pulse: assert property (@(posedge clk) disable iff (!rst_n)
    speed_valid |=> !speed_valid);

  speed_on_grid: assert property (@(posedge clk) disable iff (!rst_n)
    speed_valid |-> (speed_frequency <= FREQUENCY_MAX));

  pop_when_valid: assert property (@(posedge clk) disable iff (!rst_n)
    pop_taken |-> queue_valid);

  /* verilator lint_on SYNCASYNCNET */

endmodule
