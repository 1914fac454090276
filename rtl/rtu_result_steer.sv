module rtu_result_steer
  import rtu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [LANES-1:0]             lane_rst_n,
  input  logic                         ports_open,
  input  logic                         node_res_valid,
  output logic                         node_res_ready,
  input  logic [NODE_RES_W-1:0]        node_res_data,
  input  logic [LANES-1:0]             res_credit,
  output logic [LANES-1:0]             res_valid,
  output logic [SLOT_W-1:0]            res_slot,
  output logic [1:0]                   res_kind,
  output logic [CHILDREN-1:0]          res_mask,
  output logic [CHILDREN*DIST_W-1:0]   res_dist,
  output logic [CHILDREN*PTR_W-1:0]    res_ptr,
  output logic                         format_error,
  output logic [LANES-1:0]             lane_active,
  output logic [LANES-1:0]             lane_held
);

  localparam int RESULT_W = 1 + TAG_W + 2 + CHILDREN + CHILDREN * DIST_W + CHILDREN * PTR_W;
  localparam logic [2:0] RES_CREDITS = 3'd4;

  logic [CHILDREN*DIST_W-1:0] port_dist;
  logic [CHILDREN*PTR_W-1:0]  port_ptr;
  logic [CHILDREN-1:0]        port_reserved;
  logic [RESULT_W-1:0]         port_entry;
  logic [RESULT_W-1:0]         skid_entry;
  logic [RESULT_W-1:0]         candidate;
  logic [RESULT_W-LANE_W-1:0]  sent_entry;
  logic                       skid_valid;
  logic                       accept;
  logic                       candidate_valid;
  logic [LANE_W-1:0]          candidate_lane;
  logic [LANE_W-1:0]          skid_lane;
  logic [LANE_W-1:0]          port_lane;
  logic                       candidate_sent;
  logic [LANES-1:0]           send;
  logic [LANES-1:0][2:0]      credits;
  logic                       sent_error;

  // unpack children, check reserved bits
  always_comb begin
    for (int child = 0; child < CHILDREN; child++) begin
      port_dist[DIST_W*child +: DIST_W] = node_res_data[32 + 64*child +: DIST_W];
      port_ptr[PTR_W*child +: PTR_W] = node_res_data[64 + 64*child +: PTR_W];
      port_reserved[child] = |node_res_data[89 + 64*child +: 7];
    end
  end

  assign port_entry = {node_res_data[7:0], |node_res_data[31:16] || |port_reserved, node_res_data[9:8], node_res_data[15:10], port_dist, port_ptr};

  // input register, with a skid entry while the lane has no credit
  assign node_res_ready = !skid_valid && ports_open;
  assign accept = node_res_valid && node_res_ready;
  assign candidate_valid = skid_valid || accept;
  assign candidate = skid_valid ? skid_entry : port_entry;
  assign candidate_lane = candidate[RESULT_W-1 -: LANE_W];
  assign candidate_sent = candidate_valid && credits[candidate_lane] != 3'd0;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      send[lane] = candidate_sent && candidate_lane == LANE_W'(lane);
    end
  end

  // A result waiting in the skid entry holds back object rays to its lane.
  // The hold is taken from the skid entry and the credits alone, which is the
  // candidate whenever the skid entry is full, so that no path runs from the
  // result port into the object steer.
  assign skid_lane = skid_entry[RESULT_W-1 -: LANE_W];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_held[lane] = skid_valid && credits[skid_lane] == 3'd0 && skid_lane == LANE_W'(lane);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= candidate_valid && !candidate_sent;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      skid_entry <= port_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (candidate_valid) begin
      sent_entry <= candidate[RESULT_W-LANE_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!lane_rst_n[lane]) begin
        res_valid[lane] <= 1'b0;
        credits[lane] <= RES_CREDITS;
      end else begin
        res_valid[lane] <= send[lane];
        if (send[lane] != res_credit[lane]) begin
          credits[lane] <= send[lane] ? credits[lane] - 3'd1 : credits[lane] + 3'd1;
        end
      end
    end
  end

  // result bus, shared by the lanes except for valid
  assign {res_slot, sent_error, res_kind, res_mask, res_dist, res_ptr} = sent_entry;
  // counted only while the lane is out of reset, as dropped transfers are, so that an
  // entry sent in the top's reset is not counted after the counters clear
  assign format_error = sent_error && |(res_valid & lane_rst_n);

  // The gate request uses the candidate lane without its credit. The port
  // term is written apart from the skid term, with the lane field taken
  // straight from the port, so that the port reaches the gate's enable
  // register through a few gates only; an accepted result never meets a full
  // skid entry.
  assign port_lane = node_res_data[7 -: LANE_W];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_active[lane] = (accept && port_lane == LANE_W'(lane))
        || (skid_valid && skid_lane == LANE_W'(lane)) || credits[lane] != RES_CREDITS;
    end
  end

endmodule
