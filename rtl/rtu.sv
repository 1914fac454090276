module rtu
  import rtu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  // scan insertion connects the top chains
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic                   sh_in_valid,
  output logic                   sh_in_ready,
  input  logic [SH_IN_W-1:0]     sh_in_data,
  output logic                   hit_valid,
  input  logic                   hit_ready,
  output logic [HIT_W-1:0]       hit_data,
  output logic                   nc_req_valid,
  input  logic                   nc_req_ready,
  output logic [NC_REQ_W-1:0]    nc_req_data,
  output logic                   isect_ray_valid,
  input  logic                   isect_ray_ready,
  output logic [ISECT_RAY_W-1:0] isect_ray_data,
  input  logic                   node_res_valid,
  output logic                   node_res_ready,
  input  logic [NODE_RES_W-1:0]  node_res_data,
  input  logic                   obj_ray_valid,
  output logic                   obj_ray_ready,
  input  logic [OBJ_RAY_W-1:0]   obj_ray_data
);

  // reset and clocks
  logic                   top_rst_n;
  logic [LANES-1:0]       lane_rst_n;
  logic [LANES-1:0]       lane_state_rst_n;
  logic                   ports_open;
  logic [LANES-1:0]       lane_clk;
  logic                   store_clk;

  // configuration and status
  logic [PTR_W-1:0]       cfg_root;
  logic [RESTART_W-1:0]   cfg_restart_limit;
  logic [8:0]             in_flight;
  logic                   in_flight_zero;
  logic                   status_request;
  logic                   status_taken;
  logic                   ingress_error;
  logic                   result_error;
  logic                   object_error;

  // admission and ray store
  logic                   ray_valid;
  logic                   ray_taken;
  logic [RAY_ID_W-1:0]    ray_id;
  logic [FLAGS_W-1:0]     ray_flags;
  logic [RAY_W-1:0]       ray;
  logic                   store_write;
  logic [TAG_W-1:0]       store_write_tag;
  logic [RAY_W-1:0]       store_write_ray;
  logic                   store_read;
  logic [TAG_W-1:0]       store_read_tag;
  logic [RAY_W-1:0]       store_read_ray;
  logic                   reload_valid;
  logic [TAG_W-1:0]       reload_tag;
  logic                   free_valid;
  logic [TAG_W-1:0]       free_tag;
  logic                   released_valid;
  logic [TAG_W-1:0]       released_tag;
  logic                   store_active;

  // bist
  logic                   bist_start;
  logic                   bist_busy;
  logic                   bist_done;
  logic [MACROS-1:0]      bist_fail;
  logic                   store_bist_en;
  logic                   store_bist_we;
  logic [7:0]             store_bist_addr;
  logic                   store_bist_data;
  logic                   lane_bist_en;
  logic                   lane_bist_we;
  logic [SLOT_W-1:0]      lane_bist_addr;
  logic                   lane_bist_data;
  logic                   lane_bist_cmp;

  // lane buses
  logic [LANES-1:0]                adm_valid;
  logic                            adm_reload;
  logic [SLOT_W-1:0]               adm_slot;
  logic [RAY_ID_W-1:0]             adm_ray_id;
  logic [FLAGS_W-1:0]              adm_flags;
  logic [RAY_W-1:0]                adm_ray;
  logic [LANES-1:0]                adm_credit;
  logic [LANES-1:0]                res_valid;
  logic [SLOT_W-1:0]               res_slot;
  logic [1:0]                      res_kind;
  logic [CHILDREN-1:0]             res_mask;
  logic [CHILDREN*DIST_W-1:0]      res_dist;
  logic [CHILDREN*PTR_W-1:0]       res_ptr;
  logic [LANES-1:0]                res_credit;
  logic [LANES-1:0]                obj_valid;
  logic [SLOT_W-1:0]               obj_slot;
  logic [VEC_W-1:0]                obj_ray;
  logic [LANES-1:0]                obj_credit;
  logic [LANES-1:0]                step_valid;
  logic [LANES-1:0][SLOT_W-1:0]    step_slot;
  logic [LANES-1:0][PTR_W-1:0]     step_node;
  logic [LANES-1:0][LEVEL_W-1:0]   step_level;
  logic [LANES-1:0]                step_object;
  logic [LANES-1:0]                step_world;
  logic [LANES-1:0][INST_W-1:0]    step_inst;
  logic [LANES-1:0][FLAGS_W-1:0]   step_flags;
  logic [LANES-1:0][DIST_W-1:0]    step_tmin;
  logic [LANES-1:0][DIST_W-1:0]    step_tmax;
  logic [LANES-1:0][VEC_W-1:0]     step_ray;
  logic [LANES-1:0]                step_grant;
  logic [LANES-1:0]                lane_hit_valid;
  logic [LANES-1:0][SLOT_W-1:0]    lane_hit_slot;
  logic [LANES-1:0]                lane_hit_found;
  logic [LANES-1:0]                lane_hit_incomplete;
  logic [LANES-1:0][RAY_ID_W-1:0]  lane_hit_ray_id;
  logic [LANES-1:0][DIST_W-1:0]    lane_hit_t;
  logic [LANES-1:0][PRIM_W-1:0]    lane_hit_prim;
  logic [LANES-1:0][INST_W-1:0]    lane_hit_inst;
  logic [LANES-1:0]                hit_grant;
  logic [LANES-1:0]                lane_drop;
  logic [LANES-1:0]                lane_busy;
  logic [LANES-1:0][2:0]           lane_bist_fail;

  // clock gate requests
  logic [LANES-1:0]                admit_active;
  logic [LANES-1:0]                result_active;
  logic [LANES-1:0]                result_held;
  logic [LANES-1:0]                object_active;
  logic [LANES-1:0]                step_active;
  logic [LANES-1:0]                hit_active;

  // scan insertion stitches the top chains and replaces these ties
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  rtu_reset_ctrl u_reset_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .top_rst_n(top_rst_n),
    .lane_rst_n(lane_rst_n),
    .lane_state_rst_n(lane_state_rst_n),
    .ports_open(ports_open)
  );

  rtu_clock_ctrl u_clock_ctrl (
    .clk(clk),
    .rst_n(top_rst_n),
    .lane_rst_n(lane_rst_n),
    .scan_en(scan_en),
    .admit_active(admit_active),
    .result_active(result_active),
    .object_active(object_active),
    .step_active(step_active),
    .hit_active(hit_active),
    .lane_busy(lane_busy),
    .bist_active(bist_busy || bist_start),
    .store_active(store_active || !in_flight_zero),
    .lane_clk(lane_clk),
    .store_clk(store_clk)
  );

  rtu_ingress u_ingress (
    .clk(clk),
    .rst_n(top_rst_n),
    .ports_open(ports_open),
    .sh_in_valid(sh_in_valid),
    .sh_in_ready(sh_in_ready),
    .sh_in_data(sh_in_data),
    .in_flight_zero(in_flight_zero),
    .bist_busy(bist_busy),
    .ray_valid(ray_valid),
    .ray_taken(ray_taken),
    .ray_id(ray_id),
    .ray_flags(ray_flags),
    .ray(ray),
    .bist_start(bist_start),
    .status_request(status_request),
    .status_taken(status_taken),
    .format_error(ingress_error),
    .cfg_root(cfg_root),
    .cfg_restart_limit(cfg_restart_limit),
    .store_active(store_active)
  );

  rtu_admit u_admit (
    .clk(clk),
    .rst_n(top_rst_n),
    .lane_rst_n(lane_state_rst_n),
    .ray_valid(ray_valid),
    .ray_taken(ray_taken),
    .ray_id(ray_id),
    .ray_flags(ray_flags),
    .ray(ray),
    .store_read(store_read),
    .reload_valid(reload_valid),
    .reload_tag(reload_tag),
    .reload_ray(store_read_ray[VEC_W-1:0]),
    .free_valid(released_valid),
    .free_tag(released_tag),
    .adm_credit(adm_credit),
    .adm_valid(adm_valid),
    .adm_reload(adm_reload),
    .adm_slot(adm_slot),
    .adm_ray_id(adm_ray_id),
    .adm_flags(adm_flags),
    .adm_ray(adm_ray),
    .store_write(store_write),
    .store_write_tag(store_write_tag),
    .store_write_ray(store_write_ray),
    .in_flight(in_flight),
    .in_flight_zero(in_flight_zero),
    .lane_active(admit_active)
  );

  // A hit record's tag is released to the admission one cycle after its grant,
  // so that the lanes' hit outputs never reach the free-slot registers in the
  // cycle that they arrive.
  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      released_valid <= 1'b0;
    end else begin
      released_valid <= free_valid;
    end
  end

  always_ff @(posedge clk) begin
    released_tag <= free_tag;
  end

  rtu_ray_store u_ray_store (
    .clk(store_clk),
    .write_valid(store_write),
    .write_tag(store_write_tag),
    .write_ray(store_write_ray),
    .read_valid(store_read),
    .read_tag(store_read_tag),
    .read_ray(store_read_ray),
    .bist_en(store_bist_en),
    .bist_we(store_bist_we),
    .bist_addr(store_bist_addr),
    .bist_data(store_bist_data)
  );

  rtu_result_steer u_result_steer (
    .clk(clk),
    .rst_n(top_rst_n),
    .lane_rst_n(lane_state_rst_n),
    .ports_open(ports_open),
    .node_res_valid(node_res_valid),
    .node_res_ready(node_res_ready),
    .node_res_data(node_res_data),
    .res_credit(res_credit),
    .res_valid(res_valid),
    .res_slot(res_slot),
    .res_kind(res_kind),
    .res_mask(res_mask),
    .res_dist(res_dist),
    .res_ptr(res_ptr),
    .format_error(result_error),
    .lane_active(result_active),
    .lane_held(result_held)
  );

  rtu_obj_steer u_obj_steer (
    .clk(clk),
    .rst_n(top_rst_n),
    .lane_rst_n(lane_state_rst_n),
    .ports_open(ports_open),
    .obj_ray_valid(obj_ray_valid),
    .obj_ray_ready(obj_ray_ready),
    .obj_ray_data(obj_ray_data),
    .obj_credit(obj_credit),
    .result_held(result_held),
    .obj_valid(obj_valid),
    .obj_slot(obj_slot),
    .obj_ray(obj_ray),
    .format_error(object_error),
    .lane_active(object_active)
  );

  rtu_step_arb u_step_arb (
    .clk(clk),
    .rst_n(top_rst_n),
    .lane_rst_n(lane_state_rst_n),
    .ports_open(ports_open),
    .step_valid(step_valid),
    .step_slot(step_slot),
    .step_node(step_node),
    .step_level(step_level),
    .step_object(step_object),
    .step_world(step_world),
    .step_inst(step_inst),
    .step_flags(step_flags),
    .step_tmin(step_tmin),
    .step_tmax(step_tmax),
    .step_ray(step_ray),
    .step_grant(step_grant),
    .nc_req_valid(nc_req_valid),
    .nc_req_ready(nc_req_ready),
    .nc_req_data(nc_req_data),
    .isect_ray_valid(isect_ray_valid),
    .isect_ray_ready(isect_ray_ready),
    .isect_ray_data(isect_ray_data),
    .store_read(store_read),
    .store_read_tag(store_read_tag),
    .store_read_ray(store_read_ray[VEC_W-1:0]),
    .reload_valid(reload_valid),
    .reload_tag(reload_tag),
    .lane_active(step_active)
  );

  rtu_hit_merge u_hit_merge (
    .clk(clk),
    .rst_n(top_rst_n),
    .lane_rst_n(lane_state_rst_n),
    .ports_open(ports_open),
    .lane_hit_valid(lane_hit_valid),
    .lane_hit_slot(lane_hit_slot),
    .lane_hit_found(lane_hit_found),
    .lane_hit_incomplete(lane_hit_incomplete),
    .lane_hit_ray_id(lane_hit_ray_id),
    .lane_hit_t(lane_hit_t),
    .lane_hit_prim(lane_hit_prim),
    .lane_hit_inst(lane_hit_inst),
    .hit_grant(hit_grant),
    .status_request(status_request),
    .status_taken(status_taken),
    .bist_done(bist_done),
    .bist_busy(bist_busy),
    .bist_fail(bist_fail),
    .in_flight(in_flight),
    .cfg_restart_limit(cfg_restart_limit),
    .cfg_root(cfg_root),
    .lane_drop(lane_drop),
    .ingress_error(ingress_error),
    .result_error(result_error),
    .object_error(object_error),
    .free_valid(free_valid),
    .free_tag(free_tag),
    .hit_valid(hit_valid),
    .hit_ready(hit_ready),
    .hit_data(hit_data),
    .lane_active(hit_active)
  );

  rtu_mbist u_mbist (
    .clk(clk),
    .rst_n(top_rst_n),
    .start(bist_start),
    .busy(bist_busy),
    .done(bist_done),
    .fail(bist_fail),
    .store_bist_en(store_bist_en),
    .store_bist_we(store_bist_we),
    .store_bist_addr(store_bist_addr),
    .store_bist_data(store_bist_data),
    .store_read_data(store_read_ray),
    .lane_bist_en(lane_bist_en),
    .lane_bist_we(lane_bist_we),
    .lane_bist_addr(lane_bist_addr),
    .lane_bist_data(lane_bist_data),
    .lane_bist_cmp(lane_bist_cmp),
    .lane_fail(lane_bist_fail)
  );

  // lanes
  rtu_lane u_lane0 (
    .clk(lane_clk[0]),
    .rst_n(lane_rst_n[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS + 0 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS + 0 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .cfg_root(cfg_root),
    .cfg_restart_limit(cfg_restart_limit),
    .adm_valid(adm_valid[0]),
    .adm_reload(adm_reload),
    .adm_slot(adm_slot),
    .adm_ray_id(adm_ray_id),
    .adm_flags(adm_flags),
    .adm_ray(adm_ray),
    .adm_credit(adm_credit[0]),
    .res_valid(res_valid[0]),
    .res_slot(res_slot),
    .res_kind(res_kind),
    .res_mask(res_mask),
    .res_dist(res_dist),
    .res_ptr(res_ptr),
    .res_credit(res_credit[0]),
    .obj_valid(obj_valid[0]),
    .obj_slot(obj_slot),
    .obj_ray(obj_ray),
    .obj_credit(obj_credit[0]),
    .step_valid(step_valid[0]),
    .step_slot(step_slot[0]),
    .step_node(step_node[0]),
    .step_level(step_level[0]),
    .step_object(step_object[0]),
    .step_world(step_world[0]),
    .step_inst(step_inst[0]),
    .step_flags(step_flags[0]),
    .step_tmin(step_tmin[0]),
    .step_tmax(step_tmax[0]),
    .step_ray(step_ray[0]),
    .step_grant(step_grant[0]),
    .hit_valid(lane_hit_valid[0]),
    .hit_slot(lane_hit_slot[0]),
    .hit_found(lane_hit_found[0]),
    .hit_incomplete(lane_hit_incomplete[0]),
    .hit_ray_id(lane_hit_ray_id[0]),
    .hit_t(lane_hit_t[0]),
    .hit_prim(lane_hit_prim[0]),
    .hit_inst(lane_hit_inst[0]),
    .hit_grant(hit_grant[0]),
    .drop(lane_drop[0]),
    .busy(lane_busy[0]),
    .bist_en(lane_bist_en),
    .bist_we(lane_bist_we),
    .bist_addr(lane_bist_addr),
    .bist_data(lane_bist_data),
    .bist_cmp(lane_bist_cmp),
    .bist_fail(lane_bist_fail[0])
  );

  rtu_lane u_lane1 (
    .clk(lane_clk[1]),
    .rst_n(lane_rst_n[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS + 1 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS + 1 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .cfg_root(cfg_root),
    .cfg_restart_limit(cfg_restart_limit),
    .adm_valid(adm_valid[1]),
    .adm_reload(adm_reload),
    .adm_slot(adm_slot),
    .adm_ray_id(adm_ray_id),
    .adm_flags(adm_flags),
    .adm_ray(adm_ray),
    .adm_credit(adm_credit[1]),
    .res_valid(res_valid[1]),
    .res_slot(res_slot),
    .res_kind(res_kind),
    .res_mask(res_mask),
    .res_dist(res_dist),
    .res_ptr(res_ptr),
    .res_credit(res_credit[1]),
    .obj_valid(obj_valid[1]),
    .obj_slot(obj_slot),
    .obj_ray(obj_ray),
    .obj_credit(obj_credit[1]),
    .step_valid(step_valid[1]),
    .step_slot(step_slot[1]),
    .step_node(step_node[1]),
    .step_level(step_level[1]),
    .step_object(step_object[1]),
    .step_world(step_world[1]),
    .step_inst(step_inst[1]),
    .step_flags(step_flags[1]),
    .step_tmin(step_tmin[1]),
    .step_tmax(step_tmax[1]),
    .step_ray(step_ray[1]),
    .step_grant(step_grant[1]),
    .hit_valid(lane_hit_valid[1]),
    .hit_slot(lane_hit_slot[1]),
    .hit_found(lane_hit_found[1]),
    .hit_incomplete(lane_hit_incomplete[1]),
    .hit_ray_id(lane_hit_ray_id[1]),
    .hit_t(lane_hit_t[1]),
    .hit_prim(lane_hit_prim[1]),
    .hit_inst(lane_hit_inst[1]),
    .hit_grant(hit_grant[1]),
    .drop(lane_drop[1]),
    .busy(lane_busy[1]),
    .bist_en(lane_bist_en),
    .bist_we(lane_bist_we),
    .bist_addr(lane_bist_addr),
    .bist_data(lane_bist_data),
    .bist_cmp(lane_bist_cmp),
    .bist_fail(lane_bist_fail[1])
  );

  rtu_lane u_lane2 (
    .clk(lane_clk[2]),
    .rst_n(lane_rst_n[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS + 2 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS + 2 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .cfg_root(cfg_root),
    .cfg_restart_limit(cfg_restart_limit),
    .adm_valid(adm_valid[2]),
    .adm_reload(adm_reload),
    .adm_slot(adm_slot),
    .adm_ray_id(adm_ray_id),
    .adm_flags(adm_flags),
    .adm_ray(adm_ray),
    .adm_credit(adm_credit[2]),
    .res_valid(res_valid[2]),
    .res_slot(res_slot),
    .res_kind(res_kind),
    .res_mask(res_mask),
    .res_dist(res_dist),
    .res_ptr(res_ptr),
    .res_credit(res_credit[2]),
    .obj_valid(obj_valid[2]),
    .obj_slot(obj_slot),
    .obj_ray(obj_ray),
    .obj_credit(obj_credit[2]),
    .step_valid(step_valid[2]),
    .step_slot(step_slot[2]),
    .step_node(step_node[2]),
    .step_level(step_level[2]),
    .step_object(step_object[2]),
    .step_world(step_world[2]),
    .step_inst(step_inst[2]),
    .step_flags(step_flags[2]),
    .step_tmin(step_tmin[2]),
    .step_tmax(step_tmax[2]),
    .step_ray(step_ray[2]),
    .step_grant(step_grant[2]),
    .hit_valid(lane_hit_valid[2]),
    .hit_slot(lane_hit_slot[2]),
    .hit_found(lane_hit_found[2]),
    .hit_incomplete(lane_hit_incomplete[2]),
    .hit_ray_id(lane_hit_ray_id[2]),
    .hit_t(lane_hit_t[2]),
    .hit_prim(lane_hit_prim[2]),
    .hit_inst(lane_hit_inst[2]),
    .hit_grant(hit_grant[2]),
    .drop(lane_drop[2]),
    .busy(lane_busy[2]),
    .bist_en(lane_bist_en),
    .bist_we(lane_bist_we),
    .bist_addr(lane_bist_addr),
    .bist_data(lane_bist_data),
    .bist_cmp(lane_bist_cmp),
    .bist_fail(lane_bist_fail[2])
  );

  rtu_lane u_lane3 (
    .clk(lane_clk[3]),
    .rst_n(lane_rst_n[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS + 3 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS + 3 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .cfg_root(cfg_root),
    .cfg_restart_limit(cfg_restart_limit),
    .adm_valid(adm_valid[3]),
    .adm_reload(adm_reload),
    .adm_slot(adm_slot),
    .adm_ray_id(adm_ray_id),
    .adm_flags(adm_flags),
    .adm_ray(adm_ray),
    .adm_credit(adm_credit[3]),
    .res_valid(res_valid[3]),
    .res_slot(res_slot),
    .res_kind(res_kind),
    .res_mask(res_mask),
    .res_dist(res_dist),
    .res_ptr(res_ptr),
    .res_credit(res_credit[3]),
    .obj_valid(obj_valid[3]),
    .obj_slot(obj_slot),
    .obj_ray(obj_ray),
    .obj_credit(obj_credit[3]),
    .step_valid(step_valid[3]),
    .step_slot(step_slot[3]),
    .step_node(step_node[3]),
    .step_level(step_level[3]),
    .step_object(step_object[3]),
    .step_world(step_world[3]),
    .step_inst(step_inst[3]),
    .step_flags(step_flags[3]),
    .step_tmin(step_tmin[3]),
    .step_tmax(step_tmax[3]),
    .step_ray(step_ray[3]),
    .step_grant(step_grant[3]),
    .hit_valid(lane_hit_valid[3]),
    .hit_slot(lane_hit_slot[3]),
    .hit_found(lane_hit_found[3]),
    .hit_incomplete(lane_hit_incomplete[3]),
    .hit_ray_id(lane_hit_ray_id[3]),
    .hit_t(lane_hit_t[3]),
    .hit_prim(lane_hit_prim[3]),
    .hit_inst(lane_hit_inst[3]),
    .hit_grant(hit_grant[3]),
    .drop(lane_drop[3]),
    .busy(lane_busy[3]),
    .bist_en(lane_bist_en),
    .bist_we(lane_bist_we),
    .bist_addr(lane_bist_addr),
    .bist_data(lane_bist_data),
    .bist_cmp(lane_bist_cmp),
    .bist_fail(lane_bist_fail[3])
  );

endmodule
