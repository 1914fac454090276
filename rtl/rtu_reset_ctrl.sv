module rtu_reset_ctrl
  import rtu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  output logic             top_rst_n,
  output logic [LANES-1:0] lane_rst_n,
  output logic [LANES-1:0] lane_state_rst_n,
  output logic             ports_open
);

  logic reset_sync_first;
  logic reset_sync;

  always_ff @(posedge clk) begin
    reset_sync_first <= rst_n;
    reset_sync <= reset_sync_first;
    lane_rst_n <= {LANES{reset_sync}};
    // Each lane registers its reset once more. The top's state that mirrors
    // a lane, and its listening to the lane's outputs, stay in reset from
    // the edge after the top's reset to the edge at which the lane's own
    // registers are reset, so nothing that a lane sends in between is taken.
    lane_state_rst_n <= {LANES{reset_sync}} & lane_rst_n;
    ports_open <= rst_n && reset_sync_first && reset_sync && (&lane_rst_n);
  end

  assign top_rst_n = reset_sync;

endmodule
