module rtu_hit_merge
  import rtu_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [LANES-1:0]                lane_rst_n,
  input  logic                            ports_open,
  input  logic [LANES-1:0]                lane_hit_valid,
  input  logic [LANES-1:0][SLOT_W-1:0]    lane_hit_slot,
  input  logic [LANES-1:0]                lane_hit_found,
  input  logic [LANES-1:0]                lane_hit_incomplete,
  input  logic [LANES-1:0][RAY_ID_W-1:0]  lane_hit_ray_id,
  input  logic [LANES-1:0][DIST_W-1:0]    lane_hit_t,
  input  logic [LANES-1:0][PRIM_W-1:0]    lane_hit_prim,
  input  logic [LANES-1:0][INST_W-1:0]    lane_hit_inst,
  output logic [LANES-1:0]                hit_grant,
  input  logic                            status_request,
  output logic                            status_taken,
  input  logic                            bist_done,
  input  logic                            bist_busy,
  input  logic [MACROS-1:0]               bist_fail,
  input  logic [8:0]                      in_flight,
  input  logic [RESTART_W-1:0]            cfg_restart_limit,
  input  logic [PTR_W-1:0]                cfg_root,
  input  logic [LANES-1:0]                lane_drop,
  input  logic                            ingress_error,
  input  logic                            result_error,
  input  logic                            object_error,
  output logic                            free_valid,
  output logic [TAG_W-1:0]                free_tag,
  output logic                            hit_valid,
  input  logic                            hit_ready,
  output logic [HIT_W-1:0]                hit_data,
  output logic [LANES-1:0]                lane_active
);

  localparam int SOURCES = LANES + 1;
  localparam logic [2:0] STATUS_SOURCE = 3'(LANES);

  logic [SOURCES-1:0]    eligible;
  logic [2:0]            last_source;
  logic [2:0]            winner;
  logic                  winner_any;
  logic [3:0]            source_sum;
  logic [2:0]            source;
  logic                  grant_fire;
  logic [LANE_W-1:0]     winner_lane;
  logic [HIT_W-2:0]      hit_entry;
  logic [HIT_W-2:0]      status_entry;
  logic                  fifo_full;
  logic                  fifo_valid;
  logic [HIT_W-2:0]      fifo_head;
  logic [COUNT_W-1:0]    dropped;
  logic [COUNT_W-1:0]    format_errors;
  logic [2:0]            drop_count;
  logic [1:0]            error_count;
  logic [COUNT_W:0]      dropped_sum;
  logic [COUNT_W:0]      format_sum;

  // round robin over the lanes and the status record
  assign eligible = {status_request, lane_hit_valid & ~hit_grant & lane_rst_n};

  always_comb begin
    winner = last_source;
    winner_any = 1'b0;
    for (int offset = 1; offset <= SOURCES; offset++) begin
      source_sum = 4'(last_source) + 4'(offset);
      source = (source_sum >= 4'(SOURCES)) ? 3'(source_sum - 4'(SOURCES)) : 3'(source_sum);
      if (!winner_any && eligible[source]) begin
        winner = source;
        winner_any = 1'b1;
      end
    end
  end

  assign grant_fire = winner_any && !fifo_full;
  assign winner_lane = winner[LANE_W-1:0];
  assign status_taken = grant_fire && winner == STATUS_SOURCE;
  assign free_valid = grant_fire && winner != STATUS_SOURCE;
  assign free_tag = {winner_lane, lane_hit_slot[winner_lane]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_source <= '0;
    end else if (grant_fire) begin
      last_source <= winner;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!lane_rst_n[lane]) begin
        hit_grant[lane] <= 1'b0;
      end else begin
        hit_grant[lane] <= free_valid && winner_lane == LANE_W'(lane);
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_active[lane] = free_valid && winner_lane == LANE_W'(lane);
    end
  end

  // records without bit 1, which is zero for both kinds
  assign hit_entry = {lane_hit_inst[winner_lane], lane_hit_prim[winner_lane], lane_hit_t[winner_lane], lane_hit_ray_id[winner_lane], lane_hit_incomplete[winner_lane], lane_hit_found[winner_lane], REC_HIT[0]};
  assign status_entry = {4'b0000, cfg_root, cfg_restart_limit, format_errors, dropped, in_flight, bist_fail, bist_busy, bist_done, REC_STATUS[0]};

  rtu_fifo2 #(
    .WIDTH(HIT_W - 1)
  ) u_hit_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .push(grant_fire),
    .push_data(status_taken ? status_entry : hit_entry),
    .pop(hit_valid && hit_ready),
    .full(fifo_full),
    .head_valid(fifo_valid),
    .head_data(fifo_head)
  );

  assign hit_valid = fifo_valid && ports_open;
  assign hit_data = {fifo_head[HIT_W-2:1], 1'b0, fifo_head[0]};

  // saturating counters
  always_comb begin
    drop_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      drop_count = drop_count + 3'(lane_drop[lane] && lane_rst_n[lane]);
    end
  end

  assign error_count = 2'(ingress_error) + 2'(result_error) + 2'(object_error);
  assign dropped_sum = {1'b0, dropped} + (COUNT_W + 1)'(drop_count);
  assign format_sum = {1'b0, format_errors} + (COUNT_W + 1)'(error_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped <= '0;
    end else if (drop_count != 3'd0) begin
      dropped <= dropped_sum[COUNT_W] ? '1 : dropped_sum[COUNT_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      format_errors <= '0;
    end else if (error_count != 2'd0) begin
      format_errors <= format_sum[COUNT_W] ? '1 : format_sum[COUNT_W-1:0];
    end
  end

endmodule
