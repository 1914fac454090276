module rtu_ingress
  import rtu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 ports_open,
  input  logic                 sh_in_valid,
  output logic                 sh_in_ready,
  input  logic [SH_IN_W-1:0]   sh_in_data,
  input  logic                 in_flight_zero,
  input  logic                 bist_busy,
  output logic                 ray_valid,
  input  logic                 ray_taken,
  output logic [RAY_ID_W-1:0]  ray_id,
  output logic [FLAGS_W-1:0]   ray_flags,
  output logic [RAY_W-1:0]     ray,
  output logic                 bist_start,
  output logic                 status_request,
  input  logic                 status_taken,
  output logic                 format_error,
  output logic [PTR_W-1:0]     cfg_root,
  output logic [RESTART_W-1:0] cfg_restart_limit,
  output logic                 store_active
);

  logic               accept;
  logic               full;
  logic               head_valid;
  logic [SH_IN_W-1:0] head;
  logic [3:0]         kind;
  logic               config_write;
  logic               pop;

  assign sh_in_ready = !full && ports_open;
  assign accept = sh_in_valid && sh_in_ready;

  rtu_fifo2 #(
    .WIDTH(SH_IN_W)
  ) u_skid (
    .clk(clk),
    .rst_n(rst_n),
    .push(accept),
    .push_data(sh_in_data),
    .pop(pop),
    .full(full),
    .head_valid(head_valid),
    .head_data(head)
  );

  // decode
  assign kind = head[3:0];
  assign ray_valid = head_valid && kind == KIND_RAY && !bist_busy;
  assign config_write = head_valid && kind == KIND_CONFIG;
  assign bist_start = head_valid && kind == KIND_BIST && !bist_busy && in_flight_zero;
  assign status_request = head_valid && kind == KIND_STATUS;
  assign format_error = head_valid && kind[3:2] != 2'b00;
  assign pop = ray_taken || config_write || bist_start || status_taken || format_error;

  assign ray_flags = head[15:4];
  assign ray_id = head[31:16];
  assign ray = {clean_dist(head[287:256]), clean_dist(head[255:224]), head[223:32]};

  // configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_restart_limit <= '0;
      cfg_root <= '0;
    end else if (config_write) begin
      if (head[7:4] == REG_RESTART_LIMIT) begin
        cfg_restart_limit <= head[39:32];
      end
      if (head[7:4] == REG_ROOT) begin
        cfg_root <= head[56:32];
      end
    end
  end

  assign store_active = accept || head_valid;

endmodule
