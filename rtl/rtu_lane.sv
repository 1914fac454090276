module rtu_lane
  import rtu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                          scan_en,
  input  logic [LANE_SCAN_CHAINS-1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [LANE_SCAN_CHAINS-1:0]   scan_out,

  input  logic [PTR_W-1:0]              cfg_root,
  input  logic [RESTART_W-1:0]          cfg_restart_limit,

  input  logic                          adm_valid,
  input  logic                          adm_reload,
  input  logic [SLOT_W-1:0]             adm_slot,
  input  logic [RAY_ID_W-1:0]           adm_ray_id,
  input  logic [FLAGS_W-1:0]            adm_flags,
  input  logic [RAY_W-1:0]              adm_ray,
  output logic                          adm_credit,

  input  logic                          res_valid,
  input  logic [SLOT_W-1:0]             res_slot,
  input  logic [1:0]                    res_kind,
  input  logic [CHILDREN-1:0]           res_mask,
  input  logic [CHILDREN*DIST_W-1:0]    res_dist,
  input  logic [CHILDREN*PTR_W-1:0]     res_ptr,
  output logic                          res_credit,

  input  logic                          obj_valid,
  input  logic [SLOT_W-1:0]             obj_slot,
  input  logic [VEC_W-1:0]              obj_ray,
  output logic                          obj_credit,

  output logic                          step_valid,
  output logic [SLOT_W-1:0]             step_slot,
  output logic [PTR_W-1:0]              step_node,
  output logic [LEVEL_W-1:0]            step_level,
  output logic                          step_object,
  output logic                          step_world,
  output logic [INST_W-1:0]             step_inst,
  output logic [FLAGS_W-1:0]            step_flags,
  output logic [DIST_W-1:0]             step_tmin,
  output logic [DIST_W-1:0]             step_tmax,
  output logic [VEC_W-1:0]              step_ray,
  input  logic                          step_grant,

  output logic                          hit_valid,
  output logic [SLOT_W-1:0]             hit_slot,
  output logic                          hit_found,
  output logic                          hit_incomplete,
  output logic [RAY_ID_W-1:0]           hit_ray_id,
  output logic [DIST_W-1:0]             hit_t,
  output logic [PRIM_W-1:0]             hit_prim,
  output logic [INST_W-1:0]             hit_inst,
  input  logic                          hit_grant,

  output logic                          drop,
  output logic                          busy,

  input  logic                          bist_en,
  input  logic                          bist_we,
  input  logic [SLOT_W-1:0]             bist_addr,
  input  logic                          bist_data,
  input  logic                          bist_cmp,
  output logic [2:0]                    bist_fail
);

  localparam int INDEX_W = $clog2(STACK_DEPTH);
  localparam int FILL_W = $clog2(STACK_DEPTH + 1);

  // scan insertion replaces these
  assign scan_out = '0;

  // input buffers
  logic                       arrival_instance;
  logic [SLOT_W-1:0]          arrival_slot;
  logic                       result_load;
  logic [SLOT_W-1:0]          queue_slot;
  logic                       result_valid;
  logic [SLOT_W-1:0]          result_slot;
  logic [1:0]                 result_kind;
  logic [CHILDREN-1:0]        result_mask;
  logic [CHILDREN*DIST_W-1:0] result_dist;
  logic [CHILDREN*PTR_W-1:0]  result_ptr;
  logic                       result_take;
  logic                       admit_valid;
  logic                       admit_reload;
  logic [SLOT_W-1:0]          admit_slot;
  logic [RAY_ID_W-1:0]        admit_ray_id;
  logic [FLAGS_W-1:0]         admit_flags;
  logic [RAY_W-1:0]           admit_ray;
  logic                       admit_take;
  logic                       object_valid;
  logic [SLOT_W-1:0]          object_slot;
  logic [VEC_W-1:0]           object_ray;
  logic                       object_take;
  logic                       lane_holding;

  // The lane registers its reset once, so that the reset leaves the lane's
  // port in one flip-flop and reaches the lane's registers from inside.
  logic lane_rst_q;

  always_ff @(posedge clk) begin
    lane_rst_q <= rst_n;
  end

  rtu_lane_in u_in (
    .clk              (clk),
    .rst_n            (lane_rst_q),
    .res_valid        (res_valid),
    .res_slot         (res_slot),
    .res_kind         (res_kind),
    .res_mask         (res_mask),
    .res_dist         (res_dist),
    .res_ptr          (res_ptr),
    .res_credit       (res_credit),
    .adm_valid        (adm_valid),
    .adm_reload       (adm_reload),
    .adm_slot         (adm_slot),
    .adm_ray_id       (adm_ray_id),
    .adm_flags        (adm_flags),
    .adm_ray          (adm_ray),
    .adm_credit       (adm_credit),
    .obj_valid        (obj_valid),
    .obj_slot         (obj_slot),
    .obj_ray          (obj_ray),
    .obj_credit       (obj_credit),
    .arrival_instance (arrival_instance),
    .arrival_slot     (arrival_slot),
    .result_load      (result_load),
    .queue_slot       (queue_slot),
    .result_valid     (result_valid),
    .result_slot      (result_slot),
    .result_kind      (result_kind),
    .result_mask      (result_mask),
    .result_dist      (result_dist),
    .result_ptr       (result_ptr),
    .result_take      (result_take),
    .admit_valid      (admit_valid),
    .admit_reload     (admit_reload),
    .admit_slot       (admit_slot),
    .admit_ray_id     (admit_ray_id),
    .admit_flags      (admit_flags),
    .admit_ray        (admit_ray),
    .admit_take       (admit_take),
    .object_valid     (object_valid),
    .object_slot      (object_slot),
    .object_ray       (object_ray),
    .object_take      (object_take),
    .holding          (lane_holding)
  );

  // BIST port registers and read compare
  logic              bist_active;
  logic              bist_write;
  logic [SLOT_W-1:0] bist_index;
  logic              bist_value;
  logic              bist_check;
  logic              bist_was_active;
  logic              check_pending;
  logic              check_value;
  logic [RAY_W-1:0]  stack_rdata;
  logic [RAY_W-1:0]  trail_rdata;
  logic [RAY_W-1:0]  ray_rdata;

  always_ff @(posedge clk) begin
    if (!lane_rst_q) begin
      bist_active <= 1'b0;
      bist_check <= 1'b0;
      bist_was_active <= 1'b0;
      check_pending <= 1'b0;
    end else begin
      bist_active <= bist_en;
      bist_check <= bist_cmp;
      bist_was_active <= bist_active;
      check_pending <= bist_check;
    end
  end

  always_ff @(posedge clk) begin
    bist_write <= bist_we;
    bist_index <= bist_addr;
    bist_value <= bist_data;
    check_value <= bist_value;
  end

  // fail flags clear on the first BIST cycle and stay set to the next run
  always_ff @(posedge clk) begin
    if (!lane_rst_q) begin
      bist_fail <= '0;
    end else if (bist_active && !bist_was_active) begin
      bist_fail <= '0;
    end else if (check_pending) begin
      if (stack_rdata != {RAY_W{check_value}}) begin
        bist_fail[0] <= 1'b1;
      end
      if (trail_rdata != {RAY_W{check_value}}) begin
        bist_fail[1] <= 1'b1;
      end
      if (ray_rdata != {RAY_W{check_value}}) begin
        bist_fail[2] <= 1'b1;
      end
    end
  end

  // ray table
  logic                   wr_traversal;
  logic                   wr_hit;
  logic                   wr_init;
  logic [SLOT_W-1:0]      wr_slot;
  logic [PTR_W-1:0]       wr_node;
  logic [LEVEL_W-1:0]     wr_level;
  logic [INDEX_W-1:0]     wr_sp;
  logic [FILL_W-1:0]      wr_fill;
  logic                   wr_dropped;
  logic                   wr_fresh;
  logic [LEVEL_W-1:0]     wr_inst_level;
  logic [INST_W-1:0]      wr_inst;
  logic [RESTART_W-1:0]   wr_restart;
  logic                   wr_incomplete;
  logic [DIST_W-1:0]      wr_closest_t;
  logic [PRIM_W-1:0]      wr_closest_prim;
  logic [INST_W-1:0]      wr_closest_inst;
  logic                   wr_found;
  logic [DIST_W-1:0]      wr_tmin;
  logic [FLAGS_W-1:0]     wr_flags;
  logic [RAY_ID_W-1:0]    wr_ray_id;
  logic                   pipe_write;
  logic [SLOT_W-1:0]      pipe_slot;
  logic                   pipe_to_wait_res;
  logic                   pipe_to_wait_obj;
  logic                   pipe_to_done;
  logic                   pipe_leave;
  logic                   admit_write;
  logic                   reload_write;
  logic                   object_write;
  logic [SLOTS-1:0]       issue_select;
  logic [SLOTS-1:0]       release_select;
  logic                   proc_wait_res;
  logic                   proc_inside;
  logic [LEVEL_W-1:0]     proc_level;
  logic [INDEX_W-1:0]     proc_sp;
  logic [FILL_W-1:0]      proc_fill;
  logic                   proc_dropped;
  logic                   proc_fresh;
  logic [LEVEL_W-1:0]     proc_inst_level;
  logic [RESTART_W-1:0]   proc_restart;
  logic [DIST_W-1:0]      proc_closest_t;
  logic                   proc_terminate;
  logic [INST_W-1:0]      proc_inst;
  logic [DIST_W-1:0]      head_closest_t;
  logic [SLOT_W-1:0]      table_slot;
  logic [PTR_W-1:0]       table_node;
  logic [LEVEL_W-1:0]     table_level;
  logic                   table_inside;
  logic                   table_stale;
  logic [INST_W-1:0]      table_inst;
  logic [FLAGS_W-1:0]     table_flags;
  logic [DIST_W-1:0]      table_tmin;
  logic [DIST_W-1:0]      table_closest_t;
  logic                   record_found;
  logic                   record_incomplete;
  logic [RAY_ID_W-1:0]    record_ray_id;
  logic [DIST_W-1:0]      record_t;
  logic [PRIM_W-1:0]      record_prim;
  logic [INST_W-1:0]      record_inst;
  logic                   admit_live;
  logic                   admit_inside;
  logic                   object_waiting_obj;
  logic                   object_waiting_res;
  logic                   object_expected;
  logic                   result_done;
  logic                   result_taken;
  logic [SLOTS-1:0]       ready_slots;
  logic [SLOTS-1:0]       done_slots;
  logic                   occupied;

  rtu_ray_table u_table (
    .clk                (clk),
    .rst_n              (lane_rst_q),
    .wr_traversal       (wr_traversal),
    .wr_hit             (wr_hit),
    .wr_init            (wr_init),
    .wr_slot            (wr_slot),
    .wr_node            (wr_node),
    .wr_level           (wr_level),
    .wr_sp              (wr_sp),
    .wr_fill            (wr_fill),
    .wr_dropped         (wr_dropped),
    .wr_fresh           (wr_fresh),
    .wr_inst_level      (wr_inst_level),
    .wr_inst            (wr_inst),
    .wr_restart         (wr_restart),
    .wr_incomplete      (wr_incomplete),
    .wr_closest_t       (wr_closest_t),
    .wr_closest_prim    (wr_closest_prim),
    .wr_closest_inst    (wr_closest_inst),
    .wr_found           (wr_found),
    .wr_tmin            (wr_tmin),
    .wr_flags           (wr_flags),
    .wr_ray_id          (wr_ray_id),
    .pipe_write         (pipe_write),
    .pipe_slot          (pipe_slot),
    .pipe_to_wait_res   (pipe_to_wait_res),
    .pipe_to_wait_obj   (pipe_to_wait_obj),
    .pipe_to_done       (pipe_to_done),
    .pipe_leave         (pipe_leave),
    .admit_write        (admit_write),
    .reload_write       (reload_write),
    .admit_slot         (admit_slot),
    .object_write       (object_write),
    .object_slot        (object_slot),
    .arrival_instance   (arrival_instance),
    .arrival_slot       (arrival_slot),
    .result_done        (result_done),
    .result_taken       (result_taken),
    .taken_slot         (result_slot),
    .issue_select       (issue_select),
    .release_select     (release_select),
    .proc_slot          (queue_slot),
    .proc_wait_res      (proc_wait_res),
    .proc_inside        (proc_inside),
    .proc_level         (proc_level),
    .proc_sp            (proc_sp),
    .proc_fill          (proc_fill),
    .proc_dropped       (proc_dropped),
    .proc_fresh         (proc_fresh),
    .proc_inst_level    (proc_inst_level),
    .proc_restart       (proc_restart),
    .proc_closest_t     (proc_closest_t),
    .proc_terminate     (proc_terminate),
    .proc_inst          (proc_inst),
    .step_slot          (table_slot),
    .step_node          (table_node),
    .step_level         (table_level),
    .step_inside        (table_inside),
    .step_stale         (table_stale),
    .step_inst          (table_inst),
    .step_flags         (table_flags),
    .step_tmin          (table_tmin),
    .step_closest_t     (table_closest_t),
    .record_found       (record_found),
    .record_incomplete  (record_incomplete),
    .record_ray_id      (record_ray_id),
    .record_t           (record_t),
    .record_prim        (record_prim),
    .record_inst        (record_inst),
    .admit_live         (admit_live),
    .admit_inside       (admit_inside),
    .object_waiting_obj (object_waiting_obj),
    .object_waiting_res (object_waiting_res),
    .object_expected    (object_expected),
    .ready_slots        (ready_slots),
    .done_slots         (done_slots),
    .occupied           (occupied)
  );

  // datapath units
  logic                      load_compare;
  logic                      load_select;
  logic                      load_decide;
  logic                      load_write;
  logic                      fresh;
  logic [INDEX_W-1:0]        read_sp;
  logic [LEVEL_W-1:0]        level;
  logic [INDEX_W-1:0]        sp;
  logic [FILL_W-1:0]         fill;
  logic                      descend;
  logic                      pop;
  logic                      restart;
  logic [CHILDREN*PTR_W-1:0] sorted_ptr;
  logic [2:0]                child_count;
  logic                      first_closer;
  logic [2:0]                position;
  logic                      exhausted;
  logic [2:0]                push_count;
  logic [LEVEL_W-1:0]        child_level;
  logic                      deepest;
  logic [LEVEL_W-1:0]        pop_child_level;
  logic                      restart_found;
  logic [PTR_W-1:0]          top_ptr;
  logic [LEVEL_W-1:0]        top_level;
  logic                      top_last;
  logic [INDEX_W-1:0]        push_sp;
  logic [FILL_W-1:0]         push_fill;
  logic                      push_overflow;
  logic [INDEX_W-1:0]        pop_sp;
  logic [FILL_W-1:0]         pop_fill;
  logic [RAY_W-1:0]          stack_wdata;
  logic [RAY_W-1:0]          trail_wdata;

  rtu_child_sort u_sort (
    .clk          (clk),
    .load_compare (load_compare),
    .distance     (result_dist),
    .mask         (result_mask),
    .ptr          (result_ptr),
    .closest_t    (head_closest_t),
    .load_select  (load_select),
    .sorted_ptr   (sorted_ptr),
    .count        (child_count),
    .first_closer (first_closer)
  );

  rtu_trail u_trail_logic (
    .clk             (clk),
    .load_word       (load_select),
    .fresh           (fresh),
    .rd_data         (trail_rdata),
    .load_select     (load_decide),
    .level           (level),
    .count           (child_count),
    .pop_level       (top_level),
    .position        (position),
    .exhausted       (exhausted),
    .push_count      (push_count),
    .child_level     (child_level),
    .deepest         (deepest),
    .pop_child_level (pop_child_level),
    .restart_found   (restart_found),
    .load_write      (load_write),
    .descend         (descend),
    .pop             (pop),
    .restart         (restart),
    .pop_last        (top_last),
    .wr_data         (trail_wdata)
  );

  rtu_ring_stack u_stack_logic (
    .clk           (clk),
    .load_word     (load_select),
    .rd_data       (stack_rdata),
    .read_sp       (read_sp),
    .top_ptr       (top_ptr),
    .top_level     (top_level),
    .top_last      (top_last),
    .load_write    (load_write),
    .push          (descend),
    .push_count    (push_count),
    .count         (child_count),
    .level         (level),
    .sorted_ptr    (sorted_ptr),
    .sp            (sp),
    .fill          (fill),
    .push_sp       (push_sp),
    .push_fill     (push_fill),
    .push_overflow (push_overflow),
    .pop_sp        (pop_sp),
    .pop_fill      (pop_fill),
    .wr_data       (stack_wdata)
  );

  // control
  logic              stack_trail_ce;
  logic              stack_trail_we;
  logic [SLOT_W-1:0] stack_trail_addr;
  logic              ray_ce;
  logic              ray_we;
  logic [SLOT_W-1:0] ray_addr;
  logic [RAY_W-1:0]  ray_wdata;

  rtu_lane_ctrl u_ctrl (
    .clk                (clk),
    .rst_n              (lane_rst_q),
    .cfg_root           (cfg_root),
    .cfg_restart_limit  (cfg_restart_limit),
    .step_grant         (step_grant),
    .hit_grant          (hit_grant),
    .lane_holding       (lane_holding),
    .bist_active        (bist_active),
    .result_load        (result_load),
    .result_valid       (result_valid),
    .result_slot        (result_slot),
    .result_kind        (result_kind),
    .result_first_dist  (result_dist[DIST_W-1:0]),
    .result_first_ptr   (result_ptr[PTR_W-1:0]),
    .result_instance    (result_dist[DIST_W +: INST_W]),
    .result_take        (result_take),
    .admit_valid        (admit_valid),
    .admit_reload       (admit_reload),
    .admit_slot         (admit_slot),
    .admit_ray_id       (admit_ray_id),
    .admit_flags        (admit_flags),
    .admit_ray          (admit_ray),
    .admit_take         (admit_take),
    .object_valid       (object_valid),
    .object_slot        (object_slot),
    .object_ray         (object_ray),
    .object_take        (object_take),
    .proc_wait_res      (proc_wait_res),
    .proc_inside        (proc_inside),
    .proc_level         (proc_level),
    .proc_sp            (proc_sp),
    .proc_fill          (proc_fill),
    .proc_dropped       (proc_dropped),
    .proc_fresh         (proc_fresh),
    .proc_inst_level    (proc_inst_level),
    .proc_restart       (proc_restart),
    .proc_closest_t     (proc_closest_t),
    .proc_terminate     (proc_terminate),
    .proc_inst          (proc_inst),
    .head_closest_t     (head_closest_t),
    .table_slot         (table_slot),
    .table_node         (table_node),
    .table_level        (table_level),
    .table_inside       (table_inside),
    .table_stale        (table_stale),
    .table_inst         (table_inst),
    .table_flags        (table_flags),
    .table_tmin         (table_tmin),
    .table_closest_t    (table_closest_t),
    .record_found       (record_found),
    .record_incomplete  (record_incomplete),
    .record_ray_id      (record_ray_id),
    .record_t           (record_t),
    .record_prim        (record_prim),
    .record_inst        (record_inst),
    .admit_live         (admit_live),
    .admit_inside       (admit_inside),
    .object_waiting_obj (object_waiting_obj),
    .object_waiting_res (object_waiting_res),
    .object_expected    (object_expected),
    .ready_slots        (ready_slots),
    .done_slots         (done_slots),
    .occupied           (occupied),
    .wr_traversal       (wr_traversal),
    .wr_hit             (wr_hit),
    .wr_init            (wr_init),
    .wr_slot            (wr_slot),
    .wr_node            (wr_node),
    .wr_level           (wr_level),
    .wr_sp              (wr_sp),
    .wr_fill            (wr_fill),
    .wr_dropped         (wr_dropped),
    .wr_fresh           (wr_fresh),
    .wr_inst_level      (wr_inst_level),
    .wr_inst            (wr_inst),
    .wr_restart         (wr_restart),
    .wr_incomplete      (wr_incomplete),
    .wr_closest_t       (wr_closest_t),
    .wr_closest_prim    (wr_closest_prim),
    .wr_closest_inst    (wr_closest_inst),
    .wr_found           (wr_found),
    .wr_tmin            (wr_tmin),
    .wr_flags           (wr_flags),
    .wr_ray_id          (wr_ray_id),
    .pipe_write         (pipe_write),
    .pipe_slot          (pipe_slot),
    .pipe_to_wait_res   (pipe_to_wait_res),
    .pipe_to_wait_obj   (pipe_to_wait_obj),
    .pipe_to_done       (pipe_to_done),
    .pipe_leave         (pipe_leave),
    .result_done        (result_done),
    .result_taken       (result_taken),
    .admit_write        (admit_write),
    .reload_write       (reload_write),
    .object_write       (object_write),
    .issue_select       (issue_select),
    .release_select     (release_select),
    .load_compare       (load_compare),
    .load_select        (load_select),
    .load_decide        (load_decide),
    .load_write         (load_write),
    .fresh              (fresh),
    .read_sp            (read_sp),
    .level              (level),
    .sp                 (sp),
    .fill               (fill),
    .descend            (descend),
    .pop                (pop),
    .restart            (restart),
    .sorted_ptr         (sorted_ptr),
    .first_closer       (first_closer),
    .position           (position),
    .exhausted          (exhausted),
    .child_level        (child_level),
    .deepest            (deepest),
    .pop_child_level    (pop_child_level),
    .restart_found      (restart_found),
    .top_ptr            (top_ptr),
    .top_level          (top_level),
    .push_sp            (push_sp),
    .push_fill          (push_fill),
    .push_overflow      (push_overflow),
    .pop_sp             (pop_sp),
    .pop_fill           (pop_fill),
    .stack_trail_ce     (stack_trail_ce),
    .stack_trail_we     (stack_trail_we),
    .stack_trail_addr   (stack_trail_addr),
    .ray_ce             (ray_ce),
    .ray_we             (ray_we),
    .ray_addr           (ray_addr),
    .ray_wdata          (ray_wdata),
    .ray_rdata          (ray_rdata[VEC_W-1:0]),
    .step_valid         (step_valid),
    .step_slot          (step_slot),
    .step_node          (step_node),
    .step_level         (step_level),
    .step_object        (step_object),
    .step_world         (step_world),
    .step_inst          (step_inst),
    .step_flags         (step_flags),
    .step_tmin          (step_tmin),
    .step_tmax          (step_tmax),
    .step_ray           (step_ray),
    .hit_valid          (hit_valid),
    .hit_slot           (hit_slot),
    .hit_found          (hit_found),
    .hit_incomplete     (hit_incomplete),
    .hit_ray_id         (hit_ray_id),
    .hit_t              (hit_t),
    .hit_prim           (hit_prim),
    .hit_inst           (hit_inst),
    .drop               (drop),
    .busy               (busy)
  );

  // SRAMs
  rtu_sram_64x256 u_stack (
    .clk       (clk),
    .ce        (stack_trail_ce),
    .we        (stack_trail_we),
    .addr      (stack_trail_addr),
    .wdata     (stack_wdata),
    .bist_en   (bist_active),
    .bist_we   (bist_write),
    .bist_addr (bist_index),
    .bist_data (bist_value),
    .rdata     (stack_rdata)
  );

  rtu_sram_64x256 u_trail (
    .clk       (clk),
    .ce        (stack_trail_ce),
    .we        (stack_trail_we),
    .addr      (stack_trail_addr),
    .wdata     (trail_wdata),
    .bist_en   (bist_active),
    .bist_we   (bist_write),
    .bist_addr (bist_index),
    .bist_data (bist_value),
    .rdata     (trail_rdata)
  );

  rtu_sram_64x256 u_ray (
    .clk       (clk),
    .ce        (ray_ce),
    .we        (ray_we),
    .addr      (ray_addr),
    .wdata     (ray_wdata),
    .bist_en   (bist_active),
    .bist_we   (bist_write),
    .bist_addr (bist_index),
    .bist_data (bist_value),
    .rdata     (ray_rdata)
  );

endmodule
