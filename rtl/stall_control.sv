// Free-running parity and the global stall register, replicated once for every region it reaches.
module stall_control
  import order_tracker_pkg::*;
#(
  localparam int LANE_GROUPS = (LANES + 7) / 8
)
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic hold_request,
  output logic parity,
  output logic [LANE_GROUPS-1:0] stall_lanes,
  output logic stall_engine,
  output logic stall_ridge,
  output logic stall_integrator,
  output logic stall_interp
);

  localparam int ENGINE = LANE_GROUPS;
  localparam int RIDGE = LANE_GROUPS + 1;
  localparam int INTEGRATOR = LANE_GROUPS + 2;
  localparam int INTERP = LANE_GROUPS + 3;
  localparam int REPLICAS = LANE_GROUPS + 4;

  // PARITY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity <= 1'b0;
    end else begin
      parity <= ~parity;
    end
  end

  // STALL REPLICAS
  // Every replica has its own gate so that it can sit in its region; the gate
  // opens in even cycles, so a stall starts and ends on the same parity.
  for (genvar r = 0; r < REPLICAS; r++) begin : g_replica
    logic replica_clock;
    (* keep *) logic stall_state;

    clock_gate u_replica_gate (
      .clk         (clk),
      .enable      (~parity),
      .test_enable (scan_en),
      .gated_clk   (replica_clock)
    );

    always_ff @(posedge replica_clock or negedge rst_n) begin
      if (!rst_n) begin
        stall_state <= 1'b0;
      end else begin
        stall_state <= hold_request;
      end
    end
  end

  for (genvar g = 0; g < LANE_GROUPS; g++) begin : g_lane_output
    assign stall_lanes[g] = g_replica[g].stall_state;
  end

  assign stall_engine = g_replica[ENGINE].stall_state;
  assign stall_ridge = g_replica[RIDGE].stall_state;
  assign stall_integrator = g_replica[INTEGRATOR].stall_state;
  assign stall_interp = g_replica[INTERP].stall_state;

endmodule
