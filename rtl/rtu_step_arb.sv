module rtu_step_arb
  import rtu_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [LANES-1:0]               lane_rst_n,
  input  logic                           ports_open,
  input  logic [LANES-1:0]               step_valid,
  input  logic [LANES-1:0][SLOT_W-1:0]   step_slot,
  input  logic [LANES-1:0][PTR_W-1:0]    step_node,
  input  logic [LANES-1:0][LEVEL_W-1:0]  step_level,
  input  logic [LANES-1:0]               step_object,
  input  logic [LANES-1:0]               step_world,
  input  logic [LANES-1:0][INST_W-1:0]   step_inst,
  input  logic [LANES-1:0][FLAGS_W-1:0]  step_flags,
  input  logic [LANES-1:0][DIST_W-1:0]   step_tmin,
  input  logic [LANES-1:0][DIST_W-1:0]   step_tmax,
  input  logic [LANES-1:0][VEC_W-1:0]    step_ray,
  output logic [LANES-1:0]               step_grant,
  output logic                           nc_req_valid,
  input  logic                           nc_req_ready,
  output logic [NC_REQ_W-1:0]            nc_req_data,
  output logic                           isect_ray_valid,
  input  logic                           isect_ray_ready,
  output logic [ISECT_RAY_W-1:0]         isect_ray_data,
  output logic                           store_read,
  output logic [TAG_W-1:0]               store_read_tag,
  input  logic [VEC_W-1:0]               store_read_ray,
  output logic                           reload_valid,
  output logic [TAG_W-1:0]               reload_tag,
  output logic [LANES-1:0]               lane_active
);

  localparam int ISECT_ENTRY_W = ISECT_RAY_W - 3;

  logic [LANES-1:0]           eligible;
  logic [LANE_W-1:0]          last_lane;
  logic [LANE_W-1:0]          winner;
  logic                       winner_any;
  logic                       grant_fire;
  logic                       world_pending;
  logic [LANE_W-1:0]          world_lane;
  logic [LANE_W-1:0]          selected;
  logic [TAG_W-1:0]           selected_tag;
  logic [FLAGS_W-1:0]         selected_flags;
  logic [NC_REQ_W-1:0]        nc_entry;
  logic [ISECT_ENTRY_W-1:0]   isect_entry;
  logic                       nc_push;
  logic                       nc_full;
  logic                       nc_head_valid;
  logic                       isect_push;
  logic                       isect_full;
  logic                       isect_head_valid;
  logic [ISECT_ENTRY_W-1:0]   isect_head;

  // a lane is not granted again while its last grant is high
  assign eligible = step_valid & ~step_grant & lane_rst_n;

  always_comb begin
    winner = last_lane;
    winner_any = 1'b0;
    for (int offset = 1; offset <= LANES; offset++) begin
      if (!winner_any && eligible[LANE_W'(last_lane + offset)]) begin
        winner = LANE_W'(last_lane + offset);
        winner_any = 1'b1;
      end
    end
  end

  // the cycle after a world-step grant belongs to its isect_ray entry
  assign grant_fire = winner_any && !nc_full && !isect_full && !world_pending;
  assign store_read = grant_fire && step_world[winner];
  assign store_read_tag = {winner, step_slot[winner]};

  // the world-step lane holds its fields until it has seen the grant
  assign selected = world_pending ? world_lane : winner;
  assign selected_tag = {selected, step_slot[selected]};
  assign selected_flags = step_flags[selected];
  assign reload_valid = world_pending;

  // the reload's lane comes from the register, so that the admission's credit
  // check never waits for the arbitration
  assign reload_tag = {world_lane, step_slot[world_lane]};

  assign nc_push = grant_fire;
  assign nc_entry = {selected_flags[11:8], step_inst[selected], step_object[selected], step_level[selected], step_node[selected], selected_tag};
  assign isect_push = (grant_fire && !step_world[winner]) || world_pending;
  assign isect_entry = {step_tmax[selected], step_tmin[selected], world_pending ? store_read_ray : step_ray[selected], step_object[selected], selected_flags, selected_tag};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_lane <= '0;
      world_pending <= 1'b0;
    end else begin
      world_pending <= store_read;
      if (grant_fire) begin
        last_lane <= winner;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store_read) begin
      world_lane <= winner;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!lane_rst_n[lane]) begin
        step_grant[lane] <= 1'b0;
      end else begin
        step_grant[lane] <= grant_fire && winner == LANE_W'(lane);
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_active[lane] = grant_fire && winner == LANE_W'(lane);
    end
  end

  // output buffers
  assign nc_req_valid = nc_head_valid && ports_open;

  rtu_fifo2 #(
    .WIDTH(NC_REQ_W)
  ) u_nc_req_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .push(nc_push),
    .push_data(nc_entry),
    .pop(nc_req_valid && nc_req_ready),
    .full(nc_full),
    .head_valid(nc_head_valid),
    .head_data(nc_req_data)
  );

  assign isect_ray_valid = isect_head_valid && ports_open;
  assign isect_ray_data = {isect_head[ISECT_ENTRY_W-1:21], 3'b000, isect_head[20:0]};

  rtu_fifo2 #(
    .WIDTH(ISECT_ENTRY_W)
  ) u_isect_ray_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .push(isect_push),
    .push_data(isect_entry),
    .pop(isect_ray_valid && isect_ray_ready),
    .full(isect_full),
    .head_valid(isect_head_valid),
    .head_data(isect_head)
  );

endmodule
