module rtu_ray_table
  import rtu_pkg::*;
#(
  localparam int INDEX_W = $clog2(STACK_DEPTH),
  localparam int FILL_W = $clog2(STACK_DEPTH + 1)
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   wr_traversal,
  input  logic                   wr_hit,
  input  logic                   wr_init,
  input  logic [SLOT_W-1:0]      wr_slot,
  input  logic [PTR_W-1:0]       wr_node,
  input  logic [LEVEL_W-1:0]     wr_level,
  input  logic [INDEX_W-1:0]     wr_sp,
  input  logic [FILL_W-1:0]      wr_fill,
  input  logic                   wr_dropped,
  input  logic                   wr_fresh,
  input  logic [LEVEL_W-1:0]     wr_inst_level,
  input  logic [INST_W-1:0]      wr_inst,
  input  logic [RESTART_W-1:0]   wr_restart,
  input  logic                   wr_incomplete,
  input  logic [DIST_W-1:0]      wr_closest_t,
  input  logic [PRIM_W-1:0]      wr_closest_prim,
  input  logic [INST_W-1:0]      wr_closest_inst,
  input  logic                   wr_found,
  input  logic [DIST_W-1:0]      wr_tmin,
  input  logic [FLAGS_W-1:0]     wr_flags,
  input  logic [RAY_ID_W-1:0]    wr_ray_id,

  input  logic                   pipe_write,
  input  logic [SLOT_W-1:0]      pipe_slot,
  input  logic                   pipe_to_wait_res,
  input  logic                   pipe_to_wait_obj,
  input  logic                   pipe_to_done,
  input  logic                   pipe_leave,
  input  logic                   admit_write,
  input  logic                   reload_write,
  input  logic [SLOT_W-1:0]      admit_slot,
  input  logic                   object_write,
  input  logic [SLOT_W-1:0]      object_slot,
  input  logic                   arrival_instance,
  input  logic [SLOT_W-1:0]      arrival_slot,
  input  logic                   result_done,
  input  logic                   result_taken,
  input  logic [SLOT_W-1:0]      taken_slot,
  input  logic [SLOTS-1:0]       issue_select,
  input  logic [SLOTS-1:0]       release_select,

  input  logic [SLOT_W-1:0]      proc_slot,
  output logic                   proc_wait_res,
  output logic                   proc_inside,
  output logic [LEVEL_W-1:0]     proc_level,
  output logic [INDEX_W-1:0]     proc_sp,
  output logic [FILL_W-1:0]      proc_fill,
  output logic                   proc_dropped,
  output logic                   proc_fresh,
  output logic [LEVEL_W-1:0]     proc_inst_level,
  output logic [RESTART_W-1:0]   proc_restart,
  output logic [DIST_W-1:0]      proc_closest_t,
  output logic                   proc_terminate,
  output logic [INST_W-1:0]      proc_inst,

  input  logic [SLOT_W-1:0]      step_slot,
  output logic [PTR_W-1:0]       step_node,
  output logic [LEVEL_W-1:0]     step_level,
  output logic                   step_inside,
  output logic                   step_stale,
  output logic [INST_W-1:0]      step_inst,
  output logic [FLAGS_W-1:0]     step_flags,
  output logic [DIST_W-1:0]      step_tmin,
  output logic [DIST_W-1:0]      step_closest_t,

  output logic                   record_found,
  output logic                   record_incomplete,
  output logic [RAY_ID_W-1:0]    record_ray_id,
  output logic [DIST_W-1:0]      record_t,
  output logic [PRIM_W-1:0]      record_prim,
  output logic [INST_W-1:0]      record_inst,

  output logic                   admit_live,
  output logic                   admit_inside,
  output logic                   object_waiting_obj,
  output logic                   object_waiting_res,
  output logic                   object_expected,

  output logic [SLOTS-1:0]       ready_slots,
  output logic [SLOTS-1:0]       done_slots,
  output logic                   occupied
);

  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] READY = 3'd1;
  localparam logic [2:0] WAIT_RES = 3'd2;
  localparam logic [2:0] WAIT_OBJ = 3'd3;
  localparam logic [2:0] DONE = 3'd4;
  // the slot's result has entered the lane pipeline and is not yet decided
  localparam logic [2:0] PROC = 3'd5;

  logic [2:0]           state [SLOTS];
  logic                 in_instance [SLOTS];
  logic                 stale [SLOTS];
  logic [SLOTS-1:0]     leaf_pending;

  logic [PTR_W-1:0]     node [SLOTS];
  logic [LEVEL_W-1:0]   level [SLOTS];
  logic [INDEX_W-1:0]   sp [SLOTS];
  logic [FILL_W-1:0]    fill [SLOTS];
  logic                 dropped [SLOTS];
  logic                 fresh [SLOTS];
  logic [LEVEL_W-1:0]   inst_level [SLOTS];
  logic [INST_W-1:0]    inst [SLOTS];
  logic [RESTART_W-1:0] restart [SLOTS];
  logic                 incomplete [SLOTS];

  logic [DIST_W-1:0]    closest_t [SLOTS];
  logic [PRIM_W-1:0]    closest_prim [SLOTS];
  logic [INST_W-1:0]    closest_inst [SLOTS];
  logic                 found [SLOTS];

  logic [DIST_W-1:0]    tmin [SLOTS];
  logic [FLAGS_W-1:0]   flags [SLOTS];
  logic [RAY_ID_W-1:0]  ray_id [SLOTS];

  logic [2:0]           pipe_state;
  logic [SLOTS-1:0]     terminate_flag;
  logic [SLOTS-1:0]     live_slots;

  // a proceeding ray that found the step output full stays READY
  always_comb begin
    if (pipe_to_done) begin
      pipe_state = DONE;
    end else if (pipe_to_wait_obj) begin
      pipe_state = WAIT_OBJ;
    end else if (pipe_to_wait_res) begin
      pipe_state = WAIT_RES;
    end else begin
      pipe_state = READY;
    end
  end

  // slot state
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!rst_n) begin
        state[s] <= FREE;
      end else if (pipe_write && pipe_slot == SLOT_W'(s)) begin
        state[s] <= pipe_state;
      end else if (object_write && object_slot == SLOT_W'(s)) begin
        state[s] <= READY;
      end else if (admit_write && admit_slot == SLOT_W'(s)) begin
        state[s] <= READY;
      end else if (issue_select[s]) begin
        state[s] <= WAIT_RES;
      end else if (release_select[s]) begin
        state[s] <= FREE;
      end else if (result_taken && taken_slot == SLOT_W'(s)) begin
        state[s] <= PROC;
      end
    end
  end

  // instance leaf on its way through the result path, from arrival to decision
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!rst_n) begin
        leaf_pending[s] <= 1'b0;
      end else if (arrival_instance && arrival_slot == SLOT_W'(s)) begin
        leaf_pending[s] <= 1'b1;
      end else if (result_done && pipe_slot == SLOT_W'(s)) begin
        leaf_pending[s] <= 1'b0;
      end
    end
  end

  // instance flags
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (pipe_write && pipe_leave && pipe_slot == SLOT_W'(s)) begin
        in_instance[s] <= 1'b0;
        stale[s] <= 1'b1;
      end else if (object_write && object_slot == SLOT_W'(s)) begin
        in_instance[s] <= 1'b1;
        stale[s] <= 1'b0;
      end else if (admit_write && admit_slot == SLOT_W'(s)) begin
        in_instance[s] <= 1'b0;
        stale[s] <= 1'b0;
      end else if (reload_write && admit_slot == SLOT_W'(s)) begin
        stale[s] <= 1'b0;
      end
    end
  end

  // traversal fields
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (wr_traversal && wr_slot == SLOT_W'(s)) begin
        node[s] <= wr_node;
        level[s] <= wr_level;
        sp[s] <= wr_sp;
        fill[s] <= wr_fill;
        dropped[s] <= wr_dropped;
        fresh[s] <= wr_fresh;
        inst_level[s] <= wr_inst_level;
        inst[s] <= wr_inst;
        restart[s] <= wr_restart;
        incomplete[s] <= wr_incomplete;
      end
    end
  end

  // closest hit
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (wr_hit && wr_slot == SLOT_W'(s)) begin
        closest_t[s] <= wr_closest_t;
        closest_prim[s] <= wr_closest_prim;
        closest_inst[s] <= wr_closest_inst;
        found[s] <= wr_found;
      end
    end
  end

  // fields set at admission only
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (wr_init && wr_slot == SLOT_W'(s)) begin
        tmin[s] <= wr_tmin;
        flags[s] <= wr_flags;
        ray_id[s] <= wr_ray_id;
      end
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_flag
    assign terminate_flag[s] = flags[s][0];
  end

  // read ports as one-hot AND-OR trees, which map to far fewer cells than index muxes
  logic [SLOTS-1:0] proc_select;
  logic [SLOTS-1:0] step_select;
  logic             proc_taken;

  // a result loaded at the edge that takes an earlier result for the same slot finds the
  // slot still in WAIT_RES, so that take counts as the slot leaving WAIT_RES
  assign proc_taken = result_taken && taken_slot == proc_slot;

  always_comb begin
    proc_wait_res = 1'b0;
    proc_inside = 1'b0;
    proc_level = '0;
    proc_sp = '0;
    proc_fill = '0;
    proc_dropped = 1'b0;
    proc_fresh = 1'b0;
    proc_inst_level = '0;
    proc_restart = '0;
    proc_closest_t = '0;
    proc_terminate = 1'b0;
    proc_inst = '0;
    for (int s = 0; s < SLOTS; s++) begin
      proc_select[s] = proc_slot == SLOT_W'(s);
      proc_wait_res = proc_wait_res | (proc_select[s] && state[s] == WAIT_RES && !proc_taken);
      proc_inside = proc_inside | (proc_select[s] && in_instance[s]);
      proc_level = proc_level | ({LEVEL_W{proc_select[s]}} & level[s]);
      proc_sp = proc_sp | ({INDEX_W{proc_select[s]}} & sp[s]);
      proc_fill = proc_fill | ({FILL_W{proc_select[s]}} & fill[s]);
      proc_dropped = proc_dropped | (proc_select[s] && dropped[s]);
      proc_fresh = proc_fresh | (proc_select[s] && fresh[s]);
      proc_inst_level = proc_inst_level | ({LEVEL_W{proc_select[s]}} & inst_level[s]);
      proc_restart = proc_restart | ({RESTART_W{proc_select[s]}} & restart[s]);
      proc_closest_t = proc_closest_t | ({DIST_W{proc_select[s]}} & closest_t[s]);
      proc_terminate = proc_terminate | (proc_select[s] && terminate_flag[s]);
      proc_inst = proc_inst | ({INST_W{proc_select[s]}} & inst[s]);
    end
  end

  assign record_t = step_closest_t;

  always_comb begin
    step_node = '0;
    step_level = '0;
    step_inside = 1'b0;
    step_stale = 1'b0;
    step_inst = '0;
    step_flags = '0;
    step_tmin = '0;
    step_closest_t = '0;
    record_found = 1'b0;
    record_incomplete = 1'b0;
    record_ray_id = '0;
    record_prim = '0;
    record_inst = '0;
    for (int s = 0; s < SLOTS; s++) begin
      step_select[s] = step_slot == SLOT_W'(s);
      step_node = step_node | ({PTR_W{step_select[s]}} & node[s]);
      step_level = step_level | ({LEVEL_W{step_select[s]}} & level[s]);
      step_inside = step_inside | (step_select[s] && in_instance[s]);
      step_stale = step_stale | (step_select[s] && stale[s]);
      step_inst = step_inst | ({INST_W{step_select[s]}} & inst[s]);
      step_flags = step_flags | ({FLAGS_W{step_select[s]}} & flags[s]);
      step_tmin = step_tmin | ({DIST_W{step_select[s]}} & tmin[s]);
      step_closest_t = step_closest_t | ({DIST_W{step_select[s]}} & closest_t[s]);
      record_found = record_found | (step_select[s] && found[s]);
      record_incomplete = record_incomplete | (step_select[s] && incomplete[s]);
      record_ray_id = record_ray_id | ({RAY_ID_W{step_select[s]}} & ray_id[s]);
      record_prim = record_prim | ({PRIM_W{step_select[s]}} & closest_prim[s]);
      record_inst = record_inst | ({INST_W{step_select[s]}} & closest_inst[s]);
    end
  end

  // checks for the ray SRAM writers
  assign admit_live = state[admit_slot] != FREE;
  assign admit_inside = in_instance[admit_slot];
  assign object_waiting_obj = state[object_slot] == WAIT_OBJ;
  assign object_waiting_res = state[object_slot] == WAIT_RES || state[object_slot] == PROC;
  assign object_expected = leaf_pending[object_slot] || (arrival_instance && arrival_slot == object_slot);

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      ready_slots[s] = state[s] == READY;
      done_slots[s] = state[s] == DONE;
      live_slots[s] = state[s] != FREE;
    end
  end

  assign occupied = |live_slots;

endmodule
