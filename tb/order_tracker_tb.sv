// Each distinct wait expression costs the simulator work at every time
// step, so the bench polls conditions every eight cycles instead.
`define WAIT_UNTIL(condition) while (!(condition)) wait_cycles(8)

module order_tracker_tb;
  import order_tracker_pkg::*;

  // SIZES AND LIMITS
  localparam int MAX_WRITES = 256;
  localparam int MAX_BEATS = 16384;
  localparam int MAX_FRAMES = 32;
  localparam int MAX_SAMPLES = 8192;
  localparam int MAX_SPEEDS = 32;
  localparam int MAX_RESULTS = 65536;
  localparam int MAX_INSTANTS = MAX_RESULTS / 8;

  localparam int FRAME_BOUND = PASSES * 1024 + 1100;
  localparam int RESAMPLE_WAIT_LIMIT = 600;          // one system sample period
  localparam int PROGRESS_LIMIT = 120000;
  localparam int CYCLE_LIMIT = 1500000;
  localparam int QUIET_CYCLES = 3000;
  localparam int CAPTURE_GAP = 30;
  localparam int SYSTEM_CAPTURE_GAP = 75;            // 204.8 kHz samples of eight beats
  localparam int SLOW_CAPTURE_GAP = 125;             // a speed block outlasts a stalled frame
  localparam int REG_TIMEOUT = 400;                  // reg_clk cycles
  localparam real RESET_NS = 100.0;

  localparam logic [31:0] ID_EXPECTED = {16'h4F54, 8'h01, 8'(LANES)};
  localparam logic [31:0] FLAG_FRAME_ERROR = 32'h01;
  localparam logic [31:0] FLAG_RING_OVERFLOW = 32'h02;
  localparam logic [31:0] FLAG_SPEED_OVERFLOW = 32'h04;
  localparam logic [31:0] FLAG_WRITE_REFUSED = 32'h08;
  localparam logic [31:0] FLAG_SPEED_STARTED = 32'h10;

  localparam int BEATS_FULL = 0;
  localparam int BEATS_PAUSE = 1;
  localparam int BEATS_SPREAD = 2;
  localparam int BEATS_RANDOM = 3;
  localparam int BEATS_ODD = 4;

  // CLOCKS
  real clk_period_ns = 8.138;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  int cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // While reg_clock_locked is set, reg_clk runs at three clk periods with
  // its edges on clk edges. The data-path runs use it (+reg_ratio=3) because
  // every separate clock edge costs a full evaluation of the design. When it
  // is set, one reg_clk phase is stretched to reach a clk edge.
  bit reg_clock_locked = 0;

  initial begin
    real period;
    int ratio;
    bit aligned;
    period = 8.138;
    void'($value$plusargs("period_ns=%f", period));
    if ($value$plusargs("reg_ratio=%d", ratio))
      reg_clock_locked = (ratio == 3);
    aligned = 0;
    forever begin
      if (!reg_clock_locked) begin
        aligned = 0;
        #12.5;
      end
      else if (!aligned) begin
        #12.5;
        @(posedge clk);
        aligned = 1;
      end
      else
        #(1.5 * period);
      reg_clk = ~reg_clk;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // DEVICE UNDER TEST
  logic        rst_n = 1'b1;
  logic        reg_rst_n = 1'b1;
  logic        spec_valid = 1'b0;
  logic [31:0] spec_data = '0;
  logic        spec_last = 1'b0;
  logic        spec_ready;
  logic        cap_valid = 1'b0;
  logic [2:0]  cap_channel = '0;
  logic [23:0] cap_data = '0;
  logic        res_valid;
  logic [2:0]  res_channel;
  logic [23:0] res_data;
  logic        res_ready = 1'b1;
  logic        speed_valid;
  logic [31:0] speed_data;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  order_tracker dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .spec_valid  (spec_valid),
    .spec_data   (spec_data),
    .spec_last   (spec_last),
    .spec_ready  (spec_ready),
    .cap_valid   (cap_valid),
    .cap_channel (cap_channel),
    .cap_data    (cap_data),
    .res_valid   (res_valid),
    .res_channel (res_channel),
    .res_data    (res_data),
    .res_ready   (res_ready),
    .speed_valid (speed_valid),
    .speed_data  (speed_data),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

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
  logic [31:0] meta [8];
  logic [55:0] write_mem [MAX_WRITES];
  logic [35:0] beat_mem [MAX_BEATS];
  logic [31:0] frame_mem [MAX_FRAMES];
  logic [23:0] sample_mem [MAX_SAMPLES * 8];
  logic [31:0] speed_mem [MAX_SPEEDS];
  logic [27:0] result_mem [MAX_RESULTS];

  string case_name = "";
  int write_total = 0;
  int beat_total = 0;
  int frame_total = 0;
  int sample_total = 0;
  int speed_total = 0;
  int result_total = 0;
  int sample_offset = 0;
  logic [31:0] angle_step = 32'h0400_0000;
  bit frame_malformed [MAX_FRAMES];

  function automatic int frame_end(int frame);
    return (frame + 1 < frame_total) ? int'(frame_mem[frame + 1]) : beat_total;
  endfunction

  function automatic bit write_refused(logic [7:0] address, logic [31:0] data, bit started);
    case (address)
      REG_F0_BASE:       return (data[16:0] < 17'd192) || (data[16:0] > 17'd64961);
      REG_HARMONICS:     return (data[3:0] == 4'd0) || (data[3:0] > 4'd8);
      REG_ANGLE_STEP:    return data == 32'd0;
      REG_SAMPLE_OFFSET: return started;
      default:           return 1'b0;
    endcase
  endfunction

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

  task automatic load_case(string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    require_file({folder, "meta.hex"});
    require_file({folder, "config.hex"});
    require_file({folder, "beats.hex"});
    require_file({folder, "frame_beat.hex"});
    require_file({folder, "samples.hex"});
    require_file({folder, "speeds.hex"});
    require_file({folder, "results.hex"});

    $readmemh({folder, "meta.hex"}, meta);
    write_total = int'(meta[0]);
    beat_total = int'(meta[1]);
    frame_total = int'(meta[2]);
    sample_total = int'(meta[3]);
    speed_total = int'(meta[4]);
    result_total = int'(meta[5]);
    sample_offset = int'(meta[6]);
    if (write_total > MAX_WRITES || beat_total > MAX_BEATS || frame_total > MAX_FRAMES
        || sample_total > MAX_SAMPLES || speed_total > MAX_SPEEDS || result_total > MAX_RESULTS
        || frame_total < 8) begin
      fail($sformatf("case %s does not fit the testbench arrays", name));
      finish_bench();
    end

    if (write_total > 0)
      $readmemh({folder, "config.hex"}, write_mem);
    $readmemh({folder, "beats.hex"}, beat_mem);
    $readmemh({folder, "frame_beat.hex"}, frame_mem);
    $readmemh({folder, "samples.hex"}, sample_mem, 0, sample_total * 8 - 1);
    $readmemh({folder, "speeds.hex"}, speed_mem, 0, speed_total - 1);
    $readmemh({folder, "results.hex"}, result_mem, 0, result_total - 1);

    // Configuration the case ends up with
    angle_step = 32'h0400_0000;
    for (int w = 0; w < write_total; w++)
      if (write_mem[w][55:40] == 16'd0 && write_mem[w][39:32] == REG_ANGLE_STEP
          && !write_refused(write_mem[w][39:32], write_mem[w][31:0], 1'b0))
        angle_step = write_mem[w][31:0];

    // Malformed frames
    for (int f = 0; f < frame_total; f++) begin
      int first;
      int stop;
      bit good;
      first = int'(frame_mem[f]);
      stop = frame_end(f);
      good = (stop - first == 512) && beat_mem[stop - 1][32];
      for (int b = first; b < stop - 1; b++)
        if (beat_mem[b][32])
          good = 0;
      frame_malformed[f] = !good;
    end

    predict_instants();
    if (instant_total * 8 != result_total)
      fail($sformatf("case %s: the angle rule gives %0d instants but results.hex holds %0d results",
                     name, instant_total, result_total));
    $display("case %s: %0d frames, %0d samples, %0d speeds, %0d results, SAMPLE_OFFSET %0d",
             name, frame_total, sample_total, speed_total, result_total, sample_offset);
  endtask

  // ANGLE RULE
  // The bench replays the integrator's instant rule so that it knows the
  // sample of every instant. Capture pacing and the resampler wait check use it.
  int instant_total = 0;
  int instant_sample [MAX_INSTANTS];

  function automatic void predict_instants();
    logic [39:0] phase;
    logic [39:0] target;
    logic [39:0] speed;
    logic [39:0] distance;
    phase = '0;
    target = '0;
    instant_total = 0;
    for (int n = sample_offset; n + 2 <= sample_total - 1; n++) begin
      int block;
      block = (n - sample_offset) / 64;
      if (block >= speed_total)
        break;
      speed = {8'd0, speed_mem[block]};
      distance = target - phase;
      while (distance < speed && instant_total < MAX_INSTANTS) begin
        instant_sample[instant_total] = n;
        instant_total++;
        target = target + {8'd0, angle_step};
        distance = target - phase;
      end
      phase = phase + speed;
    end
  endfunction

  function automatic int instants_before_sample(int sample);
    int count;
    count = 0;
    while (count < instant_total && instant_sample[count] < sample)
      count++;
    return count;
  endfunction

  function automatic int results_before_block(int block);
    return 8 * instants_before_sample(sample_offset + 64 * block);
  endfunction

  // CASE PROGRESS
  bit check_outputs = 0;
  int speed_limit = 0;
  int results_wanted = 0;
  int speeds_received = 0;
  int results_received = 0;
  int samples_sent = 0;
  int beats_accepted = 0;
  int frames_begun = 0;
  int frames_sent = 0;
  int beat_accept_cycle = 0;
  int progress_cycle = 0;
  int res_ready_low_cycle = 0;
  int instant_done_cycle = 0;
  int latency_epoch = 0;
  bit latency_check = 1;
  int exempt_first_instant = 0;
  int exempt_below_sample = -1;
  int speeds_in_stall = 0;
  int channel_results [8];                           // angle index of the next result on each channel
  int previous_channel = 7;
  int speed_cycle [MAX_SPEEDS];
  bit speed_ready_low [MAX_SPEEDS];
  bit speed_result_waiting [MAX_SPEEDS];
  int speed_samples_sent [MAX_SPEEDS];
  int frame_first_cycle [MAX_FRAMES];
  int frame_last_cycle [MAX_FRAMES];
  int frame_done_bound [MAX_FRAMES];
  int sample_done_cycle [MAX_SAMPLES];

  // Knobs of the drivers
  int frame_mode [MAX_FRAMES];
  int frame_pause_beat [MAX_FRAMES];
  int frame_pause_cycles [MAX_FRAMES];
  int frame_spread [MAX_FRAMES];
  bit frame_follow [MAX_FRAMES];
  bit frame_gate [MAX_FRAMES];
  int waiting_frame = -1;
  int capture_gap = CAPTURE_GAP;
  int capture_hold_at = -1;
  bit capture_paced = 1;
  bit case_capture = 1;
  bit compare_results = 1;
  int results_unchecked = 0;

  function automatic void clear_progress();
    speeds_received = 0;
    results_received = 0;
    samples_sent = 0;
    beats_accepted = 0;
    frames_begun = 0;
    frames_sent = 0;
    progress_cycle = cycle;
    instant_done_cycle = 0;
    latency_epoch = cycle;
    latency_check = 1;
    exempt_first_instant = 0;
    exempt_below_sample = -1;
    speeds_in_stall = 0;
    results_unchecked = 0;
    for (int c = 0; c < 8; c++)
      channel_results[c] = 0;
    previous_channel = 7;
    for (int j = 0; j < MAX_SPEEDS; j++) begin
      speed_cycle[j] = 0;
      speed_ready_low[j] = 0;
      speed_result_waiting[j] = 0;
      speed_samples_sent[j] = 0;
    end
    for (int f = 0; f < MAX_FRAMES; f++) begin
      frame_first_cycle[f] = 0;
      frame_last_cycle[f] = 0;
      frame_done_bound[f] = 0;
    end
    for (int m = 0; m < MAX_SAMPLES; m++)
      sample_done_cycle[m] = 0;
  endfunction

  function automatic void clear_knobs();
    for (int f = 0; f < MAX_FRAMES; f++) begin
      frame_mode[f] = BEATS_FULL;
      frame_pause_beat[f] = 0;
      frame_pause_cycles[f] = 0;
      frame_spread[f] = 1;
      frame_follow[f] = 0;
      frame_gate[f] = 0;
    end
    waiting_frame = -1;
    capture_gap = CAPTURE_GAP;
    capture_hold_at = -1;
    capture_paced = 1;
    case_capture = 1;
    compare_results = 1;
  endfunction

  // CORE OUTPUT MONITOR
  bit monitors_armed = 0;
  logic previous_res_valid = 1'b0;
  logic previous_res_ready = 1'b0;
  logic [2:0] previous_res_channel = '0;
  logic [23:0] previous_res_data = '0;
  logic previous_speed_valid = 1'b0;

  function automatic void take_speed();
    progress_cycle = cycle;
    if (!check_outputs)
      return;
    if (speeds_received >= speed_limit)
      fail($sformatf("unexpected speed %0d (%h)", speeds_received, speed_data));
    else if (speed_data !== speed_mem[speeds_received])
      fail($sformatf("speed %0d is %h, expected %h", speeds_received, speed_data,
                     speed_mem[speeds_received]));
    if (speeds_received < MAX_SPEEDS)
      speed_cycle[speeds_received] = cycle;
    if (res_ready !== 1'b1)
      speeds_in_stall++;
    if (speeds_received < MAX_SPEEDS) begin
      speed_ready_low[speeds_received] = (res_ready !== 1'b1);
      speed_result_waiting[speeds_received] = (res_valid === 1'b1);
      speed_samples_sent[speeds_received] = samples_sent;
    end
    speeds_received++;
  endfunction

  function automatic void check_resample_wait(int instant);
    int sample;
    int block;
    int ready;
    if (instant >= instant_total)
      return;
    sample = instant_sample[instant];
    block = (sample - sample_offset) / 64;
    if (sample + 2 >= samples_sent) begin
      fail($sformatf("instant %0d (sample %0d) came before sample %0d was complete",
                     instant, sample, sample + 2));
      return;
    end
    if (block >= speeds_received) begin
      fail($sformatf("instant %0d (sample %0d) came before the speed of block %0d",
                     instant, sample, block));
      return;
    end
    if (!latency_check)
      return;
    ready = sample_done_cycle[sample + 2];
    if (speed_cycle[block] > ready)
      ready = speed_cycle[block];
    if (instant > 0 && instant_done_cycle > ready)
      ready = instant_done_cycle;
    if (latency_epoch > ready)
      ready = latency_epoch;
    if (res_ready_low_cycle >= ready)
      return;
    if (cycle - ready > RESAMPLE_WAIT_LIMIT)
      fail($sformatf("instant %0d (sample %0d) waited %0d cycles for its first result",
                     instant, sample, cycle - ready));
  endfunction

  // Once channel 7 of an angle index is in, every channel must hold exactly
  // one result of it, so a lost or repeated result fails here by itself.
  function automatic void check_angle_counts(int angle);
    string fate;
    for (int c = 0; c < 7; c++)
      if (channel_results[c] != angle + 1) begin
        fate = (channel_results[c] > angle + 1) ? "repeated" : "lost";
        fail($sformatf("after angle index %0d channel %0d has %0d results and channel 7 has %0d, so a result was %s",
                       angle, c, channel_results[c], angle + 1, fate));
      end
  endfunction

  // Results are compared by channel and angle index, the k-th result of a
  // channel being angle index k.
  function automatic void take_result();
    int index;
    int channel;
    int angle;
    logic [27:0] expected;
    progress_cycle = cycle;
    if (!check_outputs) begin
      fail($sformatf("result on channel %0d (%h) while no instant is due", res_channel, res_data));
      return;
    end
    index = results_received;
    channel = int'(res_channel);
    angle = channel_results[channel];
    channel_results[channel]++;
    if (channel != (previous_channel + 1) % 8)
      fail($sformatf("result %0d has channel %0d after channel %0d", index, channel, previous_channel));
    previous_channel = channel;
    if (!compare_results)
      results_unchecked++;
    else if (8 * angle + channel >= result_total) begin
      fail($sformatf("unexpected result on channel %0d for angle index %0d (%h)", channel, angle, res_data));
    end
    else begin
      expected = result_mem[8 * angle + channel];
      if (expected[26:24] != 3'(channel))
        fail($sformatf("results.hex gives channel %0d on line %0d", expected[26:24], 8 * angle + channel));
      else if (res_data !== expected[23:0]
               && !(angle >= exempt_first_instant && angle < instant_total
                    && instant_sample[angle] < exempt_below_sample))
        fail($sformatf("result of angle index %0d (sample %0d) on channel %0d is %h, expected %h",
                       angle, angle < instant_total ? instant_sample[angle] : -1,
                       channel, res_data, expected[23:0]));
    end
    if (channel == 7)
      check_angle_counts(angle);
    if (index % 8 == 0)
      check_resample_wait(index / 8);
    if (index % 8 == 7)
      instant_done_cycle = cycle;
    results_received++;
  endfunction

  function automatic void monitor_core();
    if (rst_n !== 1'b1) begin
      if (spec_ready !== 1'b0)
        fail("spec_ready is high while rst_n is low");
      if (res_valid !== 1'b0)
        fail("res_valid is high while rst_n is low");
      if (speed_valid !== 1'b0)
        fail("speed_valid is high while rst_n is low");
      previous_res_valid = 1'b0;
      previous_speed_valid = 1'b0;
      return;
    end

    if (res_ready !== 1'b1)
      res_ready_low_cycle = cycle;

    if (previous_res_valid && !previous_res_ready) begin
      if (res_valid !== 1'b1)
        fail("res_valid fell while res_ready was low");
      else if (res_channel !== previous_res_channel || res_data !== previous_res_data)
        fail("res_channel or res_data changed while res_ready was low");
    end

    if (speed_valid === 1'b1) begin
      if (previous_speed_valid)
        fail("speed_valid is high for more than one cycle");
      else
        take_speed();
    end

    if (res_valid === 1'b1 && res_ready === 1'b1)
      take_result();

    previous_res_valid = res_valid;
    previous_res_ready = res_ready;
    previous_res_channel = res_channel;
    previous_res_data = res_data;
    previous_speed_valid = speed_valid;
  endfunction


  // REGISTER PORT MONITOR
  logic core_reset_at_reg_edge = 1'b0;
  logic previous_reg_ack = 1'b0;
  logic [31:0] previous_reg_rdata = '0;
  realtime reg_ack_rise_time = 0.0;
  realtime reg_req_rise_time = 0.0;

  always @(posedge reg_clk) core_reset_at_reg_edge <= !rst_n;

  // A transfer that the core carried out just before rst_n may still be
  // acknowledged within three reg_clk edges of rst_n falling, with the read
  // data from before the reset; a write is then lost to the reset.
  int core_reset_reg_edges = 0;
  bit ack_after_core_reset = 0;

  always @(posedge reg_clk) begin
    if (rst_n !== 1'b1)
      core_reset_reg_edges <= core_reset_reg_edges + 1;
    else
      core_reset_reg_edges <= 0;
  end

  always @(posedge reg_ack) reg_ack_rise_time = $realtime;

  always @(posedge reg_req) reg_req_rise_time = $realtime;

  function automatic void monitor_register_port();
    logic rising;
    if (reg_rst_n !== 1'b1) begin
      if (reg_ack !== 1'b0)
        fail("reg_ack is high while reg_rst_n is low");
      if (reg_rdata !== 32'd0)
        fail("reg_rdata is not zero while reg_rst_n is low");
      previous_reg_ack = 1'b0;
      previous_reg_rdata = '0;
      return;
    end
    rising = reg_ack && !previous_reg_ack;
    if (rising && !reg_req)
      fail("reg_ack rose without reg_req");
    if (rising && core_reset_at_reg_edge) begin
      if (core_reset_reg_edges > 3)
        fail("reg_ack rose while rst_n was low");
      else
        ack_after_core_reset = 1;
    end
    if (!reg_ack && previous_reg_ack && reg_req)
      fail("reg_ack fell while reg_req was high");
    if (!rising && reg_rdata !== previous_reg_rdata)
      fail("reg_rdata changed away from a reg_ack rise");
    previous_reg_ack = reg_ack;
    previous_reg_rdata = reg_rdata;
  endfunction

  always @(negedge reg_clk)
    if (monitors_armed)
      monitor_register_port();

  // REGISTER TRANSFERS
  // Tasks are copied into every call site by the simulator, so each
  // handshake, driver and case sequence below runs in one server process
  // that callers start through flags.
  bit reg_pending = 0;
  bit reg_aborted = 0;
  bit request_write = 0;
  logic [7:0] request_address = '0;
  logic [31:0] request_data = '0;
  bit request_retry = 1;
  logic [31:0] reg_result = '0;

  // A transfer cut by reg_rst_n is started again in the first reg_clk cycle
  // after the release when retry is set.
  task automatic serve_register_request();
    int waited;
    bit aborted;
    forever begin
      #1;
      reg_req = 1'b1;
      reg_write = request_write;
      reg_addr = request_address;
      reg_wdata = request_data;
      aborted = 0;
      waited = 0;
      forever begin
        @(negedge reg_clk);
        if (reg_rst_n !== 1'b1) begin
          aborted = 1;
          break;
        end
        if (reg_ack === 1'b1)
          break;
        waited++;
        if (waited > REG_TIMEOUT) begin
          fail($sformatf("no reg_ack for address %h", request_address));
          break;
        end
      end
      if (!aborted) begin
        reg_result = reg_rdata;
        @(posedge reg_clk);
        #1;
        reg_req = 1'b0;
        waited = 0;
        forever begin
          @(negedge reg_clk);
          if (reg_ack !== 1'b1)
            break;
          waited++;
          if (waited > REG_TIMEOUT) begin
            fail("reg_ack stays high after reg_req fell");
            break;
          end
        end
        break;
      end
      reg_req = 1'b0;
      reg_aborted = 1;
      if (!request_retry)
        break;
      @(posedge reg_clk);
      while (reg_rst_n !== 1'b1)
        @(posedge reg_clk);
    end
  endtask

  initial forever begin
    @(posedge reg_clk);
    if (reg_pending) begin
      serve_register_request();
      reg_pending = 0;
    end
  end

  task automatic reg_transfer(bit write, logic [7:0] address, logic [31:0] data, bit retry);
    while (reg_pending)
      @(posedge reg_clk);
    request_write = write;
    request_address = address;
    request_data = data;
    request_retry = retry;
    reg_aborted = 0;
    reg_pending = 1;
    while (reg_pending)
      @(posedge reg_clk);
  endtask

  task automatic wait_request_raised();
    while (reg_req !== 1'b1)
      @(negedge reg_clk);
  endtask

  task automatic reg_write_word(logic [7:0] address, logic [31:0] data);
    reg_transfer(1'b1, address, data, 1'b1);
  endtask

  task automatic reg_read_word(logic [7:0] address, output logic [31:0] data);
    reg_transfer(1'b0, address, 32'd0, 1'b1);
    data = reg_result;
  endtask

  task automatic reg_expect(logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read_word(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  function automatic bit listed_address(int address);
    return address <= 8'h1C && address % 4 == 0;
  endfunction

  function automatic logic [31:0] reset_value(logic [7:0] address);
    case (address)
      REG_ID:            return ID_EXPECTED;
      REG_F0_BASE:       return 32'd1024;
      REG_HARMONICS:     return 32'd8;
      REG_PENALTY:       return 32'd256;
      REG_ANGLE_STEP:    return 32'h0400_0000;
      REG_SAMPLE_OFFSET: return 32'd640;
      default:           return 32'd0;
    endcase
  endfunction

  task automatic expect_reset_values(string what);
    for (int address = 0; address <= 8'h1C; address += 4)
      reg_expect(8'(address), reset_value(8'(address)), what);
  endtask

  // CLK SIDE DRIVERS
  // Every clk input changes at the falling edge of clk. The drivers are state
  // machines called from the one tick below, before the output monitor, so a
  // cycle costs the simulator two time points and no process wake-ups.
  localparam int SPECTRUM_IDLE = 0;
  localparam int SPECTRUM_CASE = 1;
  localparam int SPECTRUM_RANDOM = 2;
  localparam int SPECTRUM_SINGLE = 3;
  localparam int STEP_BEFORE = 0;
  localparam int STEP_WRITES = 1;
  localparam int STEP_GATE = 2;
  localparam int STEP_BEATS = 3;
  localparam int CAPTURE_IDLE = 0;
  localparam int CAPTURE_CASE = 1;
  localparam int CAPTURE_RANDOM = 2;
  localparam int CAPTURE_BURST = 3;

  int spectrum_mode = SPECTRUM_IDLE;
  int spectrum_step = STEP_BEFORE;
  int spectrum_frames = 0;
  int frame_index = 0;
  int beat_index = 0;
  int frame_stop = 0;
  int spectrum_gap = 0;
  bit gap_decided = 0;
  bit accept_pending = 0;
  bit single_done = 0;
  logic [31:0] single_data = '0;
  int random_beat = 0;
  bit random_new = 0;
  int zero_fill_from = 0;
  int zero_fill_words = 0;
  int writes_frame = -1;

  int capture_mode = CAPTURE_IDLE;
  int capture_sample = 0;
  int capture_channel = 0;
  int capture_wait = 0;
  int burst_left = 0;
  realtime burst_beat_time = 0.0;

  bit traffic_on = 0;
  bit res_ready_request = 1;
  int res_ready_count = 0;

  function automatic int beat_gap(int frame, int beat);
    case (frame_mode[frame])
      BEATS_PAUSE:  return (beat == frame_pause_beat[frame]) ? frame_pause_cycles[frame] : 0;
      BEATS_SPREAD: return (beat > 0) ? frame_spread[frame] - 1 : 0;
      BEATS_RANDOM: return (random_range(0, 1) == 1) ? random_range(1, 12) : 0;
      BEATS_ODD: begin
        if (beat == frame_pause_beat[frame] && frame_pause_cycles[frame] > 0)
          return frame_pause_cycles[frame];
        return (random_range(0, 3) == 0) ? 2 * random_range(0, 5) + 1 : 0;
      end
      default:      return 0;
    endcase
  endfunction

  // The engine starts a frame once it is complete and the previous frame's
  // passes are done, so frame t is finished by the later of its last beat
  // and the bound of frame t - 1, plus one latency bound. A speed shows the
  // same thing exactly.
  function automatic bit engine_free_for(int frame);
    if (frame == 0 || !frame_follow[frame])
      return 1;
    return cycle >= frame_done_bound[frame - 1] || (frame >= 8 && speeds_received >= frame - 7);
  endfunction

  function automatic void commit_beat();
    int beat;
    beat_accept_cycle = cycle;
    beats_accepted++;
    progress_cycle = cycle;
    case (spectrum_mode)
      SPECTRUM_CASE: begin
        beat = beat_index - int'(frame_mem[frame_index]);
        if (beat == 0) begin
          frame_first_cycle[frame_index] = cycle;
          frames_begun = frame_index + 1;
          if (zero_fill_words > 0 && cycle - zero_fill_from <= zero_fill_words)
            fail($sformatf("frame %0d began %0d cycles after an early spec_last that leaves %0d words to fill",
                           frame_index, cycle - zero_fill_from, zero_fill_words));
          zero_fill_words = 0;
        end
        if (beat_mem[beat_index][32] && beat < 511) begin
          zero_fill_from = cycle;
          zero_fill_words = 511 - beat;
        end
        beat_index++;
        gap_decided = 0;
        if (beat_index == frame_stop) begin
          frame_last_cycle[frame_index] = cycle;
          frame_done_bound[frame_index] = FRAME_BOUND
            + ((frame_index > 0 && frame_done_bound[frame_index - 1] > cycle)
               ? frame_done_bound[frame_index - 1] : cycle);
          frames_sent = frame_index + 1;
          frame_index++;
          spectrum_step = STEP_BEFORE;
          if (frame_index == spectrum_frames)
            spectrum_mode = SPECTRUM_IDLE;
        end
      end
      SPECTRUM_RANDOM: begin
        random_beat = spec_last ? 0 : random_beat + 1;
        random_new = 1;
      end
      SPECTRUM_SINGLE: begin
        spectrum_mode = SPECTRUM_IDLE;
        single_done = 1;
      end
      default: ;
    endcase
  endfunction

  function automatic void present_case_beat();
    if (spectrum_step == STEP_BEFORE) begin
      if (!engine_free_for(frame_index))
        return;
      beat_index = int'(frame_mem[frame_index]);
      frame_stop = frame_end(frame_index);
      gap_decided = 0;
      spectrum_step = STEP_GATE;
      if (frame_index > 0 && write_total > 0) begin
        writes_frame = frame_index;
        spectrum_step = STEP_WRITES;
      end
    end
    if (spectrum_step == STEP_WRITES) begin
      if (writes_frame >= 0)
        return;
      spectrum_step = STEP_GATE;
    end
    if (spectrum_step == STEP_GATE) begin
      if (frame_gate[frame_index]) begin
        waiting_frame = frame_index;
        return;
      end
      waiting_frame = -1;
      spectrum_step = STEP_BEATS;
    end
    if (!gap_decided) begin
      spectrum_gap = beat_gap(frame_index, beat_index - int'(frame_mem[frame_index]));
      gap_decided = 1;
    end
    if (spectrum_gap > 0) begin
      spectrum_gap--;
      return;
    end
    spec_valid = 1'b1;
    spec_data = beat_mem[beat_index][31:0];
    spec_last = beat_mem[beat_index][32];
  endfunction

  function automatic void present_random_beat();
    if (!traffic_on) begin
      spectrum_mode = SPECTRUM_IDLE;
      return;
    end
    if (random_new) begin
      random_new = 0;
      spectrum_gap = (random_range(0, 3) == 0) ? random_range(1, 12) : 0;
      spec_data = random_word();
      spec_last = (random_beat == 511) || (random_range(0, 700) == 0);
    end
    if (spectrum_gap > 0) begin
      spectrum_gap--;
      return;
    end
    spec_valid = 1'b1;
  endfunction

  function automatic void drive_spectrum();
    // A beat shown with spec_ready high at the last tick was taken since
    if (accept_pending) begin
      accept_pending = 0;
      commit_beat();
    end
    spec_valid = 1'b0;
    case (spectrum_mode)
      SPECTRUM_CASE:   present_case_beat();
      SPECTRUM_RANDOM: present_random_beat();
      SPECTRUM_SINGLE: begin
        spec_valid = 1'b1;
        spec_data = single_data;
        spec_last = 1'b1;
      end
      default: ;
    endcase
    if (spec_valid && spec_ready === 1'b1)
      accept_pending = 1;
  endfunction

  // A sample is sent only when its speed block has a speed (so which speed
  // meets which sample never depends on timing) and, when paced, only while
  // the oldest instant still owed is less than six samples back, so the ring
  // cannot overflow whatever res_ready does.
  function automatic bit sample_allowed(int sample);
    int instant;
    if (capture_hold_at >= 0 && sample >= capture_hold_at)
      return 0;
    if (sample > sample_offset + 64 * speeds_received + 2)
      return 0;
    if (capture_paced) begin
      instant = results_received / 8;
      if (instant < instant_total && instant_sample[instant] <= sample - 6)
        return 0;
    end
    return 1;
  endfunction

  function automatic void drive_capture();
    int sample;
    cap_valid = 1'b0;
    case (capture_mode)
      CAPTURE_CASE: begin
        if (beats_accepted == 0 || capture_sample >= sample_total)
          return;
        if (capture_wait > 0) begin
          capture_wait--;
          return;
        end
        sample = capture_sample;
        if (capture_channel == 0 && !sample_allowed(sample))
          return;
        cap_valid = 1'b1;
        cap_channel = 3'(capture_channel);
        cap_data = sample_mem[8 * sample + capture_channel];
        capture_wait = ((sample < sample_offset) ? 1 : capture_gap) - 1;
        if (capture_channel == 7) begin
          sample_done_cycle[sample] = cycle + 1;
          samples_sent = sample + 1;
          progress_cycle = cycle;
          capture_sample++;
          capture_channel = 0;
        end
        else
          capture_channel++;
      end
      CAPTURE_BURST: begin
        cap_valid = 1'b1;
        cap_channel = 3'(capture_channel);
        cap_data = 24'(burst_left);
        burst_beat_time = $realtime + clk_period_ns / 2.0;
        capture_channel = (capture_channel + 1) % 8;
        burst_left--;
        if (burst_left <= 0)
          capture_mode = CAPTURE_IDLE;
      end
      CAPTURE_RANDOM: begin
        if (!traffic_on) begin
          capture_mode = CAPTURE_IDLE;
          return;
        end
        if (random_range(0, 3) != 0) begin
          cap_valid = 1'b1;
          cap_channel = 3'(capture_channel);
          cap_data = 24'(random_word());
          capture_channel = (capture_channel + 1) % 8;
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void drive_res_ready();
    if (traffic_on) begin
      if (res_ready_count == 0) begin
        res_ready = (random_range(0, 2) != 0);
        res_ready_count = random_range(1, 40);
      end
      res_ready_count--;
    end
    else
      res_ready = res_ready_request;
  endfunction

  always @(negedge clk)
    if (monitors_armed) begin
      drive_res_ready();
      drive_capture();
      drive_spectrum();
      monitor_core();
    end

  // spec_ready must not follow spec_valid inside a cycle. Every eight cycles
  // or so spec_valid is turned over for 0.1 ns after the tick and turned back.
  task automatic probe_spec_ready();
    logic ready_before;
    logic valid_before;
    ready_before = spec_ready;
    valid_before = spec_valid;
    spec_valid = !valid_before;
    #0.1;
    if (spec_ready !== ready_before)
      fail("spec_ready followed spec_valid inside a cycle");
    spec_valid = valid_before;
    #0.1;
  endtask

  initial forever begin
    #(clk_period_ns * 6.3);
    @(negedge clk);
    #0.5;
    if (monitors_armed)
      probe_spec_ready();
  end

  task automatic apply_writes(int frame);
    for (int w = 0; w < write_total; w++)
      if (int'(write_mem[w][55:40]) == frame)
        reg_write_word(write_mem[w][39:32], write_mem[w][31:0]);
  endtask

  initial forever begin
    `WAIT_UNTIL(writes_frame >= 0);
    apply_writes(writes_frame);
    writes_frame = -1;
  end

  task automatic wait_cycles(int cycles);
    #(real'(cycles) * clk_period_ns);
  endtask

  // CASE RUNS
  bit case_go = 0;

  // The setup runs in the caller, so that the first beat can be offered in
  // the first cycle after a reset. The checks to the end run in the server.
  task automatic start_case(int frames, int speeds, int results);
    clear_progress();
    speed_limit = speeds;
    results_wanted = results;
    check_outputs = 1;
    for (int w = 0; w < write_total; w++)
      if (write_mem[w][55:40] == 16'd0)
        writes_frame = 0;
    `WAIT_UNTIL(writes_frame < 0);
    capture_sample = 0;
    capture_channel = 0;
    capture_wait = 0;
    capture_mode = case_capture ? CAPTURE_CASE : CAPTURE_IDLE;
    spectrum_frames = frames;
    frame_index = 0;
    spectrum_step = STEP_BEFORE;
    zero_fill_words = 0;
    spectrum_mode = SPECTRUM_CASE;
    case_go = 1;
  endtask

  task automatic run_case();
    while (!(spectrum_mode == SPECTRUM_IDLE && speeds_received >= speed_limit
             && results_received >= results_wanted)) begin
      wait_cycles(64);
      if (cycle - progress_cycle > PROGRESS_LIMIT) begin
        fail($sformatf("no progress: %0d frames begun, %0d samples sent, %0d of %0d speeds, %0d of %0d results",
                       frames_begun, samples_sent, speeds_received, speed_limit,
                       results_received, results_wanted));
        finish_bench();
      end
    end
    wait_cycles(QUIET_CYCLES);
    capture_mode = CAPTURE_IDLE;
    wait_cycles(2);
    if (speeds_received != speed_limit)
      fail($sformatf("%0d speeds, expected %0d", speeds_received, speed_limit));
    for (int c = 0; c < 8; c++)
      if (channel_results[c] != results_wanted / 8)
        fail($sformatf("channel %0d gave %0d results for %0d angle indices", c, channel_results[c],
                       results_wanted / 8));
    $display("case %s: %0d beats, %0d samples, %0d speeds and %0d results checked",
             case_name, beats_accepted, samples_sent, speeds_received, results_received);
  endtask

  initial forever begin
    wait_cycles(64);
    if (case_go) begin
      run_case();
      case_go = 0;
    end
  end

  task automatic finish_case();
    `WAIT_UNTIL(!case_go);
  endtask

  function automatic logic [31:0] case_status(int frames);
    logic [31:0] status;
    status = (speed_limit > 0) ? FLAG_SPEED_STARTED : 32'd0;
    for (int w = 0; w < write_total; w++)
      if (int'(write_mem[w][55:40]) < frames && write_refused(write_mem[w][39:32], write_mem[w][31:0], 1'b0))
        status |= FLAG_WRITE_REFUSED;
    for (int f = 0; f < frames; f++)
      if (frame_malformed[f])
        status |= FLAG_FRAME_ERROR;
    return status;
  endfunction

  task automatic check_case_end(logic [31:0] status);
    reg_expect(REG_STATUS, status, "STATUS at the end of the case");
    reg_expect(REG_FRAME_COUNT, 32'(frames_sent), "FRAME_COUNT at the end of the case");
  endtask

  // A run of the first F frames of a case gives speeds 0 to F - 8 and the
  // results of their blocks, which are exactly the first outputs of the case.
  task automatic start_frames(int frames);
    start_case(frames, frames - 7, results_before_block(frames - 7));
  endtask

  task automatic end_frames(int frames);
    finish_case();
    if (results_received != results_wanted)
      fail($sformatf("%0d results, expected %0d", results_received, results_wanted));
    check_case_end(case_status(frames));
  endtask

  task automatic wait_spec_ready();
    while (spec_ready !== 1'b1)
      @(negedge clk);
  endtask

  task automatic open_gate(int frame);
    frame_gate[frame] = 0;
  endtask

  task automatic send_single_beat(logic [31:0] data);
    single_data = data;
    single_done = 0;
    spectrum_mode = SPECTRUM_SINGLE;
    while (!single_done)
      @(negedge clk);
  endtask

  // Capture beats one a cycle, channels in turn, outside any case
  task automatic send_capture_beats(int count);
    burst_left = count;
    capture_mode = CAPTURE_BURST;
    while (capture_mode == CAPTURE_BURST)
      @(negedge clk);
  endtask

  // RES_READY PATTERNS
  // Pattern tasks run half a nanosecond after a tick, so their lengths in
  // cycles are exact.
  bit stall_stop = 0;
  bit stall_active = 0;

  task automatic align_to_tick();
    @(negedge clk);
    #0.5;
  endtask

  task automatic stall_step(int low_max, int high_max, bit odd);
    int low;
    low = random_range(1, low_max);
    if (odd)
      low |= 1;
    res_ready_request = 1'b0;
    wait_cycles(low);
    res_ready_request = 1'b1;
    wait_cycles(random_range(1, high_max));
  endtask

  // RESETS
  int release_cycle = 0;

  task automatic pulse_reset(bit core, bit port, bit traffic_through);
    if (!traffic_through)
      traffic_on = 0;
    if (core)
      rst_n = 1'b0;
    if (port)
      reg_rst_n = 1'b0;
    #0.5;
    if (port && (reg_ack !== 1'b0 || reg_rdata !== 32'd0))
      fail("reg_rst_n did not clear reg_ack and reg_rdata at once");
    #(RESET_NS - 10.5);
    traffic_on = 0;
    #10;
    if (core)
      rst_n = 1'b1;
    if (port)
      reg_rst_n = 1'b1;
    release_cycle = cycle;
  endtask

  task automatic start_traffic();
    check_outputs = 0;
    traffic_on = 1;
    random_new = 1;
    random_beat = 0;
    res_ready_count = 0;
    capture_channel = 0;
    capture_mode = CAPTURE_RANDOM;
    spectrum_mode = SPECTRUM_RANDOM;
  endtask

  task automatic wait_traffic_stopped();
    while (!(spectrum_mode == SPECTRUM_IDLE && capture_mode == CAPTURE_IDLE))
      @(negedge clk);
  endtask

  // Starts a transfer and a reset a given number of reg_clk edges after
  // reg_req rises, at a random point inside that reg_clk cycle.
  bit sweep_ack_before = 0;

  task automatic reset_inside_transfer(bit core, bit port, int edges);
    wait_request_raised();
    repeat (edges)
      @(posedge reg_clk);
    #(real'(random_range(2000, 23000)) / 1000.0);
    sweep_ack_before = reg_ack_rise_time > reg_req_rise_time;
    ack_after_core_reset = 0;
    pulse_reset(core, port, 1'b0);
    if (ack_after_core_reset)
      sweep_ack_before = 1;
  endtask

  // TESTS

  // Every frame waits for the engine to finish the one before, so each frame
  // is followed by the engine at full rate and its latency is its own.
  task automatic test_workload();
    int worst;
    int latency;
    for (int f = 0; f < MAX_FRAMES; f++)
      frame_follow[f] = 1;
    start_frames(9);
    end_frames(9);
    worst = 0;
    for (int t = 7; t < 9; t++) begin
      latency = speed_cycle[t - 7] - frame_first_cycle[t];
      if (latency > worst)
        worst = latency;
    end
    // An idle engine starts on word 0 and follows the frame, so the writer
    // takes a beat at most every second cycle and never abandons pass 0.
    for (int t = 0; t < 9; t++) begin
      if (frame_last_cycle[t] - frame_first_cycle[t] < 2 * 511 - 4)
        fail($sformatf("frame %0d arrived in %0d cycles, so the engine did not follow it",
                       t, frame_last_cycle[t] - frame_first_cycle[t]));
    end
    $display("FIGURE frame_cycles %0d", worst);
    $display("FIGURE frame_passes %0d", PASSES);
    if (worst > FRAME_BOUND)
      fail($sformatf("frame latency %0d cycles is above the bound of %0d", worst, FRAME_BOUND));
  endtask

  // Frames 8 and 9 come back to back. The engine follows frame 8, and
  // frame 9 arrives while the engine works on frame 8. Blocks 0 and 1 are
  // captured slowly, so the integrator is still inside a block at the speed
  // pulses of frames 8 and 9.
  task automatic stalls_driver();
    int start;
    int beats_before;
    int valid_held;
    stall_active = 1;
    `WAIT_UNTIL(frames_begun >= 9 || stall_stop);

    // Frame 8: odd stalls while the engine follows
    capture_gap = SLOW_CAPTURE_GAP;
    align_to_tick();
    while (!stall_stop && beats_accepted < int'(frame_mem[9]) - 64)
      stall_step(9, 24, 1'b1);

    // res_ready low from the end of frame 8 until frame 9 is in
    start = cycle;
    beats_before = beats_accepted;
    valid_held = 0;
    res_ready_request = 1'b0;
    while (!stall_stop && frames_sent < 10 && cycle - start < 4000) begin
      @(negedge clk);
      if (res_valid === 1'b1)
        valid_held++;
    end
    #0.5;
    if ((cycle - start) % 2 == 0)
      wait_cycles(1);
    res_ready_request = 1'b1;
    if (!stall_stop && frames_sent < 10)
      fail($sformatf("the writer took only %0d beats in %0d cycles of res_ready low",
                     beats_accepted - beats_before, cycle - start));
    if (!stall_stop && valid_held == 0)
      fail("no result waited while res_ready was low across the arrival of frame 9");
    $display("res_ready low for %0d cycles across the arrival of frame 9: %0d beats taken, a result waiting in %0d cycles",
             cycle - start, beats_accepted - beats_before, valid_held);

    // The speeds of frames 8 and 9. res_ready stays low until a result
    // waits and then rises for a moment, so the pulses find it low.
    while (!stall_stop && speeds_received < 3) begin
      start = cycle;
      res_ready_request = 1'b0;
      while (!stall_stop && speeds_received < 3 && res_valid !== 1'b1)
        wait_cycles(1);
      wait_cycles(2 * random_range(0, 4) + 1);
      if ((cycle - start) % 2 == 0)
        wait_cycles(1);
      res_ready_request = 1'b1;
      wait_cycles(random_range(1, 9));
    end
    capture_gap = CAPTURE_GAP;

    // Rest of the run
    while (!stall_stop)
      stall_step(61, 600, 1'b1);
    res_ready_request = 1'b1;
    stall_active = 0;
  endtask

  // Frames 1, 2, 4 and 8 find the engine idle, which follows them while the
  // FFT pauses. The other frames come back to back.
  task automatic test_stalls();
    frame_follow[1] = 1;
    frame_mode[1] = BEATS_PAUSE;
    frame_pause_beat[1] = 100;
    frame_pause_cycles[1] = 4000;
    frame_follow[2] = 1;
    frame_mode[2] = BEATS_SPREAD;
    frame_spread[2] = 75;
    frame_follow[4] = 1;
    frame_mode[4] = BEATS_RANDOM;
    frame_follow[8] = 1;
    frame_mode[8] = BEATS_ODD;
    frame_pause_beat[8] = 300;
    frame_pause_cycles[8] = 1501;
    frame_mode[9] = BEATS_ODD;
    stall_stop = 0;
    start_frames(10);
    fork
      stalls_driver();
    join_none
    finish_case();
    stall_stop = 1;
    `WAIT_UNTIL(!stall_active);
    if (results_received != results_wanted)
      fail($sformatf("%0d results, expected %0d", results_received, results_wanted));
    $display("frame 8 begins at cycle %0d, frame 9 at cycle %0d; speed 0 at cycle %0d",
             frame_first_cycle[8], frame_first_cycle[9], speed_cycle[0]);
    $display("%0d speeds came while res_ready was low", speeds_in_stall);
    for (int j = 1; j < speeds_received && j < 3; j++) begin
      string ready;
      string waiting;
      ready = speed_ready_low[j] ? "low" : "high";
      waiting = speed_result_waiting[j] ? "a result waiting" : "no result waiting";
      $display("speed %0d (frame %0d) at cycle %0d: res_ready %s, %s, %0d of the %0d samples of blocks 0 to %0d sent",
               j, j + 7, speed_cycle[j], ready, waiting, speed_samples_sent[j], sample_offset + 64 * j, j - 1);
    end
    check_case_end(case_status(10));
  endtask

  task automatic check_first_beat(string what);
    if (beat_accept_cycle - release_cycle > 4)
      fail($sformatf("%s: the first spectrum beat was taken %0d cycles after the release",
                     what, beat_accept_cycle - release_cycle));
  endtask

  task automatic sweep_register_transfer(int variant, bit write, int edges);
    bit core;
    bit port;
    bit aborted;
    logic [31:0] value;
    core = (variant != 1);
    port = (variant != 0);
    reg_write_word(REG_F0_BASE, 32'd2000);
    reg_write_word(REG_PENALTY, 32'd777);
    repeat (2)
      @(posedge reg_clk);
    fork
      reg_transfer(write, write ? REG_F0_BASE : REG_PENALTY, 32'd3000, 1'b1);
      begin
        reset_inside_transfer(core, port, edges);
        if (core) begin
          send_single_beat(32'h0001_0001);
          check_first_beat($sformatf("reset %0d at edge %0d", variant, edges));
        end
      end
    join
    value = reg_result;
    aborted = reg_aborted;
    if (!write) begin
      if (!aborted && sweep_ack_before) begin
        if (value !== 32'd777)
          fail($sformatf("reset %0d at edge %0d after reg_ack: read gave %0d, expected 777",
                         variant, edges, value));
      end
      else if (variant == 0) begin
        if (value !== 32'd777 && value !== 32'd256)
          fail($sformatf("rst_n at edge %0d of a read: %0d, expected 777 or 256", edges, value));
      end
      else if (variant == 1) begin
        if (value !== 32'd777)
          fail($sformatf("reg_rst_n at edge %0d of a read: repeated read gave %0d", edges, value));
      end
      else if (aborted ? value !== 32'd256 : (value !== 32'd777 && value !== 32'd256))
        fail($sformatf("both resets at edge %0d of a read: %0d", edges, value));
    end
    else begin
      reg_read_word(REG_F0_BASE, value);
      if (core && !aborted && sweep_ack_before) begin
        if (value !== 32'd1024)
          fail($sformatf("reset %0d at edge %0d after reg_ack: F0_BASE %0d, expected 1024",
                         variant, edges, value));
      end
      else if (value !== 32'd3000)
        fail($sformatf("reset %0d at edge %0d of a write: F0_BASE %0d, expected 3000",
                       variant, edges, value));
    end
    if (core)
      reg_expect(REG_HARMONICS, 32'd8, "HARMONICS after rst_n");
  endtask

  task automatic resets_during_replay();
    `WAIT_UNTIL(speeds_received >= 1);
    wait_cycles(random_range(100, 3000));

    // reg_rst_n alone while the core runs
    fork
      reg_transfer(1'b0, REG_STATUS, 32'd0, 1'b1);
      begin
        wait_request_raised();
        repeat (random_range(0, 6))
          @(posedge reg_clk);
        #(real'(random_range(2000, 23000)) / 1000.0);
        pulse_reset(1'b0, 1'b1, 1'b1);
      end
    join
    if (reg_result !== FLAG_SPEED_STARTED)
      fail($sformatf("STATUS read across reg_rst_n gave %h", reg_result));
    reg_expect(REG_F0_BASE, 32'd1200, "F0_BASE after reg_rst_n");
    reg_expect(REG_SAMPLE_OFFSET, 32'd640, "SAMPLE_OFFSET after reg_rst_n");
    reg_expect(REG_HARMONICS, 32'd8, "HARMONICS after reg_rst_n");
  endtask

  // The case run after the core reset is base_change, so this run also
  // checks an F0_BASE change mid-stream.
  task automatic test_resets();
    int length;
    logic [31:0] penalty;

    // Both resets from a random state, a write in flight
    start_traffic();
    wait_cycles(random_range(2000, 5000));
    penalty = 32'(random_range(1, 65535));
    fork
      reg_transfer(1'b1, REG_PENALTY, penalty, 1'b1);
      begin
        wait_request_raised();
        repeat (random_range(0, 6))
          @(posedge reg_clk);
        #(real'(random_range(2000, 23000)) / 1000.0);
        pulse_reset(1'b1, 1'b1, 1'b0);
        wait_traffic_stopped();
        send_single_beat(32'h0001_0001);
        check_first_beat("both resets");
      end
    join
    // A write cut by reg_rst_n is made again after the release. One that
    // had finished is undone by rst_n.
    reg_expect(REG_PENALTY, reg_aborted ? penalty : 32'd256, "PENALTY after both resets");
    reg_expect(REG_F0_BASE, 32'd1024, "F0_BASE after both resets");
    reg_expect(REG_HARMONICS, 32'd8, "HARMONICS after both resets");
    reg_expect(REG_ANGLE_STEP, 32'h0400_0000, "ANGLE_STEP after both resets");
    reg_expect(REG_SAMPLE_OFFSET, 32'd640, "SAMPLE_OFFSET after both resets");
    reg_expect(REG_ID, ID_EXPECTED, "ID after both resets");

    // rst_n alone in mid-traffic with a read in flight, then the case from
    // its start with its first write in the first reg_clk cycle
    reg_write_word(REG_F0_BASE, 32'd5000);
    start_traffic();
    wait_cycles(random_range(2000, 5000));
    fork
      reg_transfer(1'b0, REG_F0_BASE, 32'd0, 1'b1);
      begin
        wait_request_raised();
        repeat (random_range(0, 9))
          @(posedge reg_clk);
        #(real'(random_range(2000, 23000)) / 1000.0);
        sweep_ack_before = reg_ack_rise_time > reg_req_rise_time;
        pulse_reset(1'b1, 1'b0, 1'b1);
        wait_traffic_stopped();
      end
    join
    if (sweep_ack_before ? reg_result !== 32'd5000 : (reg_result !== 32'd5000 && reg_result !== 32'd1024))
      fail($sformatf("F0_BASE read across rst_n gave %0d", reg_result));
    start_frames(8);
    `WAIT_UNTIL(frames_begun > 0);
    reg_clock_locked = 1;
    resets_during_replay();
    end_frames(8);
    reg_clock_locked = 0;

    // Length of an undisturbed transfer in reg_clk cycles
    length = 0;
    fork
      reg_transfer(1'b0, REG_ID, 32'd0, 1'b1);
      begin
        wait_request_raised();
        while (reg_pending) begin
          @(posedge reg_clk);
          length++;
        end
      end
    join
    $display("a register transfer takes %0d reg_clk cycles", length);

    // Each reset, and both, at every reg_clk cycle of a write and of a read
    check_outputs = 0;
    for (int variant = 0; variant < 3; variant++)
      for (int write = 0; write < 2; write++)
        for (int edges = 0; edges <= length + 1; edges++)
          sweep_register_transfer(variant, write[0], edges);
  endtask

  typedef struct packed {
    logic [7:0] address;
    logic [31:0] data;
    logic [31:0] read;
    logic refused;
  } field_check_t;

  localparam int FIELD_CHECKS = 24;
  localparam field_check_t FIELD_CHECK [FIELD_CHECKS] = '{
    '{REG_F0_BASE, 32'd192, 32'd192, 1'b0},
    '{REG_F0_BASE, 32'd64961, 32'd64961, 1'b0},
    '{REG_F0_BASE, 32'hFFFE_03E8, 32'd1000, 1'b0},
    '{REG_F0_BASE, 32'd191, 32'd1000, 1'b1},
    '{REG_F0_BASE, 32'd64962, 32'd1000, 1'b1},
    '{REG_F0_BASE, 32'd0, 32'd1000, 1'b1},
    '{REG_F0_BASE, 32'h0001_FFFF, 32'd1000, 1'b1},
    '{REG_F0_BASE, 32'h0002_00BF, 32'd1000, 1'b1},
    '{REG_HARMONICS, 32'd1, 32'd1, 1'b0},
    '{REG_HARMONICS, 32'd8, 32'd8, 1'b0},
    '{REG_HARMONICS, 32'hFFFF_FFF3, 32'd3, 1'b0},
    '{REG_HARMONICS, 32'd0, 32'd3, 1'b1},
    '{REG_HARMONICS, 32'd9, 32'd3, 1'b1},
    '{REG_HARMONICS, 32'd15, 32'd3, 1'b1},
    '{REG_HARMONICS, 32'h0000_0010, 32'd3, 1'b1},
    '{REG_PENALTY, 32'd0, 32'd0, 1'b0},
    '{REG_PENALTY, 32'h0000_FFFF, 32'h0000_FFFF, 1'b0},
    '{REG_PENALTY, 32'h1234_5678, 32'h0000_5678, 1'b0},
    '{REG_ANGLE_STEP, 32'd1, 32'd1, 1'b0},
    '{REG_ANGLE_STEP, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 1'b0},
    '{REG_ANGLE_STEP, 32'd0, 32'hFFFF_FFFF, 1'b1},
    '{REG_SAMPLE_OFFSET, 32'd0, 32'd0, 1'b0},
    '{REG_SAMPLE_OFFSET, 32'h0000_FFFF, 32'h0000_3FFF, 1'b0},
    '{REG_SAMPLE_OFFSET, 32'hABCD_1234, 32'h0000_1234, 1'b0}
  };

  task automatic write_check(logic [7:0] address, logic [31:0] data, logic [31:0] expected,
                             bit refused);
    logic [31:0] status;
    reg_write_word(address, data);
    reg_expect(address, expected, $sformatf("after writing %h", data));
    reg_read_word(REG_STATUS, status);
    if (status[3] !== refused)
      fail($sformatf("write of %h to %h: WRITE_REFUSED is %0d, expected %0d", data, address,
                     status[3], refused));
    if (status[3])
      reg_write_word(REG_STATUS, FLAG_WRITE_REFUSED);
  endtask

  task automatic test_registers();
    expect_reset_values("reset value");
    reg_expect(REG_STATUS, 32'd0, "STATUS at reset");
    reg_expect(REG_FRAME_COUNT, 32'd0, "FRAME_COUNT at reset");

    // Unused addresses
    for (int address = 0; address < 256; address++)
      if (!listed_address(address))
        reg_expect(8'(address), 32'd0, "unused address");
    for (int address = 0; address < 256; address++)
      if (!listed_address(address))
        reg_write_word(8'(address), 32'hFFFF_FFFF);
    expect_reset_values("after writes to unused addresses");
    reg_expect(REG_STATUS, 32'd0, "STATUS after writes to unused addresses");

    // Fields and ranges
    for (int check = 0; check < FIELD_CHECKS; check++)
      write_check(FIELD_CHECK[check].address, FIELD_CHECK[check].data, FIELD_CHECK[check].read,
                  FIELD_CHECK[check].refused);
    reg_write_word(REG_ID, 32'h1234_5678);
    reg_expect(REG_ID, ID_EXPECTED, "ID after a write");
    reg_write_word(REG_FRAME_COUNT, 32'h1234_5678);
    reg_expect(REG_FRAME_COUNT, 32'd0, "FRAME_COUNT after a write");
    reg_write_word(REG_STATUS, FLAG_WRITE_REFUSED);

    // STATUS write-one-to-clear
    reg_write_word(REG_F0_BASE, 32'd0);
    send_single_beat(32'h0001_0001);
    wait_cycles(4);
    wait_spec_ready();
    reg_expect(REG_FRAME_COUNT, 32'd1, "FRAME_COUNT after a one-beat frame");
    reg_expect(REG_STATUS, FLAG_FRAME_ERROR | FLAG_WRITE_REFUSED, "STATUS with two flags");
    reg_write_word(REG_STATUS, 32'd0);
    reg_expect(REG_STATUS, FLAG_FRAME_ERROR | FLAG_WRITE_REFUSED, "STATUS after writing zero");
    reg_write_word(REG_STATUS, FLAG_SPEED_STARTED);
    reg_expect(REG_STATUS, FLAG_FRAME_ERROR | FLAG_WRITE_REFUSED, "STATUS after writing SPEED_STARTED");
    reg_write_word(REG_STATUS, FLAG_WRITE_REFUSED);
    reg_expect(REG_STATUS, FLAG_FRAME_ERROR, "STATUS after clearing WRITE_REFUSED");
    reg_write_word(REG_STATUS, 32'hFFFF_FFF7);
    reg_expect(REG_STATUS, 32'd0, "STATUS after clearing FRAME_ERROR");

    // rst_n returns the configuration to reset
    reg_write_word(REG_F0_BASE, 32'd3000);
    reg_write_word(REG_HARMONICS, 32'd2);
    reg_write_word(REG_PENALTY, 32'd9);
    reg_write_word(REG_ANGLE_STEP, 32'd77);
    reg_write_word(REG_SAMPLE_OFFSET, 32'd5);
    reg_write_word(REG_F0_BASE, 32'd1);
    wait_cycles(random_range(0, 30));
    pulse_reset(1'b1, 1'b0, 1'b0);
    wait_cycles(4);
    expect_reset_values("after rst_n");
    reg_expect(REG_STATUS, 32'd0, "STATUS after rst_n");
    reg_expect(REG_FRAME_COUNT, 32'd0, "FRAME_COUNT after rst_n");

    clear_window();
  endtask

  // The core acknowledges an access in the cycle that makes it, and the
  // acknowledge reaches reg_ack through two reg_clk flops and the bridge's
  // register. A capture beat taken later than two reg_clk periods before
  // reg_ack rises is therefore after the access of a STATUS write, and the
  // RING_OVERFLOW that it sets must survive that write. The beat is moved
  // through the transfer one cycle at a time.
  task automatic clear_window();
    realtime period;
    realtime ack_time;
    realtime beat_time;
    int in_window;
    logic [31:0] status;
    period = reg_clock_locked ? 3.0 * clk_period_ns : 25.0;

    // With SAMPLE_OFFSET 0 the integrator waits at sample 0, so the first
    // beat of sample 7 overwrites a needed tap.
    reg_write_word(REG_SAMPLE_OFFSET, 32'd0);
    capture_channel = 0;
    send_capture_beats(56);
    wait_cycles(4);
    reg_expect(REG_STATUS, 32'd0, "STATUS after samples 0 to 6 with SAMPLE_OFFSET 0");
    send_capture_beats(1);
    wait_cycles(4);
    reg_expect(REG_STATUS, FLAG_RING_OVERFLOW, "STATUS after the first beat of sample 7");

    in_window = 0;
    for (int delay = 0; delay < 40; delay++) begin
      fork
        reg_write_word(REG_STATUS, FLAG_RING_OVERFLOW);
        begin
          wait_request_raised();
          @(negedge clk);
          repeat (delay)
            @(negedge clk);
          send_capture_beats(1);
        end
      join
      ack_time = reg_ack_rise_time;
      beat_time = burst_beat_time;
      reg_read_word(REG_STATUS, status);
      if (beat_time > ack_time - 2.0 * period) begin
        if (!(status & FLAG_RING_OVERFLOW))
          fail($sformatf("a STATUS write cleared the RING_OVERFLOW of a beat taken %0.1f ns before reg_ack rose",
                         ack_time - beat_time));
        if (beat_time < ack_time)
          in_window++;
      end
      if (!(status & FLAG_RING_OVERFLOW)) begin
        send_capture_beats(1);
        wait_cycles(4);
      end
    end
    if (in_window < 3)
      fail($sformatf("only %0d beats fell in the last two reg_clk periods before reg_ack", in_window));
    $display("%0d beats in the last two reg_clk periods before reg_ack kept RING_OVERFLOW", in_window);
    reg_write_word(REG_STATUS, FLAG_RING_OVERFLOW);
    reg_expect(REG_STATUS, 32'd0, "STATUS after the last clear");
  endtask

  task automatic malformed_gates();
    for (int f = 3; f <= 6; f++) begin
      `WAIT_UNTIL(waiting_frame == f);
      wait_spec_ready();
      reg_expect(REG_FRAME_COUNT, 32'(f), "FRAME_COUNT between frames");
      if (f == 3 || f == 5)
        reg_expect(REG_STATUS, 32'd0, $sformatf("STATUS before frame %0d", f));
      else begin
        reg_expect(REG_STATUS, FLAG_FRAME_ERROR, $sformatf("STATUS after frame %0d", f - 1));
        if (f == 4)
          reg_write_word(REG_STATUS, FLAG_FRAME_ERROR);
      end
      open_gate(f);
    end
  endtask

  task automatic test_malformed();
    frame_follow[3] = 1;
    frame_follow[5] = 1;
    for (int f = 3; f <= 6; f++)
      frame_gate[f] = 1;
    start_frames(8);
    malformed_gates();
    end_frames(8);
  endtask

  // The case's own writes move F0_BASE to 64,961 and refuse 64,962 before
  // frame 9. More refused writes are made there, and the last one leaves
  // WRITE_REFUSED set as the case does.
  task automatic test_band_edges();
    logic [31:0] status;
    frame_gate[0] = 1;
    frame_gate[9] = 1;
    start_frames(10);
    `WAIT_UNTIL(waiting_frame == 0);
    reg_expect(REG_F0_BASE, 32'd192, "F0_BASE at frame 0");
    reg_expect(REG_PENALTY, 32'd0, "PENALTY at frame 0");
    open_gate(0);
    `WAIT_UNTIL(waiting_frame == 9);
    reg_expect(REG_F0_BASE, 32'd64961, "F0_BASE at frame 9");
    reg_read_word(REG_STATUS, status);
    if (!(status & FLAG_WRITE_REFUSED))
      fail("F0_BASE 64,962 was not refused");
    reg_write_word(REG_STATUS, FLAG_WRITE_REFUSED);
    for (int check = 3; check <= 7; check++)
      write_check(REG_F0_BASE, FIELD_CHECK[check].data, 32'd64961, 1'b1);
    reg_write_word(REG_F0_BASE, 32'd64962);
    open_gate(9);
    end_frames(10);
  endtask

  // Holds res_ready low with the integrator caught up at sample newest - 1.
  // Samples up to newest + 5 cannot overwrite a tap it still needs. Past
  // that, the flag must rise before the sample that would overwrite a tap of
  // the fifth instant still owed, which allows for four instants held in the
  // interpolator and the output buffer.
  task automatic ring_phase(bit past);
    int newest;
    int floor_sample;
    int owed;
    int limit;
    int last_sent;
    logic [31:0] status;

    capture_hold_at = samples_sent + 1;
    wait_cycles(600);
    newest = samples_sent - 1;
    owed = instants_before_sample(newest - 1);
    `WAIT_UNTIL(results_received >= 8 * owed);
    wait_cycles(200);
    floor_sample = newest - 1;

    latency_check = 0;
    capture_paced = 0;
    capture_gap = SYSTEM_CAPTURE_GAP;
    res_ready_request = 1'b0;
    capture_hold_at = floor_sample + 7;
    `WAIT_UNTIL(samples_sent >= floor_sample + 7);
    wait_cycles(600);
    reg_read_word(REG_STATUS, status);
    if (status & FLAG_RING_OVERFLOW)
      fail($sformatf("RING_OVERFLOW with samples up to %0d and the integrator at %0d or later",
                     samples_sent - 1, floor_sample));
    $display("res_ready held low over %0d samples inside the ring bound", samples_sent - 1 - newest);

    if (past) begin
      owed = results_received / 8;
      limit = instant_sample[(owed + 4 < instant_total) ? owed + 4 : instant_total - 1] + 7;
      while (!(status & FLAG_RING_OVERFLOW) && samples_sent <= limit) begin
        capture_hold_at = samples_sent + 1;
        `WAIT_UNTIL(samples_sent >= capture_hold_at);
        wait_cycles(8);
        reg_read_word(REG_STATUS, status);
      end
      last_sent = samples_sent - 1;
      if (!(status & FLAG_RING_OVERFLOW))
        fail($sformatf("no RING_OVERFLOW with samples up to %0d and instant %0d (sample %0d) owed",
                       last_sent, owed, instant_sample[owed]));
      else
        $display("RING_OVERFLOW after sample %0d, %0d samples past the bound",
                 last_sent, last_sent - floor_sample - 6);
      exempt_first_instant = owed;
      exempt_below_sample = last_sent - 6;
    end

    res_ready_request = 1'b1;
    capture_paced = 1;
    capture_gap = CAPTURE_GAP;
    capture_hold_at = -1;
    latency_epoch = cycle;
    latency_check = 1;
    if (past) begin
      reg_write_word(REG_STATUS, FLAG_RING_OVERFLOW);
      reg_expect(REG_STATUS, FLAG_SPEED_STARTED, "STATUS after clearing RING_OVERFLOW");
    end
  endtask

  // The top_candidates case also carries the ring bound and the late
  // SAMPLE_OFFSET write, both of which need results flowing.
  task automatic test_top_candidates();
    frame_gate[0] = 1;
    start_frames(8);
    `WAIT_UNTIL(waiting_frame == 0);
    reg_expect(REG_HARMONICS, 32'd3, "HARMONICS at frame 0");
    reg_expect(REG_PENALTY, 32'd1000, "PENALTY at frame 0");
    reg_expect(REG_ANGLE_STEP, 32'h0100_0000, "ANGLE_STEP at frame 0");
    reg_expect(REG_SAMPLE_OFFSET, 32'(sample_offset), "SAMPLE_OFFSET at frame 0");
    open_gate(0);

    `WAIT_UNTIL(speeds_received >= 1 && samples_sent >= sample_offset + 12);
    ring_phase(1'b0);
    `WAIT_UNTIL(samples_sent >= sample_offset + 36);
    ring_phase(1'b1);

    reg_write_word(REG_SAMPLE_OFFSET, 32'd700);
    reg_expect(REG_SAMPLE_OFFSET, 32'(sample_offset), "SAMPLE_OFFSET after a late write");
    reg_expect(REG_STATUS, FLAG_SPEED_STARTED | FLAG_WRITE_REFUSED, "STATUS after a late SAMPLE_OFFSET");
    reg_write_word(REG_STATUS, FLAG_WRITE_REFUSED);
    reg_write_word(REG_SAMPLE_OFFSET, 32'(sample_offset));
    reg_expect(REG_STATUS, FLAG_SPEED_STARTED | FLAG_WRITE_REFUSED, "STATUS after a late SAMPLE_OFFSET");
    reg_write_word(REG_STATUS, FLAG_WRITE_REFUSED);
    end_frames(8);
  endtask

  // The capture holds the integrator in block 0, where it has taken speed 0,
  // so speeds 1 to 4 fill the queue and speed 5 finds it full. Speed 5 must
  // still leave on speed_data, set SPEED_OVERFLOW and stay out of the queue,
  // so blocks 0 to 4 are exact and block 5 gives no result. The case puts
  // a lane 2 candidate on the ridge and moves the path by 2 and 3 a frame.
  task automatic test_descent();
    start_case(13, 6, results_before_block(5));
    capture_hold_at = sample_offset + 20;
    `WAIT_UNTIL(speeds_received >= 5);
    reg_expect(REG_STATUS, FLAG_SPEED_STARTED, "STATUS with speeds 1 to 4 queued");
    `WAIT_UNTIL(speeds_received >= 6);
    reg_expect(REG_STATUS, FLAG_SPEED_STARTED | FLAG_SPEED_OVERFLOW, "STATUS after speed 5");
    capture_hold_at = -1;
    capture_gap = 1;
    finish_case();
    if (results_received != results_wanted)
      fail($sformatf("%0d results, expected %0d", results_received, results_wanted));
    check_case_end(case_status(13) | FLAG_SPEED_OVERFLOW);
    reg_write_word(REG_STATUS, FLAG_SPEED_OVERFLOW);
    reg_expect(REG_STATUS, case_status(13), "STATUS after clearing SPEED_OVERFLOW");
  endtask

  // The shaft falls by 4 candidates a frame, so the path to speed 0 steps
  // through backpointers of 8 (d = +4), the only value with bit 3 set.
  task automatic test_steep_descent();
    start_frames(8);
    end_frames(8);
  endtask

  // SAMPLE_OFFSET MOVED BACK
  // Until the first speed the integrator's sample follows SAMPLE_OFFSET, so a
  // lower value written after many samples can leave its taps behind the ring
  // with no capture beat at all.
  localparam int BEHIND_SAMPLES = 1200;
  localparam int BEHIND_OFFSET = 500;
  localparam int HIGH_OFFSET = 3000;
  localparam logic [31:0] BEHIND_ANGLE_STEP = 32'h0100_0000;

  // The ring holds samples 1,192 to 1,199 when SAMPLE_OFFSET moves to 500, so
  // every result of blocks 0 to 2 reads other samples. They are counted by
  // channel and angle index but not compared.
  task automatic offset_behind_ring();
    reg_write_word(REG_SAMPLE_OFFSET, 32'(HIGH_OFFSET));
    reg_write_word(REG_ANGLE_STEP, BEHIND_ANGLE_STEP);
    capture_channel = 0;
    send_capture_beats(8 * BEHIND_SAMPLES);
    wait_cycles(4);
    reg_expect(REG_STATUS, 32'd0, "STATUS after samples 0 to 1,199 with SAMPLE_OFFSET 3,000");
    reg_write_word(REG_SAMPLE_OFFSET, 32'(BEHIND_OFFSET));
    reg_expect(REG_SAMPLE_OFFSET, 32'(BEHIND_OFFSET), "SAMPLE_OFFSET moved back");
    reg_expect(REG_STATUS, FLAG_RING_OVERFLOW, "STATUS after SAMPLE_OFFSET 500 with samples 0 to 1,199 in");

    // Instants of the run
    sample_offset = BEHIND_OFFSET;
    angle_step = BEHIND_ANGLE_STEP;
    sample_total = BEHIND_SAMPLES;
    predict_instants();

    // Ten frames with res_ready low until the first result waits
    case_capture = 0;
    compare_results = 0;
    res_ready_request = 1'b0;
    start_case(10, 3, results_before_block(3));
    samples_sent = BEHIND_SAMPLES;
    `WAIT_UNTIL(res_valid === 1'b1);
    reg_expect(REG_STATUS, FLAG_SPEED_STARTED | FLAG_RING_OVERFLOW,
               "STATUS with the first result of SAMPLE_OFFSET 500 waiting");
    res_ready_request = 1'b1;
    finish_case();
    if (results_received != results_wanted)
      fail($sformatf("%0d results, expected %0d", results_received, results_wanted));
    $display("%0d results of samples %0d to %0d left without comparison", results_unchecked,
             BEHIND_OFFSET, BEHIND_OFFSET + 3 * 64 - 1);
    check_case_end(FLAG_SPEED_STARTED | FLAG_RING_OVERFLOW);
    reg_write_word(REG_STATUS, FLAG_RING_OVERFLOW);
    reg_expect(REG_STATUS, FLAG_SPEED_STARTED, "STATUS after clearing RING_OVERFLOW");
    case_capture = 1;
    compare_results = 1;
  endtask

  // With samples 0 to 1,199 in, SAMPLE_OFFSET 1,193 leaves tap 1,192 as the
  // oldest sample of the ring and 1,192 puts its tap one sample older. The
  // second round checks that a lead of seven arms the flag again.
  // After the clear at a lead of eight, a further move must set the flag again
  // and a rewrite of the same value must not.
  task automatic offset_at_ring_edge();
    int lead_seven;
    int lead_hundred;
    lead_seven = BEHIND_SAMPLES - 7;
    lead_hundred = BEHIND_SAMPLES - 100;
    check_outputs = 0;
    reg_write_word(REG_SAMPLE_OFFSET, 32'(HIGH_OFFSET));
    capture_channel = 0;
    send_capture_beats(8 * BEHIND_SAMPLES);
    wait_cycles(4);
    reg_expect(REG_STATUS, 32'd0, "STATUS after rst_n and samples 0 to 1,199 with SAMPLE_OFFSET 3,000");

    for (int round = 1; round <= 2; round++) begin
      reg_write_word(REG_SAMPLE_OFFSET, 32'(lead_seven));
      reg_expect(REG_SAMPLE_OFFSET, 32'(lead_seven), $sformatf("SAMPLE_OFFSET at a lead of seven, round %0d", round));
      reg_expect(REG_STATUS, 32'd0, $sformatf("STATUS at a lead of seven (SAMPLE_OFFSET %0d), round %0d",
                                              lead_seven, round));
      reg_write_word(REG_SAMPLE_OFFSET, 32'(lead_seven - 1));
      reg_expect(REG_STATUS, FLAG_RING_OVERFLOW, $sformatf("STATUS at a lead of eight (SAMPLE_OFFSET %0d), round %0d",
                                                           lead_seven - 1, round));
      reg_write_word(REG_STATUS, FLAG_RING_OVERFLOW);
      reg_expect(REG_STATUS, 32'd0, $sformatf("STATUS after clearing RING_OVERFLOW at a lead of eight, round %0d",
                                              round));
    end

    // Further move behind the ring
    reg_write_word(REG_SAMPLE_OFFSET, 32'(lead_hundred));
    reg_expect(REG_SAMPLE_OFFSET, 32'(lead_hundred), "SAMPLE_OFFSET at a lead of 100");
    reg_expect(REG_STATUS, FLAG_RING_OVERFLOW, $sformatf("STATUS after a further move to SAMPLE_OFFSET %0d",
                                                         lead_hundred));
    reg_write_word(REG_STATUS, FLAG_RING_OVERFLOW);
    reg_expect(REG_STATUS, 32'd0, "STATUS after clearing RING_OVERFLOW at a lead of 100");
    wait_cycles(20);
    reg_expect(REG_STATUS, 32'd0, "STATUS 20 cycles after the clear at a lead of 100");

    // Same value again
    reg_write_word(REG_SAMPLE_OFFSET, 32'(lead_hundred));
    reg_expect(REG_STATUS, 32'd0, $sformatf("STATUS after SAMPLE_OFFSET %0d written again", lead_hundred));
  endtask

  // With channels 0 to 3 of sample 1,200 in, slot 0 holds sample 1,200 on
  // those channels and 1,192 on channels 4 to 7. SAMPLE_OFFSET 1,194 reads
  // taps 1,193 to 1,196, all whole, and must leave the flag clear. 1,193 is a
  // lead of seven whose tap 1,192 is partly overwritten, so it must set the
  // flag with no further beat.
  task automatic offset_partial_sample();
    int lead_six;
    int lead_seven;
    lead_six = BEHIND_SAMPLES - 6;
    lead_seven = BEHIND_SAMPLES - 7;
    check_outputs = 0;
    reg_write_word(REG_SAMPLE_OFFSET, 32'(HIGH_OFFSET));
    reg_write_word(REG_ANGLE_STEP, BEHIND_ANGLE_STEP);
    capture_channel = 0;
    send_capture_beats(8 * BEHIND_SAMPLES + 4);
    wait_cycles(4);
    reg_expect(REG_STATUS, 32'd0, "STATUS after rst_n and samples 0 to 1,199 with half of sample 1,200");

    // Lead of six
    reg_write_word(REG_SAMPLE_OFFSET, 32'(lead_six));
    reg_expect(REG_SAMPLE_OFFSET, 32'(lead_six),
               "SAMPLE_OFFSET at a lead of six with sample 1,200 partly captured");
    reg_expect(REG_STATUS, 32'd0, "STATUS at a lead of six with sample 1,200 partly captured");

    // Lead of seven
    reg_write_word(REG_SAMPLE_OFFSET, 32'(lead_seven));
    reg_expect(REG_SAMPLE_OFFSET, 32'(lead_seven),
               "SAMPLE_OFFSET at a lead of seven with sample 1,200 partly captured");
    reg_expect(REG_STATUS, FLAG_RING_OVERFLOW, "STATUS at a lead of seven with sample 1,200 partly captured");

    // Clear, then the same value again
    reg_write_word(REG_STATUS, FLAG_RING_OVERFLOW);
    reg_expect(REG_STATUS, 32'd0, "STATUS after clearing RING_OVERFLOW with sample 1,200 partly captured");
    reg_write_word(REG_SAMPLE_OFFSET, 32'(lead_seven));
    reg_expect(REG_STATUS, 32'd0,
               "STATUS after SAMPLE_OFFSET 1,193 written again with sample 1,200 partly captured");
  endtask

  task automatic test_offset_back();
    offset_behind_ring();
    pulse_reset(1'b1, 1'b0, 1'b0);
    wait_cycles(20);
    offset_partial_sample();
    pulse_reset(1'b1, 1'b0, 1'b0);
    wait_cycles(20);
    offset_at_ring_edge();
  endtask

  // MAIN
  string test_name = "workload";
  int seed = 1;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 32'h1;
    clear_knobs();
    clear_progress();
    if (test_name == "malformed" || test_name == "band_edges" || test_name == "top_candidates"
        || test_name == "descent" || test_name == "steep_descent")
      case_name = test_name;
    else if (test_name == "resets")
      case_name = "base_change";
    else
      case_name = "ramp";
    load_case(case_name);

    // Both resets are released for four reg_clk cycles first, so that the reset
    // synchronizers' outputs rise and the assertion below gives them a falling edge.
    // A two-state simulator starts an asynchronous reset only on that edge.
    #100;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #50;
    monitors_armed = 1;
    #150.3;
    rst_n = 1'b1;
    #7.1;
    reg_rst_n = 1'b1;
    wait_cycles(20);

    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period_ns);
    case (test_name)
      "workload":       test_workload();
      "stalls":         test_stalls();
      "resets":         test_resets();
      "registers":      test_registers();
      "malformed":      test_malformed();
      "band_edges":     test_band_edges();
      "top_candidates": test_top_candidates();
      "descent":        test_descent();
      "steep_descent":  test_steep_descent();
      "offset_back":    test_offset_back();
      default:          fail({"unknown test ", test_name});
    endcase
    wait_cycles(10);
    $display("test %s ends at cycle %0d", test_name, cycle);
    finish_bench();
  end

endmodule
