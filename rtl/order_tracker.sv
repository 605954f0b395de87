// Tacholess order tracker: harmonic-sum speed estimate, angle integration and resampling.
module order_tracker
  import order_tracker_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  // SPECTRUM FROM FFT
  input  logic        spec_valid,
  input  logic [31:0] spec_data,
  input  logic        spec_last,
  output logic        spec_ready,

  // CAPTURE SAMPLES
  input  logic        cap_valid,
  input  logic [2:0]  cap_channel,
  input  logic [23:0] cap_data,

  // RESAMPLED DATA TO DSP
  output logic        res_valid,
  output logic [2:0]  res_channel,
  output logic [23:0] res_data,
  input  logic        res_ready,

  // SPEED
  output logic        speed_valid,
  output logic [31:0] speed_data,

  // REGISTER PORT
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // TEST
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,                // read by the scan chains only
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam int LANE_GROUPS = (LANES + 7) / 8;

  // RESETS
  logic core_rst_n;
  logic register_rst_n;

  // STALL
  logic parity;
  logic [LANE_GROUPS-1:0] stall_lanes;
  logic stall_engine;
  logic stall_ridge;
  logic stall_integrator;
  logic stall_interp;
  logic hold_request;

  // CONFIGURATION AND EVENTS
  logic [F0_W-1:0]             cfg_f0_base;
  logic [3:0]                  cfg_harmonics;
  logic [PENALTY_W-1:0]        cfg_penalty;
  logic [31:0]                 cfg_angle_step;
  logic [OFFSET_W-1:0]         cfg_sample_offset;
  logic                        frame_accepted;
  logic                        frame_error;
  logic                        ring_overflow;
  logic                        speed_overflow;
  logic                        speed_queued;

  // REGISTER CROSSING
  logic                        bridge_request;
  logic                        bridge_write;
  logic [7:0]                  bridge_address;
  logic [31:0]                 bridge_write_data;
  logic                        core_acknowledge;
  logic [31:0]                 core_read_data;

  // FRAME BUFFERS
  logic [1:0]                  follow;
  logic [1:0]                  buffer_release;
  logic [1:0]                  frame_write;
  logic [ADDR_W-1:0]           frame_write_address;
  logic [31:0]                 frame_write_data;
  logic [1:0]                  frame_read;
  logic [ADDR_W-1:0]           frame_read_address;
  logic [31:0]                 frame0_read_data;
  logic [31:0]                 frame1_read_data;
  logic [1:0]                  buffer_filling;
  logic [1:0]                  buffer_full;
  logic [9:0]                  write_count;
  logic [1:0][F0_W-1:0]        buffer_f0_base;
  logic [1:0][3:0]             buffer_harmonics;
  logic [1:0][PENALTY_W-1:0]   buffer_penalty;

  // SUMS
  logic                        sums_write;
  logic [ADDR_W-1:0]           sums_address;
  logic [31:0]                 sums_write_data;
  logic                        sums_read;
  logic [ADDR_W-1:0]           sums_read_address;
  logic [31:0]                 sums_read_data;
  logic                        ridge_start;
  logic [F0_W-1:0]             ridge_f0_base;
  logic [PENALTY_W-1:0]        ridge_penalty;

  // COSTS
  logic                        cost0_select;
  logic                        cost0_write;
  logic [ADDR_W-1:0]           cost0_address;
  logic [COST_W-1:0]           cost0_write_data;
  logic [COST_W-1:0]           cost0_read_data;
  logic                        cost1_select;
  logic                        cost1_write;
  logic [ADDR_W-1:0]           cost1_address;
  logic [COST_W-1:0]           cost1_write_data;
  logic [COST_W-1:0]           cost1_read_data;

  // BACKPOINTERS AND TRACEBACK
  logic                        backptr_write;
  logic [ADDR_W-1:0]           backptr_write_address;
  logic [31:0]                 backptr_write_data;
  logic                        backptr_read;
  logic [ADDR_W-1:0]           backptr_read_address;
  logic [31:0]                 backptr_read_data;
  logic                        traceback_start;
  logic [2:0]                  traceback_frame;
  logic                        traceback_valid_history;
  logic [ADDR_W-1:0]           traceback_best;
  logic [F0_W-1:0]             slot_f0_base [8];

  // SPEED QUEUE AND INSTANTS
  logic                        queue_valid;
  logic [SPEED_W-1:0]          queue_speed;
  logic                        queue_pop;
  logic [15:0]                 sample_count;
  logic                        instant_valid;
  logic [15:0]                 instant_sample;
  logic [MU_W-1:0]             instant_mu;
  logic                        instant_ready;
  logic [15:0]                 integrator_sample;
  logic                        offset_moved;

  // SAMPLE TAPS
  logic [2:0]                  tap_slot;
  logic [2:0]                  tap_channel;
  logic [SAMPLE_W-1:0]         tap_data [4];
  logic                        oldest_busy;
  logic [15:0]                 oldest_sample;
  logic [15:0]                 needed_sample;

  // RESET SYNCHRONIZERS
  reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_n)
  );

  reset_sync u_register_reset (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (register_rst_n)
  );

  // REGISTER PORT
  register_bridge u_bridge (
    .reg_clk           (reg_clk),
    .reg_rst_n         (register_rst_n),
    .scan_en           (scan_en),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .bridge_request    (bridge_request),
    .bridge_write      (bridge_write),
    .bridge_address    (bridge_address),
    .bridge_write_data (bridge_write_data),
    .core_acknowledge  (core_acknowledge),
    .core_read_data    (core_read_data)
  );

  register_file u_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .bridge_request    (bridge_request),
    .bridge_write      (bridge_write),
    .bridge_address    (bridge_address),
    .bridge_write_data (bridge_write_data),
    .core_acknowledge  (core_acknowledge),
    .core_read_data    (core_read_data),
    .frame_accepted    (frame_accepted),
    .frame_error       (frame_error),
    .ring_overflow     (ring_overflow),
    .speed_overflow    (speed_overflow),
    .speed_queued      (speed_queued),
    .cfg_f0_base       (cfg_f0_base),
    .cfg_harmonics     (cfg_harmonics),
    .cfg_penalty       (cfg_penalty),
    .cfg_angle_step    (cfg_angle_step),
    .cfg_sample_offset (cfg_sample_offset)
  );

  // STALL
  stall_control u_stall (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .hold_request     (hold_request),
    .parity           (parity),
    .stall_lanes      (stall_lanes),
    .stall_engine     (stall_engine),
    .stall_ridge      (stall_ridge),
    .stall_integrator (stall_integrator),
    .stall_interp     (stall_interp)
  );

  // SPECTRUM WRITER
  spectrum_writer u_writer (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .parity              (parity),
    .spec_valid          (spec_valid),
    .spec_data           (spec_data),
    .spec_last           (spec_last),
    .spec_ready          (spec_ready),
    .cfg_f0_base         (cfg_f0_base),
    .cfg_harmonics       (cfg_harmonics),
    .cfg_penalty         (cfg_penalty),
    .follow              (follow),
    .buffer_release      (buffer_release),
    .frame_write         (frame_write),
    .frame_write_address (frame_write_address),
    .frame_write_data    (frame_write_data),
    .buffer_filling      (buffer_filling),
    .buffer_full         (buffer_full),
    .write_count         (write_count),
    .buffer_f0_base      (buffer_f0_base),
    .buffer_harmonics    (buffer_harmonics),
    .buffer_penalty      (buffer_penalty),
    .frame_accepted      (frame_accepted),
    .frame_error         (frame_error)
  );

  // FRAME BUFFERS
  sram_512x32 u_frame0 (
    .clk        (clk),
    .select     (frame_write[0] | frame_read[0]),
    .write      (frame_write[0]),
    .address    (frame_write[0] ? frame_write_address : frame_read_address),
    .write_data (frame_write_data),
    .read_data  (frame0_read_data)
  );

  sram_512x32 u_frame1 (
    .clk        (clk),
    .select     (frame_write[1] | frame_read[1]),
    .write      (frame_write[1]),
    .address    (frame_write[1] ? frame_write_address : frame_read_address),
    .write_data (frame_write_data),
    .read_data  (frame1_read_data)
  );

  // HARMONIC ENGINE
  harmonic_engine u_engine (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .parity             (parity),
    .stall_engine       (stall_engine),
    .stall_lanes        (stall_lanes),
    .buffer_filling     (buffer_filling),
    .buffer_full        (buffer_full),
    .write_count        (write_count),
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

  // HARMONIC SUMS
  // The engine's unload and the ridge's reads of one frame never overlap.
  sram_512x32 u_sums (
    .clk        (clk),
    .select     (sums_write | sums_read),
    .write      (sums_write),
    .address    (sums_write ? sums_address : sums_read_address),
    .write_data (sums_write_data),
    .read_data  (sums_read_data)
  );

  // RIDGE
  ridge_tracker u_ridge (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .scan_en                 (scan_en),
    .stall_ridge             (stall_ridge),
    .ridge_start             (ridge_start),
    .ridge_f0_base           (ridge_f0_base),
    .ridge_penalty           (ridge_penalty),
    .sums_read               (sums_read),
    .sums_read_address       (sums_read_address),
    .sums_read_data          (sums_read_data),
    .cost0_select            (cost0_select),
    .cost0_write             (cost0_write),
    .cost0_address           (cost0_address),
    .cost0_write_data        (cost0_write_data),
    .cost0_read_data         (cost0_read_data),
    .cost1_select            (cost1_select),
    .cost1_write             (cost1_write),
    .cost1_address           (cost1_address),
    .cost1_write_data        (cost1_write_data),
    .cost1_read_data         (cost1_read_data),
    .backptr_write           (backptr_write),
    .backptr_write_address   (backptr_write_address),
    .backptr_write_data      (backptr_write_data),
    .traceback_start         (traceback_start),
    .traceback_frame         (traceback_frame),
    .traceback_valid_history (traceback_valid_history),
    .traceback_best          (traceback_best),
    .slot_f0_base            (slot_f0_base)
  );

  sram_512x32 u_cost0 (
    .clk        (clk),
    .select     (cost0_select),
    .write      (cost0_write),
    .address    (cost0_address),
    .write_data (cost0_write_data),
    .read_data  (cost0_read_data)
  );

  sram_512x32 u_cost1 (
    .clk        (clk),
    .select     (cost1_select),
    .write      (cost1_write),
    .address    (cost1_address),
    .write_data (cost1_write_data),
    .read_data  (cost1_read_data)
  );

  // BACKPOINTERS
  sram_512x32 u_backptr (
    .clk        (clk),
    .select     (backptr_write | backptr_read),
    .write      (backptr_write),
    .address    (backptr_write ? backptr_write_address : backptr_read_address),
    .write_data (backptr_write_data),
    .read_data  (backptr_read_data)
  );

  ridge_traceback u_traceback (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .scan_en                 (scan_en),
    .stall_ridge             (stall_ridge),
    .traceback_start         (traceback_start),
    .traceback_frame         (traceback_frame),
    .traceback_valid_history (traceback_valid_history),
    .traceback_best          (traceback_best),
    .slot_f0_base            (slot_f0_base),
    .backptr_read            (backptr_read),
    .backptr_read_address    (backptr_read_address),
    .backptr_read_data       (backptr_read_data),
    .speed_valid             (speed_valid),
    .speed_data              (speed_data),
    .queue_valid             (queue_valid),
    .queue_speed             (queue_speed),
    .queue_pop               (queue_pop),
    .speed_overflow          (speed_overflow),
    .speed_queued            (speed_queued)
  );

  // SAMPLE RING
  // The ring protects the older of the interpolator's oldest instant and the integrator's sample.
  assign needed_sample = oldest_busy ? oldest_sample : integrator_sample;

  sample_ring u_ring (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .cap_valid     (cap_valid),
    .cap_channel   (cap_channel),
    .cap_data      (cap_data),
    .sample_count  (sample_count),
    .tap_slot      (tap_slot),
    .tap_channel   (tap_channel),
    .tap_data      (tap_data),
    .needed_sample (needed_sample),
    .offset_moved  (offset_moved),
    .ring_overflow (ring_overflow)
  );

  // ANGLE INTEGRATOR
  angle_integrator u_integrator (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .stall_integrator  (stall_integrator),
    .queue_valid       (queue_valid),
    .queue_speed       (queue_speed),
    .queue_pop         (queue_pop),
    .cfg_angle_step    (cfg_angle_step),
    .cfg_sample_offset (cfg_sample_offset),
    .sample_count      (sample_count),
    .instant_valid     (instant_valid),
    .instant_sample    (instant_sample),
    .instant_mu        (instant_mu),
    .instant_ready     (instant_ready),
    .integrator_sample (integrator_sample),
    .offset_moved      (offset_moved)
  );

  // INTERPOLATOR
  farrow_interpolator u_interp (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .stall_interp   (stall_interp),
    .instant_valid  (instant_valid),
    .instant_sample (instant_sample),
    .instant_mu     (instant_mu),
    .instant_ready  (instant_ready),
    .tap_slot       (tap_slot),
    .tap_channel    (tap_channel),
    .tap_data       (tap_data),
    .oldest_busy    (oldest_busy),
    .oldest_sample  (oldest_sample),
    .res_valid      (res_valid),
    .res_channel    (res_channel),
    .res_data       (res_data),
    .res_ready      (res_ready),
    .hold_request   (hold_request)
  );

  // TEST
  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // ASSERTIONS
  // Each single-port SRAM takes either a read or a write in a cycle, never both.
  /* verilator lint_off SYNCASYNCNET */
  frame0_port_exclusive: assert property (
    @(posedge clk) disable iff (!core_rst_n)
    !(frame_write[0] && frame_read[0])
  );

  frame1_port_exclusive: assert property (
    @(posedge clk) disable iff (!core_rst_n)
    !(frame_write[1] && frame_read[1])
  );

  sums_port_exclusive: assert property (
    @(posedge clk) disable iff (!core_rst_n)
    !(sums_write && sums_read)
  );

  backptr_port_exclusive: assert property (
    @(posedge clk) disable iff (!core_rst_n)
    !(backptr_write && backptr_read)
  );
  /* verilator lint_on SYNCASYNCNET */

endmodule
