module rtu_obj_steer
  import rtu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [LANES-1:0]      lane_rst_n,
  input  logic                  ports_open,
  input  logic                  obj_ray_valid,
  output logic                  obj_ray_ready,
  input  logic [OBJ_RAY_W-1:0]  obj_ray_data,
  input  logic [LANES-1:0]      obj_credit,
  input  logic [LANES-1:0]      result_held,
  output logic [LANES-1:0]      obj_valid,
  output logic [SLOT_W-1:0]     obj_slot,
  output logic [VEC_W-1:0]      obj_ray,
  output logic                  format_error,
  output logic [LANES-1:0]      lane_active
);

  localparam int OBJECT_W = 1 + TAG_W + VEC_W;
  localparam logic [1:0] OBJ_CREDITS = 2'd2;

  logic [OBJECT_W-1:0]    port_entry;
  logic                   landed_valid;
  logic [OBJECT_W-1:0]    landed_entry;
  logic [OBJECT_W-1:0]    skid_entry;
  logic [OBJECT_W-1:0]    candidate;
  logic [OBJECT_W-LANE_W-1:0] sent_entry;
  logic                  skid_valid;
  logic                  accept;
  logic                  candidate_valid;
  logic [LANE_W-1:0]     candidate_lane;
  logic                  candidate_sent;
  logic [LANES-1:0]      send;
  logic [LANES-1:0][1:0] credits;
  logic                  sent_error;

  assign port_entry = {obj_ray_data[7:0], |obj_ray_data[31:8], obj_ray_data[223:32]};

  // The port lands in a register that is loaded at every edge and is not
  // clock-gated. The port comes from the chip's edge late in the cycle, and a
  // clock gate takes the clock ahead of its registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landed_valid <= 1'b0;
    end else begin
      landed_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    landed_entry <= port_entry;
  end

  // skid entry while the lane has no credit; ready comes from registers only,
  // so a landed ray holds the port for one cycle
  assign obj_ray_ready = ports_open && !skid_valid && !landed_valid;
  assign accept = obj_ray_valid && obj_ray_ready;
  assign candidate_valid = skid_valid || landed_valid;
  assign candidate = skid_valid ? skid_entry : landed_entry;
  assign candidate_lane = candidate[OBJECT_W-1 -: LANE_W];
  // An object ray must not overtake its instance-leaf result, which can still
  // wait in the result steer's skid entry for a credit of the same lane.
  assign candidate_sent = candidate_valid && credits[candidate_lane] != 2'd0 && !result_held[candidate_lane];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      send[lane] = candidate_sent && candidate_lane == LANE_W'(lane);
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
    if (landed_valid && !skid_valid) begin
      skid_entry <= landed_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (candidate_valid) begin
      sent_entry <= candidate[OBJECT_W-LANE_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!lane_rst_n[lane]) begin
        obj_valid[lane] <= 1'b0;
        credits[lane] <= OBJ_CREDITS;
      end else begin
        obj_valid[lane] <= send[lane];
        if (send[lane] != obj_credit[lane]) begin
          credits[lane] <= send[lane] ? credits[lane] - 2'd1 : credits[lane] + 2'd1;
        end
      end
    end
  end

  // object-ray bus, shared by the lanes except for valid
  assign {obj_slot, sent_error, obj_ray} = sent_entry;
  // counted only while the lane is out of reset, as dropped transfers are, so that an
  // entry sent in the top's reset is not counted after the counters clear
  assign format_error = sent_error && |(obj_valid & lane_rst_n);

  // the gate request uses the candidate lane without its credit, to keep the port path short
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_active[lane] = (candidate_valid && candidate_lane == LANE_W'(lane)) || credits[lane] != OBJ_CREDITS;
    end
  end

endmodule
