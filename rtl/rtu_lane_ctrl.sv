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
  input  logic [SLOT_W-1:0]         queue_slot,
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

  output logic [SLOT_W-1:0]         proc_slot,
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
  input  logic [SLOTS-1:0]          ready_slots,
  input  logic [SLOTS-1:0]          done_slots,
  input  logic                      occupied,

  output logic                      wr_trav,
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

  output logic                      trav_ce,
  output logic                      trav_we,
  output logic [SLOT_W-1:0]         trav_addr,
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

  // pipeline valids: compare, select, decide, then two cycles to the write-back
  logic v1;
  logic v2;
  logic v3;
  logic wb1;
  logic wb2;
  logic d1;
  logic d2;
  logic d3;
  logic take;
  logic result_drop;

  assign take = read_phase && result_valid;
  assign result_take = take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v1 <= 1'b0;
      v2 <= 1'b0;
      v3 <= 1'b0;
      wb1 <= 1'b0;
      wb2 <= 1'b0;
    end else begin
      v1 <= take;
      v2 <= v1;
      v3 <= v2;
      wb1 <= v3 && !d3;
      wb2 <= wb1;
    end
  end

  // ray-table fields read when the result enters the head register, ahead of the sort
  logic                 s0_wait_res;
  logic                 s0_inside;
  logic [LEVEL_W-1:0]   s0_level;
  logic [INDEX_W-1:0]   s0_sp;
  logic [FILL_W-1:0]    s0_fill;
  logic                 s0_dropped;
  logic                 s0_fresh;
  logic [LEVEL_W-1:0]   s0_inst_level;
  logic [RESTART_W-1:0] s0_restart;

  always_ff @(posedge clk) begin
    if (result_load) begin
      s0_wait_res <= proc_wait_res;
      s0_inside <= proc_inside;
      s0_level <= proc_level;
      s0_sp <= proc_sp;
      s0_fill <= proc_fill;
      s0_dropped <= proc_dropped;
      s0_fresh <= proc_fresh;
      s0_inst_level <= proc_inst_level;
      s0_restart <= proc_restart;
      head_closest_t <= proc_closest_t;
    end
  end

  assign result_drop = take && !s0_wait_res;

  // stage fields, held two cycles each
  logic [SLOT_W-1:0]    s1_slot;
  logic [1:0]           s1_kind;
  logic [LEVEL_W-1:0]   s1_level;
  logic [INDEX_W-1:0]   s1_sp;
  logic [FILL_W-1:0]    s1_fill;
  logic                 s1_dropped;
  logic                 s1_fresh;
  logic                 s1_inside;
  logic [LEVEL_W-1:0]   s1_inst_level;
  logic [RESTART_W-1:0] s1_restart;
  logic [DIST_W-1:0]    s1_first_dist;
  logic [PTR_W-1:0]     s1_first_ptr;
  logic [INST_W-1:0]    s1_instance;

  logic [SLOT_W-1:0]    s2_slot;
  logic [1:0]           s2_kind;
  logic [LEVEL_W-1:0]   s2_level;
  logic [INDEX_W-1:0]   s2_sp;
  logic [FILL_W-1:0]    s2_fill;
  logic                 s2_dropped;
  logic                 s2_inside;
  logic [LEVEL_W-1:0]   s2_inst_level;
  logic [RESTART_W-1:0] s2_restart;
  logic [DIST_W-1:0]    s2_first_dist;
  logic [PTR_W-1:0]     s2_first_ptr;
  logic [INST_W-1:0]    s2_instance;

  logic                 s3_leave;
  logic                 s3_limit;

  // an instance leaf inside an instance is taken as a leaf miss and counted as a drop
  always_ff @(posedge clk) begin
    if (take) begin
      d1 <= !s0_wait_res;
      s1_slot <= result_slot;
      s1_kind <= (result_kind == RES_INSTANCE && s0_inside) ? RES_LEAF_MISS : result_kind;
      s1_level <= s0_level;
      s1_sp <= s0_sp;
      s1_fill <= s0_fill;
      s1_dropped <= s0_dropped;
      s1_fresh <= s0_fresh;
      s1_inside <= s0_inside;
      s1_inst_level <= s0_inst_level;
      s1_restart <= s0_restart;
      s1_first_dist <= result_first_dist;
      s1_first_ptr <= result_first_ptr;
      s1_instance <= result_instance;
    end
  end

  always_ff @(posedge clk) begin
    if (v1) begin
      d2 <= d1;
      s2_slot <= s1_slot;
      s2_kind <= s1_kind;
      s2_level <= s1_level;
      s2_sp <= s1_sp;
      s2_fill <= s1_fill;
      s2_dropped <= s1_dropped;
      s2_inside <= s1_inside;
      s2_inst_level <= s1_inst_level;
      s2_restart <= s1_restart;
      s2_first_dist <= s1_first_dist;
      s2_first_ptr <= s1_first_ptr;
      s2_instance <= s1_instance;
    end
  end

  always_ff @(posedge clk) begin
    if (v2) begin
      d3 <= d2;
      s3_leave <= s2_inside && top_level < s2_inst_level;
      s3_limit <= restart_limit != '0 && s2_restart >= restart_limit;
    end
  end

  assign load_compare = take;
  assign load_select = v1;
  assign load_decide = v2;
  assign load_write = v3;
  assign fresh = s1_fresh;
  assign read_sp = s1_sp;
  assign level = s2_level;
  assign sp = s2_sp;
  assign fill = s2_fill;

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
  logic q_valid;

  assign active = v3 && !d3;
  assign internal = s2_kind == RES_INTERNAL;
  assign hit_taken = s2_kind == RES_LEAF_HIT && first_closer;
  assign terminate = hit_taken && table_flags[0];
  assign descend = internal && !exhausted && !deepest;
  assign overflow_end = internal && !exhausted && deepest;
  assign enter = s2_kind == RES_INSTANCE;
  assign pop_path = !descend && !overflow_end && !enter && !terminate;
  assign empty = s2_fill == '0;
  assign pop = pop_path && !empty;
  assign restart_end = s2_dropped && restart_found && s3_limit;
  assign restart = pop_path && empty && s2_dropped && restart_found && !s3_limit;
  assign finish = terminate || overflow_end || (pop_path && empty && !restart);
  assign incomplete = overflow_end || (pop_path && empty && restart_end);
  assign proceed = descend || pop || restart;
  assign leave = (pop && s3_leave) || (restart && s2_inside);
  assign room = !q_valid;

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
    next_node = s2_first_ptr;
    next_level = s2_level;
    next_sp = s2_sp;
    next_fill = s2_fill;
    next_dropped = s2_dropped;
    if (descend) begin
      next_node = sorted_ptr[position*PTR_W +: PTR_W];
      next_level = child_level;
      next_sp = push_sp;
      next_fill = push_fill;
      next_dropped = s2_dropped || push_overflow;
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
      next_inst = s2_instance;
    end else if (leave) begin
      next_inst = INST_NONE;
    end else begin
      next_inst = table_inst;
    end

    if (restart && s2_restart != '1) begin
      next_restart = s2_restart + 1'b1;
    end else begin
      next_restart = s2_restart;
    end

    next_inside = s2_inside && !leave;
    next_stale = leave || table_stale;
    next_closest_t = hit_taken ? s2_first_dist : table_closest_t;
  end

  // admission sequencing: ray SRAM write in a write phase, table write in the next read phase
  logic admit_busy;
  logic admit_start;
  logic admit_finish;
  logic reload_go;
  logic reload_skip;
  logic object_go;
  logic object_drop;

  // an object ray may overtake its instance-leaf result, so it waits while the slot awaits a result
  logic object_ready;
  logic admit_ready;
  logic object_first;

  assign object_ready = !read_phase && object_valid && object_waiting_obj;
  assign admit_ready = !read_phase && admit_valid && !admit_busy && (!admit_reload || (admit_live && !admit_inside));
  assign object_go = object_ready && (object_first || !admit_ready);
  assign object_drop = !read_phase && object_valid && !object_waiting_obj && !object_waiting_res;
  assign object_take = object_go || object_drop;
  assign admit_start = admit_ready && !admit_reload && !object_go;
  assign reload_go = admit_ready && admit_reload && !object_go;
  assign reload_skip = !read_phase && admit_valid && !admit_busy && admit_reload && !(admit_live && !admit_inside);
  assign admit_finish = read_phase && admit_busy;
  assign admit_take = reload_go || reload_skip || admit_finish;

  // the buffers take turns when both wait
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      object_first <= 1'b0;
    end else if (object_ready && admit_ready) begin
      object_first <= !object_go;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admit_busy <= 1'b0;
    end else if (admit_start) begin
      admit_busy <= 1'b1;
    end else if (admit_finish) begin
      admit_busy <= 1'b0;
    end
  end

  // table write bus: processing in write phases, admission in read phases
  always_comb begin
    if (admit_finish) begin
      wr_trav = 1'b1;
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
      wr_closest_t = admit_ray[RAY_W-1 -: DIST_W];
      wr_closest_prim = '0;
      wr_closest_inst = INST_NONE;
      wr_found = 1'b0;
    end else begin
      wr_trav = active;
      wr_hit = active && hit_taken;
      wr_init = 1'b0;
      wr_slot = s2_slot;
      wr_node = next_node;
      wr_level = next_level;
      wr_sp = next_sp;
      wr_fill = next_fill;
      wr_dropped = next_dropped;
      wr_fresh = 1'b0;
      wr_inst_level = enter ? s2_level : s2_inst_level;
      wr_inst = next_inst;
      wr_restart = next_restart;
      wr_incomplete = incomplete;
      wr_closest_t = s2_first_dist;
      wr_closest_prim = s2_first_ptr[PRIM_W-1:0];
      wr_closest_inst = table_inst;
      wr_found = 1'b1;
    end
  end

  assign wr_tmin = admit_ray[VEC_W +: DIST_W];
  assign wr_flags = admit_flags;
  assign wr_ray_id = admit_ray_id;

  assign pipe_write = active;
  assign pipe_slot = s2_slot;
  assign pipe_to_wait_res = proceed && room;
  assign pipe_to_wait_obj = enter;
  assign pipe_to_done = finish;
  assign pipe_leave = leave;
  assign admit_write = admit_finish;
  assign reload_write = reload_go;
  assign object_write = object_go;

  // ray SRAM reads: the processed ray first, else the lowest READY slot
  logic              pipe_ray;
  logic              ready_issue;
  logic [SLOT_W-1:0] ready_pick;
  logic              ray_pipe;
  logic              ray_ready;
  logic [SLOT_W-1:0] ray_slot;

  logic [SLOTS-1:0] ready_first;
  logic             any_ready;

  rtu_first_one #(
    .WIDTH (SLOTS)
  ) u_ready_pick (
    .bits  (ready_slots),
    .first (ready_first),
    .index (ready_pick),
    .found (any_ready)
  );

  assign pipe_ray = v2 && !d2;
  assign ready_issue = read_phase && !pipe_ray && !q_valid && any_ready;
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

  always_ff @(posedge clk) begin
    if (pipe_ray || ready_issue) begin
      ray_slot <= pipe_ray ? s2_slot : ready_pick;
    end
  end

  assign table_slot = ray_slot;

  assign ray_ce = pipe_ray || ready_issue || object_go || admit_start || reload_go;
  assign ray_we = object_go || admit_start || reload_go;

  always_comb begin
    if (read_phase) begin
      ray_addr = pipe_ray ? s2_slot : ready_pick;
    end else begin
      ray_addr = object_go ? object_slot : admit_slot;
    end
    if (object_go) begin
      ray_wdata = RAY_W'(object_ray);
    end else begin
      ray_wdata = RAY_W'(admit_ray[VEC_W-1:0]);
    end
  end

  // stack and trail SRAMs: read with the compare stage, write five cycles later
  logic [SLOT_W-1:0] wb_slot;

  always_ff @(posedge clk) begin
    if (v3) begin
      wb_slot <= s2_slot;
    end
  end

  assign trav_ce = take || wb2;
  assign trav_we = wb2;
  assign trav_addr = wb2 ? wb_slot : result_slot;

  // step output: port register and one spare entry
  logic              new_valid;
  logic [STEP_W-1:0] new_step;
  logic [STEP_W-1:0] q_step;
  logic              step_free;

  assign new_valid = (active && proceed && room) || ray_ready;

  always_comb begin
    if (ray_pipe) begin
      new_step = {ray_slot, next_node, next_level, next_inside, !next_inside && next_stale, next_inst, table_flags, table_tmin, next_closest_t, ray_rdata};
    end else begin
      new_step = {ray_slot, table_node, table_level, table_inside, !table_inside && table_stale, table_inst, table_flags, table_tmin, table_closest_t, ray_rdata};
    end
  end

  // the grant frees the port register on the edge that ends its cycle, so a lane can issue every two cycles
  assign step_free = !step_valid || step_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      q_valid <= 1'b0;
    end else begin
      step_valid <= !step_free || q_valid || new_valid;
      q_valid <= !step_free && (q_valid || new_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (step_free && (q_valid || new_valid)) begin
      {step_slot, step_node, step_level, step_object, step_world, step_inst, step_flags, step_tmin, step_tmax, step_ray} <= q_valid ? q_step : new_step;
    end
  end

  always_ff @(posedge clk) begin
    if (new_valid && step_valid) begin
      q_step <= new_step;
    end
  end

  // hit output: pick the lowest DONE slot and free it, then read its record when the
  // head register is not using the table port
  logic              hit_pending;
  logic              hit_pick;
  logic              hit_load;
  logic [SLOT_W-1:0] done_pick;
  logic [SLOT_W-1:0] pending_slot;

  logic [SLOTS-1:0] done_first;
  logic             any_done;

  rtu_first_one #(
    .WIDTH (SLOTS)
  ) u_done_pick (
    .bits  (done_slots),
    .first (done_first),
    .index (done_pick),
    .found (any_done)
  );

  assign hit_pick = !hit_valid && !hit_pending && any_done;
  assign hit_load = hit_pending && !result_load;
  assign release_select = hit_pick ? done_first : '0;
  assign proc_slot = result_load ? queue_slot : pending_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_pending <= 1'b0;
      hit_valid <= 1'b0;
    end else begin
      hit_pending <= hit_pick || (hit_pending && result_load);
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

  // drops come from results in read phases and object rays in write phases, so one pulse covers both
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop <= 1'b0;
      busy <= 1'b0;
    end else begin
      drop <= result_drop || (take && result_kind == RES_INSTANCE && s0_inside) || object_drop;
      busy <= occupied || lane_holding || v1 || v2 || v3 || wb1 || wb2 || step_valid || q_valid || hit_valid || hit_pending || admit_busy || drop || bist_active;
    end
  end

endmodule
