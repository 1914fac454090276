module rtu_lane_in
  import rtu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          res_valid,
  input  logic [SLOT_W-1:0]             res_slot,
  input  logic [1:0]                    res_kind,
  input  logic [CHILDREN-1:0]           res_mask,
  input  logic [CHILDREN*DIST_W-1:0]    res_dist,
  input  logic [CHILDREN*PTR_W-1:0]     res_ptr,
  output logic                          res_credit,

  input  logic                          adm_valid,
  input  logic                          adm_reload,
  input  logic [SLOT_W-1:0]             adm_slot,
  input  logic [RAY_ID_W-1:0]           adm_ray_id,
  input  logic [FLAGS_W-1:0]            adm_flags,
  input  logic [RAY_W-1:0]              adm_ray,
  output logic                          adm_credit,

  input  logic                          obj_valid,
  input  logic [SLOT_W-1:0]             obj_slot,
  input  logic [VEC_W-1:0]              obj_ray,
  output logic                          obj_credit,

  output logic                          arrival_instance,
  output logic [SLOT_W-1:0]             arrival_slot,
  output logic                          result_load,
  output logic [SLOT_W-1:0]             queue_slot,
  output logic                          result_valid,
  output logic [SLOT_W-1:0]             result_slot,
  output logic [1:0]                    result_kind,
  output logic [CHILDREN-1:0]           result_mask,
  output logic [CHILDREN*DIST_W-1:0]    result_dist,
  output logic [CHILDREN*PTR_W-1:0]     result_ptr,
  input  logic                          result_take,

  output logic                          admit_valid,
  output logic                          admit_reload,
  output logic [SLOT_W-1:0]             admit_slot,
  output logic [RAY_ID_W-1:0]           admit_ray_id,
  output logic [FLAGS_W-1:0]            admit_flags,
  output logic [RAY_W-1:0]              admit_ray,
  input  logic                          admit_take,

  output logic                          object_valid,
  output logic [SLOT_W-1:0]             object_slot,
  output logic [VEC_W-1:0]              object_ray,
  input  logic                          object_take,

  output logic                          holding
);

  localparam int RESULT_W = SLOT_W + 2 + CHILDREN + CHILDREN * DIST_W + CHILDREN * PTR_W;
  localparam int ADMIT_W = 1 + SLOT_W + RAY_ID_W + FLAGS_W + RAY_W;
  localparam int OBJECT_W = SLOT_W + VEC_W;

  logic                       queue_valid;
  logic [1:0]                 queue_kind;
  logic [CHILDREN-1:0]        queue_mask;
  logic [CHILDREN*DIST_W-1:0] queue_dist;
  logic [CHILDREN*PTR_W-1:0]  queue_ptr;
  logic [CHILDREN*DIST_W-1:0] clean_queue_dist;
  logic                       queue_holding;
  logic                       admit_holding;
  logic                       object_holding;

  // node results: three queued entries and the head register make the four
  // entries of the buffer; the landing register of each port buffer holds a
  // transfer for one cycle only and adds no entry
  rtu_port_buffer #(
    .WIDTH (RESULT_W),
    .DEPTH (3)
  ) u_result (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (res_valid),
    .in_data    ({res_slot, res_kind, res_mask, res_dist, res_ptr}),
    .head_valid (queue_valid),
    .head_data  ({queue_slot, queue_kind, queue_mask, queue_dist, queue_ptr}),
    .head_take  (result_load),
    .holding    (queue_holding)
  );

  // arrival copy of the result header, so that an object ray can tell its instance leaf is on the way
  logic       arrival_valid;
  logic [1:0] arrival_kind;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= res_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrival_slot <= res_slot;
    arrival_kind <= res_kind;
  end

  assign arrival_instance = arrival_valid && arrival_kind == RES_INSTANCE;

  // the instance id rides in child 1's distance field, so an instance leaf passes raw
  for (genvar i = 0; i < CHILDREN; i++) begin : g_clean
    assign clean_queue_dist[i*DIST_W +: DIST_W] = (queue_kind == RES_INSTANCE) ? queue_dist[i*DIST_W +: DIST_W] : clean_dist(queue_dist[i*DIST_W +: DIST_W]);
  end

  // head register, loaded one cycle ahead of the sort so that the ray table can be read for it
  assign result_load = queue_valid && (!result_valid || result_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (result_load) begin
      result_valid <= 1'b1;
    end else if (result_take) begin
      result_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (result_load) begin
      result_slot <= queue_slot;
      result_kind <= queue_kind;
      result_mask <= queue_mask;
      result_dist <= clean_queue_dist;
      result_ptr <= queue_ptr;
    end
  end

  // admissions and reloads
  rtu_port_buffer #(
    .WIDTH (ADMIT_W),
    .DEPTH (2)
  ) u_admit (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (adm_valid),
    .in_data    ({adm_reload, adm_slot, adm_ray_id, adm_flags, adm_ray}),
    .head_valid (admit_valid),
    .head_data  ({admit_reload, admit_slot, admit_ray_id, admit_flags, admit_ray}),
    .head_take  (admit_take),
    .holding    (admit_holding)
  );

  // object-space rays
  rtu_port_buffer #(
    .WIDTH (OBJECT_W),
    .DEPTH (2)
  ) u_object (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (obj_valid),
    .in_data    ({obj_slot, obj_ray}),
    .head_valid (object_valid),
    .head_data  ({object_slot, object_ray}),
    .head_take  (object_take),
    .holding    (object_holding)
  );

  // credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_credit <= 1'b0;
      adm_credit <= 1'b0;
      obj_credit <= 1'b0;
    end else begin
      res_credit <= result_take && result_valid;
      adm_credit <= admit_take && admit_valid;
      obj_credit <= object_take && object_valid;
    end
  end

  assign holding = queue_holding || result_valid || admit_holding || object_holding || res_credit || adm_credit || obj_credit;

endmodule
