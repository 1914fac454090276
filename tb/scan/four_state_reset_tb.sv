`timescale 1ns/1ps

module four_state_reset_tb;

  import rtu_pkg::*;

  parameter int EDGES = 300;
  parameter int RESET_EDGES = 1;

  // Ports are gated from the first low edge on. The lanes' own registers
  // are first reset at edge 4, and the lane boundary is checked from there.
  localparam int PORTS_FROM = 0;
  localparam int INSIDE_FROM = 4;

  logic                   clk;
  logic                   rst_n;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  wire  [SCAN_CHAINS-1:0] scan_out;
  logic                   sh_in_valid;
  wire                    sh_in_ready;
  logic [SH_IN_W-1:0]     sh_in_data;
  wire                    hit_valid;
  logic                   hit_ready;
  wire  [HIT_W-1:0]       hit_data;
  wire                    nc_req_valid;
  logic                   nc_req_ready;
  wire  [NC_REQ_W-1:0]    nc_req_data;
  wire                    isect_ray_valid;
  logic                   isect_ray_ready;
  wire  [ISECT_RAY_W-1:0] isect_ray_data;
  logic                   node_res_valid;
  wire                    node_res_ready;
  logic [NODE_RES_W-1:0]  node_res_data;
  logic                   obj_ray_valid;
  wire                    obj_ray_ready;
  logic [OBJ_RAY_W-1:0]   obj_ray_data;

  int samples;
  int unknown;

  rtu dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .sh_in_valid(sh_in_valid),
    .sh_in_ready(sh_in_ready),
    .sh_in_data(sh_in_data),
    .hit_valid(hit_valid),
    .hit_ready(hit_ready),
    .hit_data(hit_data),
    .nc_req_valid(nc_req_valid),
    .nc_req_ready(nc_req_ready),
    .nc_req_data(nc_req_data),
    .isect_ray_valid(isect_ray_valid),
    .isect_ray_ready(isect_ray_ready),
    .isect_ray_data(isect_ray_data),
    .node_res_valid(node_res_valid),
    .node_res_ready(node_res_ready),
    .node_res_data(node_res_data),
    .obj_ray_valid(obj_ray_valid),
    .obj_ray_ready(obj_ray_ready),
    .obj_ray_data(obj_ray_data)
  );

  task automatic check(input string group, input string name, input logic [255:0] value, input int width,
                       input int edge_index, input int first_edge);
    logic [255:0] mask;
    if (edge_index < first_edge) begin
      return;
    end
    if (edge_index == first_edge) begin
      $display("CHECK %s %s %0d from edge %0d", group, name, width, first_edge);
    end
    mask = (256'd1 << width) - 256'd1;
    samples++;
    if ((^(value & mask)) === 1'bx) begin
      unknown++;
      $display("UNKNOWN edge %0d %s %s %h", edge_index, group, name, value & mask);
    end
  endtask

  task automatic check_all(input int edge_index);
    // port handshakes
    check("port", "sh_in_ready", 256'(sh_in_ready), 1, edge_index, PORTS_FROM);
    check("port", "hit_valid", 256'(hit_valid), 1, edge_index, PORTS_FROM);
    check("port", "nc_req_valid", 256'(nc_req_valid), 1, edge_index, PORTS_FROM);
    check("port", "isect_ray_valid", 256'(isect_ray_valid), 1, edge_index, PORTS_FROM);
    check("port", "node_res_ready", 256'(node_res_ready), 1, edge_index, PORTS_FROM);
    check("port", "obj_ray_ready", 256'(obj_ray_ready), 1, edge_index, PORTS_FROM);
    check("port", "scan_out", 256'(scan_out), SCAN_CHAINS, edge_index, PORTS_FROM);

    // status and bist
    check("status", "ports_open", 256'(dut.ports_open), 1, edge_index, INSIDE_FROM);
    check("status", "in_flight", 256'(dut.in_flight), 9, edge_index, INSIDE_FROM);
    check("status", "bist_busy", 256'(dut.bist_busy), 1, edge_index, INSIDE_FROM);
    check("status", "bist_done", 256'(dut.bist_done), 1, edge_index, INSIDE_FROM);
    check("status", "bist_fail", 256'(dut.bist_fail), MACROS, edge_index, INSIDE_FROM);

    // lane boundary and root clocks
    check("lane", "adm_valid", 256'(dut.adm_valid), LANES, edge_index, INSIDE_FROM);
    check("lane", "adm_credit", 256'(dut.adm_credit), LANES, edge_index, INSIDE_FROM);
    check("lane", "res_valid", 256'(dut.res_valid), LANES, edge_index, INSIDE_FROM);
    check("lane", "res_credit", 256'(dut.res_credit), LANES, edge_index, INSIDE_FROM);
    check("lane", "obj_valid", 256'(dut.obj_valid), LANES, edge_index, INSIDE_FROM);
    check("lane", "obj_credit", 256'(dut.obj_credit), LANES, edge_index, INSIDE_FROM);
    check("lane", "step_valid", 256'(dut.step_valid), LANES, edge_index, INSIDE_FROM);
    check("lane", "step_grant", 256'(dut.step_grant), LANES, edge_index, INSIDE_FROM);
    check("lane", "hit_valid", 256'(dut.lane_hit_valid), LANES, edge_index, INSIDE_FROM);
    check("lane", "hit_grant", 256'(dut.hit_grant), LANES, edge_index, INSIDE_FROM);
    check("lane", "drop", 256'(dut.lane_drop), LANES, edge_index, INSIDE_FROM);
    check("lane", "busy", 256'(dut.lane_busy), LANES, edge_index, INSIDE_FROM);
    check("lane", "bist_fail", 256'(dut.lane_bist_fail), 3 * LANES, edge_index, INSIDE_FROM);
    check("lane", "lane_clk", 256'(dut.lane_clk), LANES, edge_index, INSIDE_FROM);
    check("lane", "store_clk", 256'(dut.store_clk), 1, edge_index, INSIDE_FROM);
  endtask

  // inputs idle, consumers ready, 10 ns clock with rising edges at 10k + 5
  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    sh_in_valid = 1'b0;
    sh_in_data = '0;
    hit_ready = 1'b1;
    nc_req_ready = 1'b1;
    isect_ray_ready = 1'b1;
    node_res_valid = 1'b0;
    node_res_data = '0;
    obj_ray_valid = 1'b0;
    obj_ray_data = '0;
    samples = 0;
    unknown = 0;

    for (int edge_index = 0; edge_index < EDGES; edge_index++) begin
      #5 clk = 1'b1;
      #1;
      if (edge_index == RESET_EDGES - 1) begin
        rst_n = 1'b1;
      end
      // sampled with the clock high, so that the gated clocks show their enables
      #3 check_all(edge_index);
      #1 clk = 1'b0;
    end
    $display("FINISHED edges %0d samples %0d unknown %0d", EDGES, samples, unknown);
    $finish;
  end

endmodule
