module rtu_reset_ctrl
  import rtu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  output logic             top_rst_n,
  output logic [LANES-1:0] lane_rst_n,
  output logic             ports_open
);

  logic reset_sync_first;
  logic reset_sync;

  always_ff @(posedge clk) begin
    reset_sync_first <= rst_n;
    reset_sync <= reset_sync_first;
    lane_rst_n <= {LANES{reset_sync}};
    ports_open <= rst_n && reset_sync_first && reset_sync;
  end

  assign top_rst_n = reset_sync;

endmodule
