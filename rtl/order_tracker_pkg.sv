// Sizes, register map and fixed-point formats shared by every unit.
package order_tracker_pkg;

  // SIZING
  localparam int LANES = 16;                         // harmonic lanes, 16 to 48
  localparam int CANDIDATES = 512;
  localparam int PASSES = (CANDIDATES + LANES - 1) / LANES;
  localparam int BINS = 1024;
  localparam int WORDS = 512;                        // frame words, two bins each
  localparam int HARMONICS_MAX = 8;
  localparam int CHANNELS = 8;
  localparam int RING_DEPTH = 8;                     // samples kept per channel
  localparam int SPEED_QUEUE_DEPTH = 4;
  localparam int BLOCK_SAMPLES = 64;                 // samples per speed

  // WIDTHS
  localparam int BIN_W = 16;
  localparam int SUM_W = 24;
  localparam int F0_W = 17;                          // fundamental in 1/64 bin
  localparam int TARGET_W = 20;                      // harmonic target in 1/64 bin
  localparam int COST_W = 32;
  localparam int PENALTY_W = 16;
  localparam int SPEED_W = 32;                       // Q0.32 revolutions per sample
  localparam int PHASE_W = 40;                       // Q8.32 revolutions
  localparam int MU_W = 16;
  localparam int SAMPLE_W = 24;
  localparam int OFFSET_W = 16;
  localparam int ADDR_W = 9;                         // SRAM word address

  // CONFIGURATION LIMITS
  localparam int F0_BASE_MIN = 192;
  localparam int F0_BASE_MAX = 64961;
  localparam logic [F0_W-1:0] F0_BASE_RESET = 17'd1024;
  localparam logic [3:0] HARMONICS_RESET = 4'd8;
  localparam logic [PENALTY_W-1:0] PENALTY_RESET = 16'd256;
  localparam logic [31:0] ANGLE_STEP_RESET = 32'h0400_0000;   // 1/64 revolution
  localparam logic [OFFSET_W-1:0] SAMPLE_OFFSET_RESET = 16'd640;

  // REGISTER MAP
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_F0_BASE = 8'h04;
  localparam logic [7:0] REG_HARMONICS = 8'h08;
  localparam logic [7:0] REG_PENALTY = 8'h0C;
  localparam logic [7:0] REG_ANGLE_STEP = 8'h10;
  localparam logic [7:0] REG_SAMPLE_OFFSET = 8'h14;
  localparam logic [7:0] REG_STATUS = 8'h18;
  localparam logic [7:0] REG_FRAME_COUNT = 8'h1C;
  localparam logic [31:0] ID_VALUE = {16'h4F54, 8'h01, 8'(LANES)};

  // STATUS BITS
  localparam int STATUS_FRAME_ERROR = 0;
  localparam int STATUS_RING_OVERFLOW = 1;
  localparam int STATUS_SPEED_OVERFLOW = 2;
  localparam int STATUS_WRITE_REFUSED = 3;
  localparam int STATUS_SPEED_STARTED = 4;

endpackage
