module rtu_lane_ctrl
  import rtu_pkg::*;
#(
  localparam int INDEX_W = $clog2(STACK_DEPTH),
  localparam int FILL_W = $clog2(STACK_DEPTH + 1)
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [PTR_W-1:0]          cfg_root,
  input  logic [RESTART_W-1:0]      cfg_restart_limit,
  input  logic                      step_grant,
  input  logic                      hit_grant,
  input  logic                      lane_holding,
  input  logic                      bist_active,

  input  logic                      result_load,
  input  logic                      result_valid,
  input  logic [SLOT_W-1:0]         result_slot,
  input  logic [1:0]                result_kind,
  input  logic [DIST_W-1:0]         result_first_dist,
  input  logic [PTR_W-1:0]          result_first_ptr,
  input  logic [INST_W-1:0]         result_instance,
  output logic                      result_take,

  input  logic                      admit_valid,
  input  logic                      admit_reload,
  input  logic [SLOT_W-1:0]         admit_slot,
  input  logic [RAY_ID_W-1:0]       admit_ray_id,
  input  logic [FLAGS_W-1:0]        admit_flags,
  input  logic [RAY_W-1:0]          admit_ray,
  output logic                      admit_take,

  input  logic                      object_valid,
  input  logic [SLOT_W-1:0]         object_slot,
  input  logic [VEC_W-1:0]          object_ray,
  output logic                      object_take,

  input  logic                      proc_wait_res,
  input  logic                      proc_inside,
  input  logic [LEVEL_W-1:0]        proc_level,
  input  logic [INDEX_W-1:0]        proc_sp,
  input  logic [FILL_W-1:0]         proc_fill,
  input  logic                      proc_dropped,
  input  logic                      proc_fresh,
  input  logic [LEVEL_W-1:0]        proc_inst_level,
  input  logic [RESTART_W-1:0]      proc_restart,
  input  logic [DIST_W-1:0]         proc_closest_t,
  input  logic                      proc_terminate,
  input  logic [INST_W-1:0]         proc_inst,
  output logic [DIST_W-1:0]         head_closest_t,

  output logic [SLOT_W-1:0]         table_slot,
  input  logic [PTR_W-1:0]          table_node,
  input  logic [LEVEL_W-1:0]        table_level,
  input  logic                      table_inside,
  input  logic                      table_stale,
  input  logic [INST_W-1:0]         table_inst,
  input  logic [FLAGS_W-1:0]        table_flags,
  input  logic [DIST_W-1:0]         table_tmin,
  input  logic [DIST_W-1:0]         table_closest_t,

  input  logic                      record_found,
  input  logic                      record_incomplete,
  input  logic [RAY_ID_W-1:0]       record_ray_id,
  input  logic [DIST_W-1:0]         record_t,
  input  logic [PRIM_W-1:0]         record_prim,
  input  logic [INST_W-1:0]         record_inst,

  input  logic                      admit_live,
  input  logic                      admit_inside,
  input  logic                      object_waiting_obj,
  input  logic                      object_waiting_res,
  input  logic                      object_expected,
  input  logic [SLOTS-1:0]          ready_slots,
  input  logic [SLOTS-1:0]          done_slots,
  input  logic                      occupied,

  output logic                      wr_traversal,
  output logic                      wr_hit,
  output logic                      wr_init,
  output logic [SLOT_W-1:0]         wr_slot,
  output logic [PTR_W-1:0]          wr_node,
  output logic [LEVEL_W-1:0]        wr_level,
  output logic [INDEX_W-1:0]        wr_sp,
  output logic [FILL_W-1:0]         wr_fill,
  output logic                      wr_dropped,
  output logic                      wr_fresh,
  output logic [LEVEL_W-1:0]        wr_inst_level,
  output logic [INST_W-1:0]         wr_inst,
  output logic [RESTART_W-1:0]      wr_restart,
  output logic                      wr_incomplete,
  output logic [DIST_W-1:0]         wr_closest_t,
  output logic [PRIM_W-1:0]         wr_closest_prim,
  output logic [INST_W-1:0]         wr_closest_inst,
  output logic                      wr_found,
  output logic [DIST_W-1:0]         wr_tmin,
  output logic [FLAGS_W-1:0]        wr_flags,
  output logic [RAY_ID_W-1:0]       wr_ray_id,

  output logic                      pipe_write,
  output logic [SLOT_W-1:0]         pipe_slot,
  output logic                      pipe_to_wait_res,
  output logic                      pipe_to_wait_obj,
  output logic                      pipe_to_done,
  output logic                      pipe_leave,
  output logic                      result_done,
  output logic                      result_taken,
  output logic                      admit_write,
  output logic                      reload_write,
  output logic                      object_write,
  output logic [SLOTS-1:0]          issue_select,
  output logic [SLOTS-1:0]          release_select,

  output logic                      load_compare,
  output logic                      load_select,
  output logic                      load_decide,
  output logic                      load_write,
  output logic                      fresh,
  output logic [INDEX_W-1:0]        read_sp,
  output logic [LEVEL_W-1:0]        level,
  output logic [INDEX_W-1:0]        sp,
  output logic [FILL_W-1:0]         fill,
  output logic                      descend,
  output logic                      pop,
  output logic                      restart,

  input  logic [CHILDREN*PTR_W-1:0] sorted_ptr,
  input  logic                      first_closer,
  input  logic [2:0]                position,
  input  logic                      exhausted,
  input  logic [LEVEL_W-1:0]        child_level,
  input  logic                      deepest,
  input  logic [LEVEL_W-1:0]        pop_child_level,
  input  logic                      restart_found,
  input  logic [PTR_W-1:0]          top_ptr,
  input  logic [LEVEL_W-1:0]        top_level,
  input  logic [INDEX_W-1:0]        push_sp,
  input  logic [FILL_W-1:0]         push_fill,
  input  logic                      push_overflow,
  input  logic [INDEX_W-1:0]        pop_sp,
  input  logic [FILL_W-1:0]         pop_fill,

  output logic                      stack_trail_ce,
  output logic                      stack_trail_we,
  output logic [SLOT_W-1:0]         stack_trail_addr,
  output logic                      ray_ce,
  output logic                      ray_we,
  output logic [SLOT_W-1:0]         ray_addr,
  output logic [RAY_W-1:0]          ray_wdata,
  input  logic [VEC_W-1:0]          ray_rdata,

  output logic                      step_valid,
  output logic [SLOT_W-1:0]         step_slot,
  output logic [PTR_W-1:0]          step_node,
  output logic [LEVEL_W-1:0]        step_level,
  output logic                      step_object,
  output logic                      step_world,
  output logic [INST_W-1:0]         step_inst,
  output logic [FLAGS_W-1:0]        step_flags,
  output logic [DIST_W-1:0]         step_tmin,
  output logic [DIST_W-1:0]         step_tmax,
  output logic [VEC_W-1:0]          step_ray,

  output logic                      hit_valid,
  output logic [SLOT_W-1:0]         hit_slot,
  output logic                      hit_found,
  output logic                      hit_incomplete,
  output logic [RAY_ID_W-1:0]       hit_ray_id,
  output logic [DIST_W-1:0]         hit_t,
  output logic [PRIM_W-1:0]         hit_prim,
  output logic [INST_W-1:0]         hit_inst,

  output logic                      drop,
  output logic                      busy
);

  localparam int STEP_W = SLOT_W + PTR_W + LEVEL_W + 2 + INST_W + FLAGS_W + 2 * DIST_W + VEC_W;

  // configuration and phase
  logic [PTR_W-1:0]     root;
  logic [RESTART_W-1:0] restart_limit;
  logic                 read_phase;

  always_ff @(posedge clk) begin
    root <= cfg_root;
    restart_limit <= cfg_restart_limit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_phase <= 1'b0;
    end else begin
      read_phase <= !read_phase;
    end
  end

  // pipeline valids
  logic stage1_valid;
  logic stage2_valid;
  logic stage3_valid;
  logic hold_valid;
  logic write_valid;
  logic stage1_drop;
  logic stage2_drop;
  logic stage3_drop;
  logic take;
  logic result_drop;

  assign take = read_phase && result_valid;
  assign result_take = take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      hold_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      stage1_valid <= take;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      hold_valid <= stage3_valid && !stage3_drop;
      write_valid <= hold_valid;
    end
  end

  // ray-table fields read when the result enters the head register, ahead of the sort
  logic                 head_wait_res;
  logic                 head_inside;
  logic [LEVEL_W-1:0]   head_level;
  logic [INDEX_W-1:0]   head_sp;
  logic [FILL_W-1:0]    head_fill;
  logic                 head_dropped;
  logic                 head_fresh;
  logic [LEVEL_W-1:0]   head_inst_level;
  logic [RESTART_W-1:0] head_restart;
  logic                 head_terminate;
  logic [INST_W-1:0]    head_inst;

  always_ff @(posedge clk) begin
    if (result_load) begin
      head_wait_res <= proc_wait_res;
      head_inside <= proc_inside;
      head_level <= proc_level;
      head_sp <= proc_sp;
      head_fill <= proc_fill;
      head_dropped <= proc_dropped;
      head_fresh <= proc_fresh;
      head_inst_level <= proc_inst_level;
      head_restart <= proc_restart;
      head_terminate <= proc_terminate;
      head_inst <= proc_inst;
      head_closest_t <= proc_closest_t;
    end
  end

  assign result_drop = take && !head_wait_res;
  assign result_taken = take && head_wait_res;

  // stage fields, held two cycles each
  logic [SLOT_W-1:0]    stage1_slot;
  logic [1:0]           stage1_kind;
  logic [LEVEL_W-1:0]   stage1_level;
  logic [INDEX_W-1:0]   stage1_sp;
  logic [FILL_W-1:0]    stage1_fill;
  logic                 stage1_dropped;
  logic                 stage1_fresh;
  logic                 stage1_inside;
  logic [LEVEL_W-1:0]   stage1_inst_level;
  logic [RESTART_W-1:0] stage1_restart;
  logic                 stage1_terminate;
  logic [INST_W-1:0]    stage1_inst;
  logic [DIST_W-1:0]    stage1_first_dist;
  logic [PTR_W-1:0]     stage1_first_ptr;
  logic [INST_W-1:0]    stage1_leaf_inst;

  logic [SLOT_W-1:0]    stage2_slot;
  logic [1:0]           stage2_kind;
  logic [LEVEL_W-1:0]   stage2_level;
  logic [INDEX_W-1:0]   stage2_sp;
  logic [FILL_W-1:0]    stage2_fill;
  logic                 stage2_dropped;
  logic                 stage2_inside;
  logic [LEVEL_W-1:0]   stage2_inst_level;
  logic [RESTART_W-1:0] stage2_restart;
  logic                 stage2_terminate;
  logic [INST_W-1:0]    stage2_inst;
  logic [DIST_W-1:0]    stage2_first_dist;
  logic [PTR_W-1:0]     stage2_first_ptr;
  logic [INST_W-1:0]    stage2_leaf_inst;

  logic                 stage3_leave;
  logic                 stage3_limit;

  // an instance leaf inside an instance is taken as a leaf miss and counted as a drop
  always_ff @(posedge clk) begin
    if (take) begin
      stage1_drop <= !head_wait_res;
      stage1_slot <= result_slot;
      stage1_kind <= (result_kind == RES_INSTANCE && head_inside) ? RES_LEAF_MISS : result_kind;
      stage1_level <= head_level;
      stage1_sp <= head_sp;
      stage1_fill <= head_fill;
      stage1_dropped <= head_dropped;
      stage1_fresh <= head_fresh;
      stage1_inside <= head_inside;
      stage1_inst_level <= head_inst_level;
      stage1_restart <= head_restart;
      stage1_terminate <= head_terminate;
      stage1_inst <= head_inst;
      stage1_first_dist <= result_first_dist;
      stage1_first_ptr <= result_first_ptr;
      stage1_leaf_inst <= result_instance;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      stage2_drop <= stage1_drop;
      stage2_slot <= stage1_slot;
      stage2_kind <= stage1_kind;
      stage2_level <= stage1_level;
      stage2_sp <= stage1_sp;
      stage2_fill <= stage1_fill;
      stage2_dropped <= stage1_dropped;
      stage2_inside <= stage1_inside;
      stage2_inst_level <= stage1_inst_level;
      stage2_restart <= stage1_restart;
      stage2_terminate <= stage1_terminate;
      stage2_inst <= stage1_inst;
      stage2_first_dist <= stage1_first_dist;
      stage2_first_ptr <= stage1_first_ptr;
      stage2_leaf_inst <= stage1_leaf_inst;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      stage3_drop <= stage2_drop;
      stage3_leave <= stage2_inside && top_level < stage2_inst_level;
      stage3_limit <= restart_limit != '0 && stage2_restart >= restart_limit;
    end
  end

  assign load_compare = take;
  assign load_select = stage1_valid;
  assign load_decide = stage2_valid;
  assign load_write = stage3_valid;
  assign fresh = stage1_fresh;
  assign read_sp = stage1_sp;
  assign level = stage2_level;
  assign sp = stage2_sp;
  assign fill = stage2_fill;

  // decision
  logic active;
  logic internal;
  logic hit_taken;
  logic terminate;
  logic overflow_end;
  logic enter;
  logic pop_path;
  logic empty;
  logic restart_end;
  logic finish;
  logic incomplete;
  logic proceed;
  logic leave;
  logic room;
  logic spare_valid;

  assign active = stage3_valid && !stage3_drop;
  assign internal = stage2_kind == RES_INTERNAL;
  assign hit_taken = stage2_kind == RES_LEAF_HIT && first_closer;
  assign terminate = hit_taken && stage2_terminate;
  assign descend = internal && !exhausted && !deepest;
  assign overflow_end = internal && !exhausted && deepest;
  assign enter = stage2_kind == RES_INSTANCE;
  assign pop_path = !descend && !overflow_end && !enter && !terminate;
  assign empty = stage2_fill == '0;
  assign pop = pop_path && !empty;
  assign restart_end = stage2_dropped && restart_found && stage3_limit;
  assign restart = pop_path && empty && stage2_dropped && restart_found && !stage3_limit;
  assign finish = terminate || overflow_end || (pop_path && empty && !restart);
  assign incomplete = overflow_end || (pop_path && empty && restart_end);
  assign proceed = descend || pop || restart;
  assign leave = (pop && stage3_leave) || (restart && stage2_inside);
  assign room = !spare_valid;

  logic [PTR_W-1:0]     next_node;
  logic [LEVEL_W-1:0]   next_level;
  logic [INDEX_W-1:0]   next_sp;
  logic [FILL_W-1:0]    next_fill;
  logic                 next_dropped;
  logic [INST_W-1:0]    next_inst;
  logic [RESTART_W-1:0] next_restart;
  logic                 next_inside;
  logic                 next_stale;
  logic [DIST_W-1:0]    next_closest_t;

  always_comb begin
    next_node = stage2_first_ptr;
    next_level = stage2_level;
    next_sp = stage2_sp;
    next_fill = stage2_fill;
    next_dropped = stage2_dropped;
    if (descend) begin
      next_node = sorted_ptr[position*PTR_W +: PTR_W];
      next_level = child_level;
      next_sp = push_sp;
      next_fill = push_fill;
      next_dropped = stage2_dropped || push_overflow;
    end else if (pop) begin
      next_node = top_ptr;
      next_level = pop_child_level;
      next_sp = pop_sp;
      next_fill = pop_fill;
    end else if (restart) begin
      next_node = root;
      next_level = '0;
      next_fill = '0;
      next_dropped = 1'b0;
    end

    if (enter) begin
      next_inst = stage2_leaf_inst;
    end else if (leave) begin
      next_inst = INST_NONE;
    end else begin
      next_inst = stage2_inst;
    end

    if (restart && stage2_restart != '1) begin
      next_restart = stage2_restart + 1'b1;
    end else begin
      next_restart = stage2_restart;
    end

    next_inside = stage2_inside && !leave;
    next_stale = leave || table_stale;
    next_closest_t = hit_taken ? stage2_first_dist : table_closest_t;
  end

  // ray SRAM writers: the buffer heads are checked in a read phase and written in the next
  // write phase, so the table checks stay off the SRAM input paths
  logic admit_busy;
  logic admit_start;
  logic admit_finish;
  logic reload_go;
  logic reload_skip;
  logic object_go;
  logic object_drop;
  logic object_ready;
  logic admit_ready;
  logic object_first;
  logic object_choice;
  logic admit_choice;
  logic object_go_next;
  logic admit_go_next;

  // an object ray can overtake its instance leaf inside the lane, so it waits while that
  // result is on its way, and any other object ray for a slot not waiting for one is dropped
  assign object_ready = object_valid && object_waiting_obj;
  assign admit_ready = admit_valid && !admit_busy && (!admit_reload || (admit_live && !admit_inside));
  assign object_go_next = object_ready && (object_first || !admit_ready);
  assign admit_go_next = admit_ready && !object_go_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      object_choice <= 1'b0;
      object_drop <= 1'b0;
      admit_choice <= 1'b0;
      reload_skip <= 1'b0;
    end else if (read_phase) begin
      object_choice <= object_go_next;
      object_drop <= object_valid && !object_waiting_obj && !(object_waiting_res && object_expected);
      admit_choice <= admit_go_next;
      reload_skip <= admit_valid && !admit_busy && admit_reload && !(admit_live && !admit_inside);
    end else begin
      object_choice <= 1'b0;
      object_drop <= 1'b0;
      admit_choice <= 1'b0;
      reload_skip <= 1'b0;
    end
  end

  assign object_go = object_choice;
  assign object_take = object_go || object_drop;
  assign admit_start = admit_choice && !admit_reload;
  assign reload_go = admit_choice && admit_reload;
  assign admit_finish = admit_busy;
  assign admit_take = reload_go || reload_skip || admit_finish;

  // the buffers take turns when both wait
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      object_first <= 1'b0;
    end else if (read_phase && object_ready && admit_ready) begin
      object_first <= !object_go_next;
    end
  end

  // the table write of an admission follows its SRAM write, in the next read phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admit_busy <= 1'b0;
    end else begin
      admit_busy <= admit_start;
    end
  end

  // table write bus: processing in write phases, admission in read phases
  logic [DIST_W-1:0] admit_tmax;
  logic [VEC_W-1:0]  admit_vector;
  logic [PRIM_W-1:0] stage2_prim;

  assign admit_tmax = admit_ray[RAY_W-1 -: DIST_W];
  assign admit_vector = admit_ray[VEC_W-1:0];
  assign stage2_prim = stage2_first_ptr[PRIM_W-1:0];

  always_comb begin
    if (admit_finish) begin
      wr_traversal = 1'b1;
      wr_hit = 1'b1;
      wr_init = 1'b1;
      wr_slot = admit_slot;
      wr_node = root;
      wr_level = '0;
      wr_sp = '0;
      wr_fill = '0;
      wr_dropped = 1'b0;
      wr_fresh = 1'b1;
      wr_inst_level = '0;
      wr_inst = INST_NONE;
      wr_restart = '0;
      wr_incomplete = 1'b0;
      wr_closest_t = admit_tmax;
      wr_closest_prim = '0;
      wr_closest_inst = INST_NONE;
      wr_found = 1'b0;
    end else begin
      wr_traversal = active;
      wr_hit = active && hit_taken;
      wr_init = 1'b0;
      wr_slot = stage2_slot;
      wr_node = next_node;
      wr_level = next_level;
      wr_sp = next_sp;
      wr_fill = next_fill;
      wr_dropped = next_dropped;
      wr_fresh = 1'b0;
      wr_inst_level = enter ? stage2_level : stage2_inst_level;
      wr_inst = next_inst;
      wr_restart = next_restart;
      wr_incomplete = incomplete;
      wr_closest_t = stage2_first_dist;
      wr_closest_prim = stage2_prim;
      wr_closest_inst = stage2_inst;
      wr_found = 1'b1;
    end
  end

  assign wr_tmin = admit_ray[VEC_W +: DIST_W];
  assign wr_flags = admit_flags;
  assign wr_ray_id = admit_ray_id;

  assign pipe_write = active;
  assign pipe_slot = stage2_slot;
  assign pipe_to_wait_res = proceed && room;
  assign pipe_to_wait_obj = enter;
  assign pipe_to_done = finish;
  assign pipe_leave = leave;
  assign result_done = stage3_valid;
  assign admit_write = admit_finish;
  assign reload_write = reload_go;
  assign object_write = object_go;

  // ray SRAM reads: the processed ray first, else the next READY slot in turn
  logic              pipe_ray;
  logic              ready_issue;
  logic [SLOT_W-1:0] ready_pick;
  logic              ray_pipe;
  logic              ray_ready;

  logic [SLOTS-1:0]  ready_first;
  logic              any_ready;
  logic [SLOTS-1:0]  after_last;
  logic [SLOTS-1:0]  low_first;
  logic [SLOT_W-1:0] low_pick;
  logic [SLOTS-1:0]  turn_first;
  logic [SLOT_W-1:0] turn_pick;
  logic              turn_any;
  logic [SLOTS-1:0]  next_ready_first;
  logic [SLOT_W-1:0] next_ready_pick;
  logic              next_any_ready;

  // Ready slots take turns: the pick is the lowest READY slot above the slot last issued,
  // else the lowest READY slot. Picks are registered: a picked slot keeps its state until
  // the pick is used, and a slot that changes state meanwhile is taken at a later pick.
  rtu_first_one #(
    .WIDTH (SLOTS)
  ) u_ready_pick (
    .bits  (ready_slots),
    .first (low_first),
    .index (low_pick),
    .found (next_any_ready)
  );

  rtu_first_one #(
    .WIDTH (SLOTS)
  ) u_turn_pick (
    .bits  (ready_slots & after_last),
    .first (turn_first),
    .index (turn_pick),
    .found (turn_any)
  );

  assign next_ready_first = turn_any ? turn_first : low_first;
  assign next_ready_pick = turn_any ? turn_pick : low_pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      any_ready <= 1'b0;
    end else begin
      any_ready <= next_any_ready;
    end
  end

  always_ff @(posedge clk) begin
    ready_first <= next_ready_first;
    ready_pick <= next_ready_pick;
  end

  // the slots above the one last issued from the ready pick
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!rst_n) begin
        after_last[s] <= 1'b0;
      end else if (ready_issue) begin
        after_last[s] <= SLOT_W'(s) > ready_pick;
      end
    end
  end

  assign pipe_ray = stage2_valid && !stage2_drop;
  assign ready_issue = read_phase && !pipe_ray && !spare_valid && any_ready;
  assign issue_select = ready_issue ? ready_first : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ray_pipe <= 1'b0;
      ray_ready <= 1'b0;
    end else begin
      ray_pipe <= pipe_ray;
      ray_ready <= ready_issue;
    end
  end

  assign ray_ce = pipe_ray || ready_issue || object_go || admit_start || reload_go;
  assign ray_we = object_go || admit_start || reload_go;

  always_comb begin
    if (read_phase) begin
      ray_addr = pipe_ray ? stage2_slot : ready_pick;
    end else begin
      ray_addr = object_go ? object_slot : admit_slot;
    end
    if (object_go) begin
      ray_wdata = RAY_W'(object_ray);
    end else begin
      ray_wdata = RAY_W'(admit_vector);
    end
  end

  // stack and trail SRAM port
  logic [SLOT_W-1:0] write_slot;

  always_ff @(posedge clk) begin
    if (stage3_valid) begin
      write_slot <= stage2_slot;
    end
  end

  assign stack_trail_ce = take || write_valid;
  assign stack_trail_we = write_valid;
  assign stack_trail_addr = write_valid ? write_slot : result_slot;

  // step output: port register and one spare entry
  logic              new_valid;
  logic [STEP_W-1:0] new_step;
  logic [STEP_W-1:0] spare_step;
  logic              step_free;

  assign new_valid = (active && proceed && room) || ray_ready;

  always_comb begin
    if (ray_pipe) begin
      new_step = {table_slot, next_node, next_level, next_inside, !next_inside && next_stale, next_inst, table_flags, table_tmin, next_closest_t, ray_rdata};
    end else begin
      new_step = {table_slot, table_node, table_level, table_inside, !table_inside && table_stale, table_inst, table_flags, table_tmin, table_closest_t, ray_rdata};
    end
  end

  // step_grant drives the port register enable without a register, because the top may grant
  // this lane again two cycles after its last grant
  assign step_free = !step_valid || step_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      step_valid <= !step_free || spare_valid || new_valid;
      spare_valid <= !step_free && (spare_valid || new_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (step_free && (spare_valid || new_valid)) begin
      {step_slot, step_node, step_level, step_object, step_world, step_inst, step_flags, step_tmin, step_tmax, step_ray} <= spare_valid ? spare_step : new_step;
    end
  end

  always_ff @(posedge clk) begin
    if (new_valid && step_valid) begin
      spare_step <= new_step;
    end
  end

  // hit output: pick a DONE slot in turn and free it, then read its record through the
  // step port of the table, which steps use only in write phases
  logic              hit_pending;
  logic              hit_pick;
  logic              hit_load;
  logic [SLOT_W-1:0] done_pick;
  logic [SLOT_W-1:0] pending_slot;

  logic [SLOTS-1:0]  done_first;
  logic              any_done;
  logic [SLOTS-1:0]  after_released;
  logic [SLOTS-1:0]  low_done_first;
  logic [SLOT_W-1:0] low_done_pick;
  logic [SLOTS-1:0]  turn_done_first;
  logic [SLOT_W-1:0] turn_done_pick;
  logic              turn_any_done;
  logic [SLOTS-1:0]  next_done_first;
  logic [SLOT_W-1:0] next_done_pick;
  logic              next_any_done;

  // DONE slots take turns as ready slots do: the lowest DONE slot above the slot last
  // released, else the lowest DONE slot
  rtu_first_one #(
    .WIDTH (SLOTS)
  ) u_done_pick (
    .bits  (done_slots),
    .first (low_done_first),
    .index (low_done_pick),
    .found (next_any_done)
  );

  rtu_first_one #(
    .WIDTH (SLOTS)
  ) u_turn_done_pick (
    .bits  (done_slots & after_released),
    .first (turn_done_first),
    .index (turn_done_pick),
    .found (turn_any_done)
  );

  assign next_done_first = turn_any_done ? turn_done_first : low_done_first;
  assign next_done_pick = turn_any_done ? turn_done_pick : low_done_pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      any_done <= 1'b0;
    end else begin
      any_done <= next_any_done;
    end
  end

  always_ff @(posedge clk) begin
    done_first <= next_done_first;
    done_pick <= next_done_pick;
  end

  // the slots above the one last released
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!rst_n) begin
        after_released[s] <= 1'b0;
      end else if (hit_pick) begin
        after_released[s] <= SLOT_W'(s) > done_pick;
      end
    end
  end

  assign hit_pick = !hit_valid && !hit_pending && any_done;
  assign hit_load = hit_pending && read_phase;
  assign release_select = hit_pick ? done_first : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_pending <= 1'b0;
      hit_valid <= 1'b0;
    end else begin
      hit_pending <= hit_pick || (hit_pending && !read_phase);
      hit_valid <= hit_load || (hit_valid && !hit_grant);
    end
  end

  always_ff @(posedge clk) begin
    if (hit_pick) begin
      pending_slot <= done_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (hit_load) begin
      hit_slot <= pending_slot;
      hit_found <= record_found;
      hit_incomplete <= record_incomplete;
      hit_ray_id <= record_ray_id;
      hit_t <= record_t;
      hit_prim <= record_prim;
      hit_inst <= record_inst;
    end
  end

  // the step port address is registered: the ray read in a read phase, then the pending
  // hit record in the next read phase
  always_ff @(posedge clk) begin
    if (read_phase) begin
      table_slot <= pipe_ray ? stage2_slot : ready_pick;
    end else begin
      table_slot <= hit_pick ? done_pick : pending_slot;
    end
  end

  // drops come from results in read phases and object rays in write phases, so one pulse covers both
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop <= 1'b0;
      busy <= 1'b0;
    end else begin
      drop <= result_drop || (take && result_kind == RES_INSTANCE && head_inside) || object_drop;
      busy <= occupied || lane_holding || stage1_valid || stage2_valid || stage3_valid || hold_valid || write_valid || step_valid || spare_valid || hit_valid || hit_pending || admit_busy || drop || bist_active;
    end
  end

endmodule
