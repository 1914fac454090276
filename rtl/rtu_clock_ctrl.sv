module rtu_clock_ctrl
  import rtu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [LANES-1:0] lane_rst_n,
  input  logic             scan_en,
  input  logic [LANES-1:0] admit_active,
  input  logic [LANES-1:0] result_active,
  input  logic [LANES-1:0] object_active,
  input  logic [LANES-1:0] step_active,
  input  logic [LANES-1:0] hit_active,
  input  logic [LANES-1:0] lane_busy,
  input  logic             bist_active,
  input  logic             store_active,
  output logic [LANES-1:0] lane_clk,
  output logic             store_clk
);

  localparam logic [2:0] HOLD = 3'd4;

  logic [LANES-1:0]      lane_wanted;
  logic [LANES-1:0]      lane_enable;
  logic [LANES-1:0][2:0] lane_hold;
  logic                  store_wanted;
  logic                  store_enable;
  logic [2:0]            store_hold;

  assign lane_wanted = admit_active | result_active | object_active | step_active | hit_active | lane_busy | ~lane_rst_n | {LANES{bist_active}};
  assign store_wanted = store_active || bist_active;

  // enables open with the send decision and stay open HOLD cycles after the last one
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst_n || lane_wanted[lane]) begin
        lane_enable[lane] <= 1'b1;
        lane_hold[lane] <= HOLD;
      end else begin
        lane_enable[lane] <= lane_hold[lane] != 3'd0;
        if (lane_hold[lane] != 3'd0) begin
          lane_hold[lane] <= lane_hold[lane] - 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || store_wanted) begin
      store_enable <= 1'b1;
      store_hold <= HOLD;
    end else begin
      store_enable <= store_hold != 3'd0;
      if (store_hold != 3'd0) begin
        store_hold <= store_hold - 3'd1;
      end
    end
  end

  // root gates
  rtu_clock_gate u_lane_gate0 (
    .clk(clk),
    .enable(lane_enable[0]),
    .test_enable(scan_en),
    .gated_clk(lane_clk[0])
  );

  rtu_clock_gate u_lane_gate1 (
    .clk(clk),
    .enable(lane_enable[1]),
    .test_enable(scan_en),
    .gated_clk(lane_clk[1])
  );

  rtu_clock_gate u_lane_gate2 (
    .clk(clk),
    .enable(lane_enable[2]),
    .test_enable(scan_en),
    .gated_clk(lane_clk[2])
  );

  rtu_clock_gate u_lane_gate3 (
    .clk(clk),
    .enable(lane_enable[3]),
    .test_enable(scan_en),
    .gated_clk(lane_clk[3])
  );

  rtu_clock_gate u_store_gate (
    .clk(clk),
    .enable(store_enable),
    .test_enable(scan_en),
    .gated_clk(store_clk)
  );

endmodule
