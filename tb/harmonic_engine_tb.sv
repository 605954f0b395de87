module harmonic_engine_tb;
  import order_tracker_pkg::*;

  // SIZES AND LIMITS
  localparam int LANE_GROUPS = (LANES + 7) / 8;
  localparam int MAX_FRAMES = 8;
  localparam int MAX_PASSES = 64;
  localparam int SETTLE_CYCLES = 8;                  // unstalled cycles from a read to the lanes' last use of it
  localparam int RIDGE_WAIT = 8;                     // unstalled cycles from the last sum to ridge_start
  localparam int IDLE_GAP = 1001;                    // engine idle before frame 2
  localparam int QUIET_CYCLES = 2000;
  localparam int CYCLE_LIMIT = 600000;
  localparam string CASE_FOLDER = "tests/cases/engine/";

  // CLOCK AND RESET
  real clk_period_ns = 8.138;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // DEVICE UNDER TEST
  logic                      parity = 1'b0;
  logic                      stall = 1'b0;
  logic [1:0]                buffer_full = '0;
  logic [1:0][F0_W-1:0]      buffer_f0_base = '0;
  logic [1:0][3:0]           buffer_harmonics = '0;
  logic [1:0][PENALTY_W-1:0] buffer_penalty = '0;
  logic [31:0]               frame0_read_data = '0;
  logic [31:0]               frame1_read_data = '0;
  logic [1:0]                follow;
  logic [1:0]                buffer_release;
  logic [1:0]                frame_read;
  logic [ADDR_W-1:0]         frame_read_address;
  logic                      sums_write;
  logic [ADDR_W-1:0]         sums_address;
  logic [31:0]               sums_write_data;
  logic                      ridge_start;
  logic [F0_W-1:0]           ridge_f0_base;
  logic [PENALTY_W-1:0]      ridge_penalty;

  harmonic_engine dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .parity             (parity),
    .stall_engine       (stall),
    .stall_lanes        ({LANE_GROUPS{stall}}),
    .buffer_filling     (2'b00),
    .buffer_full        (buffer_full),
    .write_count        (10'd0),
    .buffer_f0_base     (buffer_f0_base),
    .buffer_harmonics   (buffer_harmonics),
    .buffer_penalty     (buffer_penalty),
    .follow             (follow),
    .buffer_release     (buffer_release),
    .frame_read         (frame_read),
    .frame_read_address (frame_read_address),
    .frame0_read_data   (frame0_read_data),
    .frame1_read_data   (frame1_read_data),
    .sums_write         (sums_write),
    .sums_address       (sums_address),
    .sums_write_data    (sums_write_data),
    .ridge_start        (ridge_start),
    .ridge_f0_base      (ridge_f0_base),
    .ridge_penalty      (ridge_penalty)
  );

  // LANE CLOCKS
  // The gated clock of every lane is counted, so that the bench sees when a
  // lane works. No port shows it.
  int lane_ticks [LANES];

  for (genvar g = 0; g < LANE_GROUPS; g++) begin : gen_group_probe
    for (genvar j = 0; j < 8 && 8 * g + j < LANES; j++) begin : gen_lane_probe
      initial lane_ticks[8 * g + j] = 0;
      always @(posedge dut.gen_group[g].gen_lane[j].u_lane.gated_clk)
        lane_ticks[8 * g + j]++;
    end
  end

  // RANDOM NUMBERS
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  // VERDICT
  int failures = 0;
  bit finished = 0;

  function automatic void finish_bench();
    if (!finished) begin
      finished = 1;
      if (failures == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d failed checks", failures);
      $finish;
    end
  endfunction

  function automatic void fail(string reason);
    if (!finished) begin
      failures++;
      $display("BENCH FAIL cycle %0d: %s", cycle, reason);
    end
  endfunction

  always @(posedge clk) begin
    if (cycle > CYCLE_LIMIT)
      fail("watchdog: the run passed its cycle limit");
    if (cycle > CYCLE_LIMIT || failures >= 12)
      finish_bench();
  end

  // CASE VECTORS
  logic [31:0] meta [1];
  logic [39:0] frame_settings [MAX_FRAMES];
  logic [31:0] word_mem [MAX_FRAMES * WORDS];
  logic [23:0] sum_mem [MAX_FRAMES * CANDIDATES];
  logic [15:0] pass_mem [MAX_PASSES];
  int frame_total = 0;
  int pass_total = 0;

  task automatic require_file(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open ", path});
      finish_bench();
    end
    else
      $fclose(fd);
  endtask

  task automatic load_case();
    string passes_file;
    int candidates;
    passes_file = $sformatf("%spasses_%0d.hex", CASE_FOLDER, LANES);
    require_file({CASE_FOLDER, "meta.hex"});
    require_file({CASE_FOLDER, "frames.hex"});
    require_file({CASE_FOLDER, "words.hex"});
    require_file({CASE_FOLDER, "sums.hex"});
    require_file(passes_file);

    $readmemh({CASE_FOLDER, "meta.hex"}, meta);
    frame_total = int'(meta[0]);
    if (frame_total < 1 || frame_total > MAX_FRAMES) begin
      fail($sformatf("the case holds %0d frames, the bench takes 1 to %0d", frame_total, MAX_FRAMES));
      finish_bench();
    end
    $readmemh({CASE_FOLDER, "frames.hex"}, frame_settings, 0, frame_total - 1);
    $readmemh({CASE_FOLDER, "words.hex"}, word_mem, 0, frame_total * WORDS - 1);
    $readmemh({CASE_FOLDER, "sums.hex"}, sum_mem, 0, frame_total * CANDIDATES - 1);

    for (int p = 0; p < MAX_PASSES; p++)
      pass_mem[p] = '0;
    $readmemh(passes_file, pass_mem);
    candidates = 0;
    pass_total = 0;
    while (pass_total < MAX_PASSES && pass_mem[pass_total] != '0) begin
      candidates += int'(pass_mem[pass_total]);
      pass_total++;
    end
    if (candidates != CANDIDATES) begin
      fail($sformatf("%s unloads %0d candidates in %0d passes", passes_file, candidates, pass_total));
      finish_bench();
    end
    $display("case engine: %0d frames, %0d passes at %0d lanes, %0d sums on the last pass",
             frame_total, pass_total, LANES, pass_mem[pass_total - 1]);
  endtask

  function automatic logic [F0_W-1:0] frame_f0_base(int frame);
    return F0_W'(frame_settings[frame][19:0]);
  endfunction

  function automatic logic [3:0] frame_harmonics(int frame);
    return frame_settings[frame][23:20];
  endfunction

  function automatic logic [PENALTY_W-1:0] frame_penalty(int frame);
    return frame_settings[frame][39:24];
  endfunction

  function automatic bit lane_idle_on_last_pass(int lane);
    return lane >= int'(pass_mem[pass_total - 1]);
  endfunction

  // FRAME WRITER
  // Frame t is put in buffer t mod 2 as a full frame. Frame 2 comes
  // IDLE_GAP cycles after the engine released frame 1, so the engine waits
  // with no frame. The others come as soon as their buffer is free.
  int frames_loaded = 0;
  int buffer_frame [2] = '{-1, -1};
  int loaded_cycle [MAX_FRAMES];
  int release_cycle [MAX_FRAMES];
  int frames_released = 0;

  function automatic bit frame_due(int frame);
    int buffer;
    buffer = frame % 2;
    if (buffer_full[buffer] || frame > frames_released + 1)
      return 0;
    if (frame == 2)
      return frames_released >= 2 && cycle >= release_cycle[1] + IDLE_GAP;
    return frame == 0 || cycle >= loaded_cycle[frame - 1] + 4;
  endfunction

  function automatic void drive_writer();
    int buffer;
    if (frames_loaded < frame_total && frame_due(frames_loaded)) begin
      buffer = frames_loaded % 2;
      buffer_frame[buffer] = frames_loaded;
      buffer_full[buffer] = 1'b1;
      buffer_f0_base[buffer] = frame_f0_base(frames_loaded);
      buffer_harmonics[buffer] = frame_harmonics(frames_loaded);
      buffer_penalty[buffer] = frame_penalty(frames_loaded);
      loaded_cycle[frames_loaded] = cycle;
      frames_loaded++;
    end
  endfunction

  // FRAME SRAMS
  // A read at an edge gives its word half a cycle later, and the output holds
  // until the next read of that buffer.
  logic [1:0] read_pending = '0;
  logic [ADDR_W-1:0] read_pending_address = '0;

  function automatic void drive_reads();
    if (read_pending[0])
      frame0_read_data = word_mem[WORDS * buffer_frame[0] + int'(read_pending_address)];
    if (read_pending[1])
      frame1_read_data = word_mem[WORDS * buffer_frame[1] + int'(read_pending_address)];
    read_pending = '0;
  endfunction

  // PARITY AND STALL
  // Both are set as the stall control's flops would be after the edge just
  // passed. The stall follows its request only at edges of even parity.
  bit stall_request = 0;
  int stall_request_cycles = 0;

  function automatic void drive_stall();
    if (stall_request_cycles == 0) begin
      stall_request = (random_range(0, 4) == 0);
      stall_request_cycles = stall_request ? random_range(1, 40) : random_range(1, 120);
    end
    stall_request_cycles--;
    if (!parity)
      stall = stall_request;
    parity = !parity;
  endfunction

  // OUTPUT MONITOR
  // Runs after the inputs have settled, so it sees the values that the next
  // edge takes.
  int unstalled = 0;                                 // unstalled cycles so far
  bit stalled_before = 0;                            // stall at the edge just passed
  int lane_ticks_seen [LANES];
  int frame_lane_ticks [LANES];

  int read_frame = 0;
  int read_pass = 0;
  int read_word = 0;
  bit frame_reading = 0;
  int last_read_unstalled = -1000;
  bit last_pass_reading = 0;
  int last_pass_unstalled = 0;

  int sums_frame = 0;
  int sums_candidate = 0;
  int burst_length = 0;
  int burst_index = 0;
  int last_sum_unstalled = 0;
  int ridge_frames = 0;
  int idle_lane_ticks = 0;

  function automatic void check_read();
    int buffer;
    buffer = frame_read[1] ? 1 : 0;
    if (frame_read == 2'b11) begin
      fail("both frame buffers read in one cycle");
      return;
    end
    if (read_frame >= frame_total || buffer_frame[buffer] != read_frame || !buffer_full[buffer]) begin
      fail($sformatf("read of buffer %0d while frame %0d is due", buffer, read_frame));
      return;
    end
    if (int'(frame_read_address) != read_word)
      fail($sformatf("frame %0d pass %0d reads word %0d, expected %0d",
                     read_frame, read_pass, frame_read_address, read_word));
    if (read_word == 0) begin
      if (read_pass >= pass_total)
        fail($sformatf("frame %0d starts pass %0d, the model has %0d passes at %0d lanes",
                       read_frame, read_pass, pass_total, LANES));
      if (read_pass == 0) begin
        frame_reading = 1;
        last_pass_reading = 0;
        for (int i = 0; i < LANES; i++)
          frame_lane_ticks[i] = lane_ticks[i];
      end
      if (read_pass == pass_total - 1) begin
        last_pass_reading = 1;
        last_pass_unstalled = unstalled;
      end
    end
    read_pending = frame_read;
    read_pending_address = frame_read_address;
    last_read_unstalled = unstalled;
    read_word++;
    if (read_word == WORDS) begin
      read_word = 0;
      read_pass++;
    end
  endfunction

  // Every lane sees one bin a cycle in every pass it has a candidate in.
  function automatic void check_release();
    int buffer;
    int ticks;
    int wanted;
    buffer = buffer_release[1] ? 1 : 0;
    if (buffer_release == 2'b11 || read_frame >= frame_total || buffer_frame[buffer] != read_frame) begin
      fail($sformatf("release of buffer %0d while frame %0d is read", buffer, read_frame));
      return;
    end
    if (read_pass != pass_total || read_word != 0)
      fail($sformatf("frame %0d released after %0d passes and %0d words, expected %0d passes",
                     read_frame, read_pass, read_word, pass_total));
    for (int i = 0; i < LANES; i++) begin
      ticks = lane_ticks[i] - frame_lane_ticks[i];
      wanted = BINS * (lane_idle_on_last_pass(i) ? pass_total - 1 : pass_total) - SETTLE_CYCLES;
      if (ticks < wanted)
        fail($sformatf("lane %0d was clocked %0d times in frame %0d, at least %0d expected",
                       i, ticks, read_frame, wanted));
    end
    release_cycle[read_frame] = cycle;
    frames_released++;
    read_frame++;
    read_pass = 0;
    read_word = 0;
    frame_reading = 0;
  endfunction

  function automatic void close_burst();
    if (burst_length == 0)
      return;
    if (burst_index >= pass_total)
      fail($sformatf("frame %0d unloads a burst of %0d sums after its %0d passes",
                     sums_frame, burst_length, pass_total));
    else if (burst_length != int'(pass_mem[burst_index]))
      fail($sformatf("frame %0d pass %0d unloaded %0d sums, the model gives %0d at %0d lanes",
                     sums_frame, burst_index, burst_length, pass_mem[burst_index], LANES));
    burst_index++;
    burst_length = 0;
    if (sums_candidate == CANDIDATES) begin
      if (burst_index != pass_total)
        fail($sformatf("frame %0d unloaded in %0d bursts, the model has %0d passes",
                       sums_frame, burst_index, pass_total));
      sums_frame++;
      sums_candidate = 0;
      burst_index = 0;
    end
  endfunction

  function automatic void check_sum();
    logic [23:0] expected;
    if (sums_frame >= frame_total) begin
      fail($sformatf("sum written to word %0d after the last frame", sums_address));
      return;
    end
    if (sums_candidate >= CANDIDATES) begin
      fail($sformatf("frame %0d writes a sum past candidate 511 to word %0d", sums_frame, sums_address));
      burst_length++;
      return;
    end
    expected = sum_mem[CANDIDATES * sums_frame + sums_candidate];
    if (int'(sums_address) != sums_candidate)
      fail($sformatf("frame %0d writes word %0d, expected candidate %0d",
                     sums_frame, sums_address, sums_candidate));
    else if (sums_write_data !== {8'd0, expected})
      fail($sformatf("frame %0d candidate %0d sum is %h, expected %h",
                     sums_frame, sums_candidate, sums_write_data, expected));
    sums_candidate++;
    burst_length++;
    last_sum_unstalled = unstalled;
  endfunction

  function automatic void check_ridge_start();
    if (ridge_frames >= sums_frame) begin
      fail($sformatf("ridge_start before the 512 sums of frame %0d are written", ridge_frames));
      return;
    end
    if (unstalled - last_sum_unstalled > RIDGE_WAIT)
      fail($sformatf("ridge_start of frame %0d comes %0d cycles after its last sum",
                     ridge_frames, unstalled - last_sum_unstalled));
    if (ridge_f0_base !== frame_f0_base(ridge_frames) || ridge_penalty !== frame_penalty(ridge_frames))
      fail($sformatf("ridge of frame %0d gets F0_BASE %0d and PENALTY %0d, expected %0d and %0d",
                     ridge_frames, ridge_f0_base, ridge_penalty,
                     frame_f0_base(ridge_frames), frame_penalty(ridge_frames)));
    ridge_frames++;
  endfunction

  // A lane's clock runs only while bins reach it, never while stalled, and an
  // idle lane of the last pass stops once the pass has begun.
  function automatic void check_lane_clocks();
    bit bins_arriving;
    bit last_pass_settled;
    bins_arriving = frame_reading || unstalled - last_read_unstalled <= SETTLE_CYCLES;
    last_pass_settled = last_pass_reading && unstalled - last_pass_unstalled > SETTLE_CYCLES;
    for (int i = 0; i < LANES; i++) begin
      if (lane_ticks[i] != lane_ticks_seen[i]) begin
        if (stalled_before)
          fail($sformatf("lane %0d was clocked while the engine was stalled", i));
        else if (!bins_arriving)
          fail($sformatf("lane %0d was clocked while no bin arrived", i));
        else if (last_pass_settled && lane_idle_on_last_pass(i)) begin
          idle_lane_ticks++;
          fail($sformatf("lane %0d was clocked on the last pass of frame %0d, where it has no candidate",
                         i, read_frame));
        end
      end
      lane_ticks_seen[i] = lane_ticks[i];
    end
  endfunction

  function automatic void monitor();
    check_lane_clocks();
    if (follow !== 2'b00)
      fail("follow is set while no frame is being written");
    if (stall) begin
      if (sums_write || frame_read != 2'b00 || ridge_start || buffer_release != 2'b00)
        fail("the engine acts while stalled");
    end
    else begin
      unstalled++;
      if (frame_read != 2'b00)
        check_read();
      if (sums_write)
        check_sum();
      else
        close_burst();
      if (ridge_start)
        check_ridge_start();
      if (buffer_release != 2'b00)
        check_release();
    end
    stalled_before = stall;
  endfunction

  bit running = 0;
  bit buffer_release_seen [2] = '{0, 0};

  always @(negedge clk)
    if (running) begin
      drive_reads();
      drive_stall();
      for (int b = 0; b < 2; b++)
        if (buffer_release_seen[b]) begin
          buffer_full[b] = 1'b0;
          buffer_release_seen[b] = 0;
        end
      drive_writer();
      #1;
      monitor();
      for (int b = 0; b < 2; b++)
        if (buffer_release[b] && !stall)
          buffer_release_seen[b] = 1;
    end

  // RUN
  initial begin
    int seed;
    int quiet_from;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ 32'(seed * 32'h9E37_79B9);
    $display("engine bench, LANES %0d, seed %0d", LANES, seed);
    load_case();

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    for (int i = 0; i < LANES; i++)
      lane_ticks_seen[i] = lane_ticks[i];
    running = 1;

    while (ridge_frames < frame_total)
      @(negedge clk);
    quiet_from = cycle;
    while (cycle - quiet_from < QUIET_CYCLES)
      @(negedge clk);
    running = 0;

    if (frames_released != frame_total || sums_frame != frame_total || burst_length != 0)
      fail($sformatf("%0d frames released and %0d unloaded, expected %0d",
                     frames_released, sums_frame, frame_total));
    $display("%0d frames checked, %0d sums, stalled in %0d of %0d cycles",
             ridge_frames, CANDIDATES * sums_frame, cycle - unstalled, cycle);
    finish_bench();
  end

endmodule
