`timescale 1ns/1ps

module rtu_tb;
  import rtu_pkg::*;

  localparam int VECTOR_WORDS = 1 << 20;
  localparam int MAX_RAYS = 8192;
  localparam int TAGS = LANES * SLOTS;
  localparam int HEADER_WORDS = 8;
  localparam int RAY_WORDS = 20;
  localparam int NODE_WORDS = 20;
  localparam int PRIM_WORDS = 2;
  localparam logic [31:0] MAGIC = 32'h5254_5531;
  localparam int MAX_ERRORS = 5;
  localparam int WINDOW_RAYS = 192;
  localparam int LATENCY_LIMIT = 10;
  localparam int MARCH_LIMIT = 6000;
  localparam int STALL_LIMIT = 6000;
  localparam int RESET_SETTLE = 4;
  localparam int IDLE_GAP = 24;
  localparam int INJECT_WAIT = 4000;
  localparam int PIPE_CLEAR = 16;
  localparam int DROP_SETTLE = 24;
  localparam int MARCH_OPERATIONS = 10 * 256;
  localparam int PARK_RAYS = 176;
  localparam int CHAIN_LEVEL = 24;
  localparam int BACKLOG_LANE_RAYS = 12;
  localparam int BACKLOG_MIN_STEPS = 6;
  localparam int BACKLOG_SMALLEST = 4;
  localparam int BACKLOG_LARGEST = 8;
  localparam int BACKLOG_ROUNDS = 2;
  localparam int BACKLOG_BOUND = 64;
  localparam int POINTS = 6;
  localparam int POINT_RECORDS = 6;
  localparam int POINT_WAIT = 4000;
  localparam int SWEEP_MIN_STEPS = 4;
  localparam int SWEEP_MAX_STEPS = 8;
  localparam int SCRAMBLE_CYCLES = 2000;

  // bench phases of a ray
  localparam int IDLE = 0;
  localparam int QUEUED = 1;
  localparam int SENT = 2;
  localparam int BOUND = 3;
  localparam int ENDED = 4;
  localparam int DONE = 5;

  // ready behaviour of the outside
  localparam int READY_FULL = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALLS = 2;

  // ready channels
  localparam int CH_HIT = 0;
  localparam int CH_NC = 1;
  localparam int CH_ISECT = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic sh_in_valid = 1'b0;
  logic sh_in_ready;
  logic [SH_IN_W-1:0] sh_in_data = '0;
  logic hit_valid;
  logic hit_ready = 1'b0;
  logic [HIT_W-1:0] hit_data;
  logic nc_req_valid;
  logic nc_req_ready = 1'b0;
  logic [NC_REQ_W-1:0] nc_req_data;
  logic isect_ray_valid;
  logic isect_ray_ready = 1'b0;
  logic [ISECT_RAY_W-1:0] isect_ray_data;
  logic node_res_valid = 1'b0;
  logic node_res_ready;
  logic [NODE_RES_W-1:0] node_res_data = '0;
  logic obj_ray_valid = 1'b0;
  logic obj_ray_ready;
  logic [OBJ_RAY_W-1:0] obj_ray_data = '0;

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

  // run settings
  string test_name = "workload";
  string case_path = "";
  string inject = "";
  string then_name = "";
  typedef string string_queue_t [$];
  string_queue_t followers;
  bit cycles_shown = 1'b0;
  int seed = 1;
  bit verbose = 1'b0;
  int ray_limit = 0;
  real period_ns = 1.111;

  // outside behaviour, set by each test
  int ready_mode = READY_FULL;
  int ready_percent = 100;
  int hit_ready_percent = 100;
  int sh_gap_percent = 0;
  int res_gap_percent = 0;
  int obj_gap_percent = 0;
  int latency_min = 1;
  int latency_max = 1;
  int obj_delay_min = 1;
  int obj_delay_max = 1;
  int capacity = 0;
  int malformed_percent = 0;
  int uncull_percent = 0;
  int nested_percent = 0;

  // vector file
  logic [31:0] vectors [VECTOR_WORDS];
  int ray_count = 0;
  int node_count = 0;
  int prim_count = 0;
  int node_base = 0;
  int prim_base = 0;
  logic [PTR_W-1:0] case_root = '0;
  logic [RESTART_W-1:0] case_limit = '0;
  int case_depth = 0;

  // bench state of each ray of the file
  int ray_phase [MAX_RAYS];
  int ray_tag [MAX_RAYS];
  bit ray_shared [MAX_RAYS];
  bit ray_found [MAX_RAYS];
  logic [DIST_W-1:0] ray_best_t [MAX_RAYS];
  logic [PRIM_W-1:0] ray_best_prim [MAX_RAYS];
  logic [INST_W-1:0] ray_best_inst [MAX_RAYS];
  int ray_steps [MAX_RAYS];
  int id_ray [1 << RAY_ID_W];
  int unbound [$];

  // bench state of each tag
  int tag_ray [TAGS];
  bit tag_busy [TAGS];
  bit tag_result_pending [TAGS];
  bit tag_await_object [TAGS];
  int tag_entry [TAGS];
  longint tag_armed [TAGS];
  bit tag_nc_seen [TAGS];
  bit tag_isect_seen [TAGS];
  longint tag_hold [TAGS];
  longint tag_step_cycle [TAGS];
  longint tag_result_cycle [TAGS];
  bit tag_instance_seen [TAGS];
  longint tag_instance_cycle [TAGS];
  bit lane_admitted [LANES];
  longint lane_instance_cycle [LANES];

  // shader
  typedef struct {
    logic [SH_IN_W-1:0] data;
    int ray;
  } packet_t;

  packet_t packets [$];
  packet_t sh_shown;
  bit sh_shown_valid = 1'b0;

  // node cache and intersection pipeline
  typedef struct {
    longint due;
    logic [NODE_RES_W-1:0] data;
    int tag;
    bit injected;
    int entry;
    bit nested;
  } result_t;

  result_t results [$];
  result_t res_shown;
  bit res_shown_valid = 1'b0;
  logic [NC_REQ_W-1:0] nc_waiting [$];
  logic [ISECT_RAY_W-1:0] isect_waiting [$];
  int nc_count = 0;
  int isect_count = 0;
  int returned_count = 0;

  // instance transform unit
  typedef struct {
    longint due;
    logic [OBJ_RAY_W-1:0] data;
    int tag;
    bit injected;
    int entry;
  } object_t;

  object_t objects [$];
  object_t obj_shown;
  bit obj_shown_valid = 1'b0;

  // ready drive and stall patterns
  bit ready_next [3];
  int run_left [3];
  int stall_left [3];
  int stall_count [3];

  // status records
  logic [HIT_W-1:0] status_record = '0;
  int status_answers = 0;
  longint status_sent [$];
  longint status_record_sent = 0;
  longint bist_accept_cycle = 0;
  int expected_drops = 0;
  int expected_format_errors = 0;
  int injected_accepted = 0;

  // counters and measurements
  longint cycle = 0;
  longint last_low_cycle = -100;
  longint reset_start_cycle = -100;
  longint last_progress = 0;
  longint cycle_limit = 400000;
  bit reset_seen = 1'b0;
  int errors = 0;
  int rays_active = 0;
  int rays_queued = 0;
  int records_total = 0;
  int steps_total = 0;
  bit window_on = 1'b0;
  longint window_cycles = 0;
  longint window_steps = 0;
  real window_start_ns = 0.0;
  real window_end_ns = 0.0;
  bit latency_probe = 1'b0;
  int latency_worst = 0;
  int latency_samples = 0;
  bit quiet_check = 1'b0;

  // reset tests
  bit flood_on = 1'b0;
  longint flood_taken [$];
  bit ready_after_reset = 1'b0;
  bit scramble_on = 1'b0;
  logic [2:0] first_access = '0;
  bit sweep_on = 1'b0;
  longint sweep_base = 0;
  int sweep_events [$];
  int sweep_reference [$];

  // port timing of rays sent alone, as cycle * 8 + transfer kind from the ray's acceptance
  bit trace_on = 1'b0;
  longint trace_base = 0;
  int trace_events [$];
  int traces [2][$];

  // lane phase and world steps
  int lane_rays [LANES];
  int lane_parity [LANES];
  longint lane_last_request [LANES];
  longint last_transfer = -100;
  longint nc_waiting_cycle [$];
  longint isect_waiting_cycle [$];
  int step_split = 0;
  bit tag_after_object [TAGS];
  bit quiet_lanes = 1'b0;
  int phase_samples = 0;
  int world_checks = 0;
  int ray_lanes [MAX_RAYS];

  // failures

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void stop(string message);
    errors++;
    $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
    $finish;
  endfunction

  // vector file access

  function automatic logic [31:0] ray_word(int r, int k);
    return vectors[HEADER_WORDS + RAY_WORDS * r + k];
  endfunction

  function automatic logic [31:0] node_word(int e, int k);
    return vectors[node_base + NODE_WORDS * e + k];
  endfunction

  function automatic logic [31:0] prim_word(int q, int k);
    return vectors[prim_base + PRIM_WORDS * q + k];
  endfunction

  function automatic logic [RAY_ID_W-1:0] ray_id(int r);
    logic [31:0] word;
    word = ray_word(r, 0);
    return word[RAY_ID_W-1:0];
  endfunction

  function automatic logic [FLAGS_W-1:0] ray_flags(int r);
    logic [31:0] word;
    word = ray_word(r, 1);
    return word[FLAGS_W-1:0];
  endfunction

  function automatic bit same_key(int a, int b);
    for (int k = 2; k < 8; k++) begin
      if (ray_word(a, k) != ray_word(b, k)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic load_case();
    int words;
    int first_with_id [logic [RAY_ID_W-1:0]];
    int first_with_key [logic [VEC_W-1:0]];
    logic [VEC_W-1:0] key;
    $readmemh(case_path, vectors);
    if (vectors[0] !== MAGIC) begin
      stop($sformatf("%s is not a vector file (word 0 is %h)", case_path, vectors[0]));
    end
    ray_count = vectors[1];
    node_count = vectors[2];
    prim_count = vectors[3];
    case_root = vectors[4][PTR_W-1:0];
    case_limit = vectors[5][RESTART_W-1:0];
    case_depth = vectors[6];
    node_base = HEADER_WORDS + RAY_WORDS * ray_count;
    prim_base = node_base + NODE_WORDS * node_count;
    words = prim_base + PRIM_WORDS * prim_count;
    if (ray_count < 1 || ray_count > MAX_RAYS || words > VECTOR_WORDS) begin
      stop($sformatf("%s holds %0d rays and %0d words, beyond the bench", case_path, ray_count, words));
    end
    if (vectors[words - 1] === 32'hxxxx_xxxx) begin
      stop($sformatf("%s is shorter than its header says", case_path));
    end
    if (ray_limit > 0 && ray_limit < ray_count) begin
      ray_count = ray_limit;
    end
    if (case_depth != STACK_DEPTH) begin
      stop($sformatf("%s gives step counts at STACK_DEPTH %0d, the design has %0d", case_path, case_depth,
                     STACK_DEPTH));
    end

    // rays that share an identifier or a world ray are never in flight together
    for (int r = 0; r < ray_count; r++) begin
      ray_shared[r] = 1'b0;
      ray_phase[r] = IDLE;
      ray_lanes[r] = 0;
    end
    for (int r = 0; r < ray_count; r++) begin
      for (int k = 2; k < 8; k++) begin
        key[32 * (k - 2) +: 32] = ray_word(r, k);
      end
      if (first_with_id.exists(ray_id(r))) begin
        ray_shared[r] = 1'b1;
        ray_shared[first_with_id[ray_id(r)]] = 1'b1;
      end else begin
        first_with_id[ray_id(r)] = r;
      end
      if (first_with_key.exists(key)) begin
        ray_shared[r] = 1'b1;
        ray_shared[first_with_key[key]] = 1'b1;
      end else begin
        first_with_key[key] = r;
      end
    end
    $display("case %s: %0d rays, %0d node entries, %0d primitives, ROOT %h, RESTART_LIMIT %0d", case_path,
             ray_count, node_count, prim_count, case_root, case_limit);
  endtask

  function automatic bit ray_conflicts(int r);
    if (!ray_shared[r]) begin
      return 1'b0;
    end
    for (int s = 0; s < ray_count; s++) begin
      if (s != r && ray_phase[s] >= SENT && ray_phase[s] <= ENDED) begin
        if (ray_id(s) == ray_id(r) || same_key(s, r)) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // packets

  function automatic logic [SH_IN_W-1:0] ray_packet(int r);
    logic [SH_IN_W-1:0] data;
    data = '0;
    data[3:0] = KIND_RAY;
    data[15:4] = ray_flags(r);
    data[31:16] = ray_id(r);
    for (int k = 0; k < 8; k++) begin
      data[32 + 32 * k +: 32] = ray_word(r, 2 + k);
    end
    return data;
  endfunction

  function automatic logic [SH_IN_W-1:0] config_packet(logic [3:0] index, logic [31:0] value);
    logic [SH_IN_W-1:0] data;
    data = '0;
    data[3:0] = KIND_CONFIG;
    data[7:4] = index;
    data[63:32] = value;
    return data;
  endfunction

  function automatic logic [SH_IN_W-1:0] kind_packet(logic [3:0] kind);
    logic [SH_IN_W-1:0] data;
    data = '0;
    data[3:0] = kind;
    return data;
  endfunction

  function automatic logic [OBJ_RAY_W-1:0] object_ray(int tag, int e);
    logic [OBJ_RAY_W-1:0] data;
    data = '0;
    data[7:0] = tag[7:0];
    for (int k = 0; k < 6; k++) begin
      data[32 + 32 * k +: 32] = node_word(e, 5 + k);
    end
    return data;
  endfunction

  function automatic int latency(int low, int high);
    return low + $urandom_range(high - low);
  endfunction

  // intersection model

  function automatic void run_step(logic [NC_REQ_W-1:0] nc, logic [ISECT_RAY_W-1:0] ray);
    int tag;
    int r;
    int e;
    int found_at;
    bit object;
    bit cull;
    logic [PTR_W-1:0] node;
    logic [LEVEL_W-1:0] level;
    logic [INST_W-1:0] instance_id;
    logic [DIST_W-1:0] tmin;
    logic [DIST_W-1:0] tmax;
    logic [NODE_RES_W-1:0] data;
    logic [31:0] word;
    logic [31:0] other;
    logic [31:0] entry [NODE_WORDS];
    result_t result;

    tag = nc[7:0];
    node = nc[32:8];
    level = nc[38:33];
    object = nc[39];
    instance_id = object ? nc[59:40] : INST_NONE;
    tmin = ray[247:216];
    tmax = ray[279:248];
    r = tag_ray[tag];
    if (ray[20] != object) begin
      fail($sformatf("tag %0d: object-space bit %0d on nc_req, %0d on isect_ray", tag, object, ray[20]));
    end
    if (ray[23:21] != 3'd0) begin
      fail($sformatf("tag %0d: isect_ray reserved bits %b", tag, ray[23:21]));
    end
    if (tag_await_object[tag]) begin
      fail($sformatf("tag %0d: step before its object ray was taken", tag));
    end

    // which ray: a world step carries the world ray of the ray on the tag, or of a new ray taking the tag
    if (!object && (r < 0 || !world_matches(r, ray))) begin
      found_at = -1;
      for (int i = 0; i < unbound.size(); i++) begin
        if (world_matches(unbound[i], ray)) begin
          found_at = i;
        end
      end
      if (found_at < 0 && r >= 0) begin
        fail($sformatf("tag %0d ray %0d: world step with origin %h %h %h and direction %h %h %h, not its world ray",
                       tag, ray_id(r), ray[24 +: 32], ray[56 +: 32], ray[88 +: 32], ray[120 +: 32], ray[152 +: 32],
                       ray[184 +: 32]));
        return;
      end
      if (found_at < 0) begin
        fail($sformatf("tag %0d: world ray on isect_ray belongs to no ray sent", tag));
        return;
      end
      if (r >= 0) begin
        ray_phase[r] = ENDED;
      end
      r = unbound[found_at];
      unbound.delete(found_at);
      ray_phase[r] = BOUND;
      ray_tag[r] = tag;
      tag_ray[tag] = r;
      tag_entry[tag] = -1;
      lane_admitted[tag / SLOTS] = 1'b1;
      lane_rays[tag / SLOTS]++;
      ray_lanes[r] |= 1 << (tag / SLOTS);
      tag_after_object[tag] = 1'b0;
      if (node != case_root || level != 0) begin
        fail($sformatf("tag %0d ray %0d: first step to node %h level %0d, not ROOT at level 0", tag,
                       ray_id(r), node, level));
      end
    end
    if (r < 0) begin
      fail($sformatf("tag %0d: object-space step with no ray on the tag", tag));
      return;
    end

    // With one ray stepping in each lane, a reload always finds an admission credit and lands before the
    // ray's next step, so only the first world-space step after object space takes the world ray from the
    // store, which shows as an isect_ray transfer one cycle after its nc_req.
    if (quiet_lanes) begin
      if (object ? step_split != 0 : step_split != 0 && step_split != 1) begin
        fail($sformatf("tag %0d ray %0d: isect_ray %0d cycles after nc_req with every output ready", tag,
                       ray_id(r), step_split));
      end else if (!object && step_split == 1 && !tag_after_object[tag]) begin
        fail($sformatf("tag %0d ray %0d: world step after a step in world space", tag, ray_id(r)));
      end
      world_checks++;
    end
    tag_after_object[tag] = object;

    // ray fields
    if (object) begin
      e = tag_entry[tag];
      if (e < 0) begin
        fail($sformatf("tag %0d ray %0d: object-space step outside an instance", tag, ray_id(r)));
        return;
      end
      word = node_word(e, 4);
      if (instance_id != word[INST_W-1:0]) begin
        fail($sformatf("tag %0d ray %0d: instance %h on nc_req, the ray is in %h", tag, ray_id(r), instance_id,
                       word[INST_W-1:0]));
      end
      for (int k = 0; k < 6; k++) begin
        if (ray[24 + 32 * k +: 32] != node_word(e, 5 + k)) begin
          fail($sformatf("tag %0d ray %0d: object ray word %0d is %h, expected %h", tag, ray_id(r), k,
                         ray[24 + 32 * k +: 32], node_word(e, 5 + k)));
        end
      end
    end else begin
      tag_entry[tag] = -1;
      if (nc[59:40] != INST_NONE) begin
        fail($sformatf("tag %0d: world step with instance %h", tag, nc[59:40]));
      end
    end
    if (ray[19:8] != ray_flags(r) || nc[63:60] != ray_flags(r)[11:8]) begin
      fail($sformatf("tag %0d ray %0d: flags %h and hints %h, expected %h", tag, ray_id(r), ray[19:8],
                     nc[63:60], ray_flags(r)));
    end
    if (tmin != clean_dist(ray_word(r, 8))) begin
      fail($sformatf("tag %0d ray %0d: tmin %h, expected the cleaned %h", tag, ray_id(r), tmin,
                     clean_dist(ray_word(r, 8))));
    end
    if (tmax != ray_best_t[r]) begin
      fail($sformatf("tag %0d ray %0d: tmax %h, expected the closest t %h", tag, ray_id(r), tmax,
                     ray_best_t[r]));
    end

    // node entry of this ray
    e = -1;
    for (int i = ray_word(r, 14); i < ray_word(r, 14) + ray_word(r, 15); i++) begin
      word = node_word(i, 0);
      other = node_word(i, 1);
      if (word[PTR_W-1:0] == node && other[INST_W-1:0] == instance_id) begin
        e = i;
        break;
      end
    end
    if (e < 0) begin
      fail($sformatf("tag %0d ray %0d: no node entry for node %h in context %h", tag, ray_id(r), node,
                     instance_id));
      return;
    end
    ray_steps[r]++;
    steps_total++;
    tag_step_cycle[tag] = cycle;
    for (int k = 0; k < NODE_WORDS; k++) begin
      entry[k] = node_word(e, k);
    end
    if (level != entry[17][LEVEL_W-1:0]) begin
      fail($sformatf("tag %0d ray %0d: node %h at level %0d, its entry is at level %0d", tag, ray_id(r), node, level,
                     entry[17]));
    end

    // result
    data = '0;
    data[7:0] = tag[7:0];
    result.entry = -1;
    result.nested = 1'b0;
    case (entry[2])
      0: begin
        data[9:8] = RES_INTERNAL;
        cull = $urandom_range(99) >= uncull_percent;
        for (int i = 0; i < CHILDREN; i++) begin
          word = entry[5 + i];
          data[10 + i] = entry[3][i] && (!cull || clean_dist(entry[11 + i]) < tmax);
          data[32 + 64 * i +: 32] = entry[11 + i];
          data[64 + 64 * i +: PTR_W] = word[PTR_W-1:0];
        end
      end
      1: begin
        found_at = -1;
        for (int q = entry[3]; q < entry[3] + entry[4]; q++) begin
          word = clean_dist(prim_word(q, 0));
          if (word >= tmin && word < tmax && (found_at < 0 || word < clean_dist(prim_word(found_at, 0)))) begin
            found_at = q;
          end
        end
        if (found_at < 0 && object && $urandom_range(99) < nested_percent) begin
          data[9:8] = RES_INSTANCE;
          data[64 +: PTR_W] = node;
          data[96 +: INST_W] = instance_id;
          result.nested = 1'b1;
        end else if (found_at < 0) begin
          data[9:8] = RES_LEAF_MISS;
        end else begin
          other = prim_word(found_at, 1);
          data[9:8] = RES_LEAF_HIT;
          data[63:32] = prim_word(found_at, 0);
          data[64 +: PRIM_W] = other[PRIM_W-1:0];
          ray_found[r] = 1'b1;
          ray_best_t[r] = clean_dist(prim_word(found_at, 0));
          ray_best_prim[r] = other[PRIM_W-1:0];
          ray_best_inst[r] = instance_id;
        end
      end
      3: begin
        data[9:8] = RES_INSTANCE;
        data[64 +: PTR_W] = entry[3][PTR_W-1:0];
        data[96 +: INST_W] = entry[4][INST_W-1:0];
        result.entry = e;
        result.nested = object;
      end
      default: begin
        fail($sformatf("node entry %0d has kind %0d", e, entry[2]));
      end
    endcase

    // reserved bits for the format-error count
    if (malformed_percent > 0 && $urandom_range(99) < malformed_percent) begin
      if ($urandom_range(1) == 0) begin
        data[16 + $urandom_range(15)] = 1'b1;
      end else begin
        data[32 + 64 * $urandom_range(CHILDREN - 1) + 57 + $urandom_range(6)] = 1'b1;
      end
      expected_format_errors++;
    end

    result.due = cycle + latency(latency_min, latency_max);
    result.data = data;
    result.tag = tag;
    result.injected = 1'b0;
    results.push_back(result);
    tag_result_pending[tag] = 1'b1;
  endfunction

  function automatic bit world_matches(int r, logic [ISECT_RAY_W-1:0] ray);
    for (int k = 0; k < 6; k++) begin
      if (ray[24 + 32 * k +: 32] != ray_word(r, 2 + k)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // steps pair in order across nc_req and isect_ray
  function automatic void start_half(int tag);
    if (tag_busy[tag]) begin
      fail($sformatf("tag %0d: a second step while one is in flight", tag));
    end
    tag_busy[tag] = 1'b1;
  endfunction

  function automatic void take_nc(logic [NC_REQ_W-1:0] nc);
    nc_count++;
    if (isect_waiting.size() > 0) begin
      if (isect_waiting[0][7:0] != nc[7:0]) begin
        fail($sformatf("nc_req tag %0d pairs with isect_ray tag %0d", nc[7:0], isect_waiting[0][7:0]));
      end
      step_split = int'(isect_waiting_cycle.pop_front() - cycle);
      run_step(nc, isect_waiting.pop_front());
    end else begin
      start_half(nc[7:0]);
      nc_waiting.push_back(nc);
      nc_waiting_cycle.push_back(cycle);
    end
  endfunction

  function automatic void take_isect(logic [ISECT_RAY_W-1:0] ray);
    isect_count++;
    if (nc_waiting.size() > 0) begin
      if (nc_waiting[0][7:0] != ray[7:0]) begin
        fail($sformatf("isect_ray tag %0d pairs with nc_req tag %0d", ray[7:0], nc_waiting[0][7:0]));
      end
      step_split = int'(cycle - nc_waiting_cycle.pop_front());
      run_step(nc_waiting.pop_front(), ray);
    end else begin
      start_half(ray[7:0]);
      isect_waiting.push_back(ray);
      isect_waiting_cycle.push_back(cycle);
    end
  endfunction

  // A lane's clock runs while any of its slots holds a ray, and its phase alternates with it, so every
  // request that no other transfer held back leaves on one cycle parity until the lane is empty. A
  // request waited when the cycle before it carried another transfer or its lane's previous request.
  function automatic void check_phase(int tag);
    int lane;
    int parity;
    lane = tag / SLOTS;
    if (ready_mode == READY_FULL && capacity == 0 && tag_ray[tag] >= 0 && lane_rays[lane] > 0 &&
        last_transfer != cycle - 1 && lane_last_request[lane] != cycle - 2) begin
      parity = int'(cycle % 2);
      if (lane_parity[lane] < 0) begin
        lane_parity[lane] = parity;
      end else if (lane_parity[lane] != parity) begin
        fail($sformatf("lane %0d: request of tag %0d in cycle %0d is out of the phase held since the lane's first ray",
                       lane, tag, cycle));
        lane_parity[lane] = parity;
      end
      phase_samples++;
    end
    lane_last_request[lane] = cycle;
  endfunction

  // hit and status records

  function automatic void take_record(logic [HIT_W-1:0] record);
    int r;
    logic [31:0] expected;
    logic [31:0] prim;
    logic [31:0] inst;
    if (record[1:0] == REC_STATUS) begin
      if (status_sent.size() == 0) begin
        fail("status record with no status read");
        return;
      end
      status_record = record;
      status_record_sent = status_sent.pop_front();
      status_answers++;
      return;
    end
    if (record[1:0] != REC_HIT) begin
      fail($sformatf("record of kind %0d", record[1:0]));
      return;
    end
    r = id_ray[record[19:4]];
    if (r < 0) begin
      fail($sformatf("hit record for ray %0d, which is not in flight", record[19:4]));
      return;
    end
    if (ray_phase[r] == SENT) begin
      fail($sformatf("hit record for ray %0d before any step", record[19:4]));
      foreach (unbound[i]) begin
        if (unbound[i] == r) begin
          unbound.delete(i);
          break;
        end
      end
    end
    if (ray_phase[r] == BOUND) begin
      if (tag_result_pending[ray_tag[r]] || tag_await_object[ray_tag[r]]) begin
        fail($sformatf("hit record for ray %0d while its step is in flight", record[19:4]));
      end
      tag_ray[ray_tag[r]] = -1;
      tag_entry[ray_tag[r]] = -1;
      tag_armed[ray_tag[r]] = -1;
    end
    if (ray_phase[r] == BOUND || ray_phase[r] == ENDED) begin
      lane_rays[ray_tag[r] / SLOTS]--;
      if (lane_rays[ray_tag[r] / SLOTS] == 0) begin
        lane_parity[ray_tag[r] / SLOTS] = -1;
      end
    end

    // against the steps returned to this ray
    if (record[2] != ray_found[r] || record[51:20] != ray_best_t[r] || record[75:52] != ray_best_prim[r] ||
        record[95:76] != ray_best_inst[r]) begin
      fail($sformatf("ray %0d: record found %0d t %h prim %h inst %h, the hits returned give %0d %h %h %h",
                     record[19:4], record[2], record[51:20], record[75:52], record[95:76], ray_found[r],
                     ray_best_t[r], ray_best_prim[r], ray_best_inst[r]));
    end

    // against the file
    expected = ray_word(r, 10);
    if (record[3] != expected[1]) begin
      fail($sformatf("ray %0d: incomplete %0d, expected %0d", record[19:4], record[3], expected[1]));
    end
    if (record[2] != expected[0]) begin
      fail($sformatf("ray %0d: found %0d, expected %0d", record[19:4], record[2], expected[0]));
    end
    prim = ray_word(r, 12);
    inst = ray_word(r, 13);
    if (!expected[1] && (record[51:20] != ray_word(r, 11) || record[75:52] != prim[PRIM_W-1:0] ||
                         record[95:76] != inst[INST_W-1:0])) begin
      fail($sformatf("ray %0d: t %h prim %h inst %h, expected %h %h %h", record[19:4], record[51:20],
                     record[75:52], record[95:76], ray_word(r, 11), prim[PRIM_W-1:0], inst[INST_W-1:0]));
    end
    if (ray_steps[r] != ray_word(r, 16)) begin
      fail($sformatf("ray %0d: %0d steps, the model takes %0d at stack depth %0d", record[19:4], ray_steps[r],
                     ray_word(r, 16), case_depth));
    end
    ray_phase[r] = DONE;
    id_ray[record[19:4]] = -1;
    rays_active--;
    records_total++;
  endfunction

  // shader packet accepted
  function automatic void take_packet(packet_t packet);
    int r;
    r = packet.ray;
    case (packet.data[3:0])
      KIND_RAY: begin
        if (r >= 0) begin
          ray_phase[r] = SENT;
          ray_found[r] = 1'b0;
          ray_best_t[r] = clean_dist(ray_word(r, 9));
          ray_best_prim[r] = '0;
          ray_best_inst[r] = INST_NONE;
          ray_steps[r] = 0;
          id_ray[ray_id(r)] = r;
          unbound.push_back(r);
          rays_active++;
          rays_queued--;
        end
      end
      KIND_STATUS: begin
        status_sent.push_back(cycle);
      end
      KIND_BIST: begin
        bist_accept_cycle = cycle;
      end
      default: begin
      end
    endcase
  endfunction

  function automatic void take_result(result_t result);
    returned_count++;
    if (result.injected) begin
      injected_accepted++;
      if (flood_on) begin
        flood_taken.push_back(cycle);
      end
      return;
    end
    tag_busy[result.tag] = 1'b0;
    tag_result_pending[result.tag] = 1'b0;
    tag_result_cycle[result.tag] = cycle;
    if (result.data[9:8] == RES_INSTANCE) begin
      object_t item;
      tag_instance_seen[result.tag] = 1'b1;
      tag_instance_cycle[result.tag] = cycle;
      lane_instance_cycle[result.tag / SLOTS] = cycle;
      if (result.nested) begin
        expected_drops++;
        return;
      end
      item.due = cycle + latency(obj_delay_min, obj_delay_max);
      item.data = object_ray(result.tag, result.entry);
      if (malformed_percent > 0 && $urandom_range(99) < malformed_percent) begin
        item.data[8 + $urandom_range(23)] = 1'b1;
        expected_format_errors++;
      end
      item.tag = result.tag;
      item.injected = 1'b0;
      item.entry = result.entry;
      objects.push_back(item);
      tag_await_object[result.tag] = 1'b1;
    end else if (latency_probe) begin
      tag_armed[result.tag] = cycle;
      tag_nc_seen[result.tag] = 1'b0;
      tag_isect_seen[result.tag] = 1'b0;
    end
  endfunction

  function automatic void take_object(object_t item);
    if (item.injected) begin
      injected_accepted++;
      if (flood_on) begin
        flood_taken.push_back(cycle);
      end
      return;
    end
    tag_await_object[item.tag] = 1'b0;
    tag_entry[item.tag] = item.entry;
  endfunction

  // outside models in reset
  function automatic void reset_models();
    results.delete();
    objects.delete();
    nc_waiting.delete();
    isect_waiting.delete();
    packets.delete();
    status_sent.delete();
    unbound.delete();
    res_shown_valid = 1'b0;
    obj_shown_valid = 1'b0;
    sh_shown_valid = 1'b0;
    nc_count = 0;
    isect_count = 0;
    returned_count = 0;
    expected_drops = 0;
    expected_format_errors = 0;
    for (int t = 0; t < TAGS; t++) begin
      tag_ray[t] = -1;
      tag_busy[t] = 1'b0;
      tag_result_pending[t] = 1'b0;
      tag_await_object[t] = 1'b0;
      tag_entry[t] = -1;
      tag_armed[t] = -1;
      tag_hold[t] = 0;
      tag_step_cycle[t] = 0;
      tag_result_cycle[t] = 0;
      tag_instance_seen[t] = 1'b0;
      tag_instance_cycle[t] = -1;
      tag_after_object[t] = 1'b0;
    end
    for (int r = 0; r < ray_count; r++) begin
      if (ray_phase[r] != DONE) begin
        ray_phase[r] = IDLE;
      end
    end
    for (int k = 0; k < LANES; k++) begin
      lane_admitted[k] = 1'b0;
      lane_instance_cycle[k] = -1;
      lane_rays[k] = 0;
      lane_parity[k] = -1;
      lane_last_request[k] = -100;
    end
    nc_waiting_cycle.delete();
    isect_waiting_cycle.delete();
    last_transfer = -100;
    for (int i = 0; i < (1 << RAY_ID_W); i++) begin
      id_ray[i] = -1;
    end
    rays_active = 0;
    rays_queued = 0;
  endfunction

  // next drives

  function automatic int pick_result();
    int due [$];
    foreach (results[i]) begin
      if (results[i].due <= cycle && (results[i].injected || tag_hold[results[i].tag] <= cycle)) begin
        due.push_back(i);
      end
    end
    if (due.size() == 0) begin
      return -1;
    end
    return due[$urandom_range(due.size() - 1)];
  endfunction

  function automatic int pick_object();
    int due [$];
    foreach (objects[i]) begin
      if (objects[i].due <= cycle && (objects[i].injected || tag_hold[objects[i].tag] <= cycle)) begin
        due.push_back(i);
      end
    end
    if (due.size() == 0) begin
      return -1;
    end
    return due[$urandom_range(due.size() - 1)];
  endfunction

  function automatic bit pattern_ready(int channel);
    if (stall_left[channel] > 0) begin
      stall_left[channel]--;
      return 1'b0;
    end
    if (run_left[channel] > 0) begin
      run_left[channel]--;
      return 1'b1;
    end
    stall_count[channel]++;
    stall_left[channel] = stall_count[channel] % 3;
    run_left[channel] = 1 + $urandom_range(3);
    return 1'b0;
  endfunction

  function automatic bit choose_ready(int channel, int percent);
    case (ready_mode)
      READY_RANDOM: return $urandom_range(99) < percent;
      READY_STALLS: return pattern_ready(channel);
      default: return 1'b1;
    endcase
  endfunction

  function automatic void choose_drives();
    int i;
    int occupancy;
    if (!sh_shown_valid && packets.size() > 0 && $urandom_range(99) >= sh_gap_percent) begin
      if (packets[0].ray < 0 || !ray_conflicts(packets[0].ray)) begin
        sh_shown = packets.pop_front();
        sh_shown_valid = 1'b1;
      end
    end
    if (!res_shown_valid && $urandom_range(99) >= res_gap_percent) begin
      i = pick_result();
      if (i >= 0) begin
        res_shown = results[i];
        results.delete(i);
        res_shown_valid = 1'b1;
      end
    end
    if (!obj_shown_valid && $urandom_range(99) >= obj_gap_percent) begin
      i = pick_object();
      if (i >= 0) begin
        obj_shown = objects[i];
        objects.delete(i);
        obj_shown_valid = 1'b1;
      end
    end
    ready_next[CH_HIT] = choose_ready(CH_HIT, hit_ready_percent);
    ready_next[CH_NC] = choose_ready(CH_NC, ready_percent);
    ready_next[CH_ISECT] = choose_ready(CH_ISECT, ready_percent);

    // the outside leaves reset with the unit, so it takes nothing left over from before
    if (cycle - last_low_cycle < RESET_SETTLE && !ready_after_reset) begin
      for (int c = 0; c < 3; c++) begin
        ready_next[c] = 1'b0;
      end
    end

    // a full pipeline takes only the second half of a step it has started
    if (capacity > 0) begin
      occupancy = (nc_count > isect_count ? nc_count : isect_count) - returned_count;
      ready_next[CH_NC] = nc_count < isect_count || occupancy < capacity;
      ready_next[CH_ISECT] = isect_count < nc_count || occupancy < capacity;
    end
  endfunction

  // clock and drive

  // Inputs change a quarter period after the falling edge, once the test
  // sequence has queued its work for the cycle, so that an access can start
  // in the first cycle after a reset and no clock edge inside the unit races
  // with them.
  always @(negedge clk) begin
    #(period_ns / 4.0);
    if (rst_n && reset_seen) begin
      choose_drives();
    end else begin
      for (int c = 0; c < 3; c++) begin
        ready_next[c] = 1'b0;
      end
    end
    sh_in_valid = sh_shown_valid && rst_n;
    sh_in_data = sh_shown_valid ? sh_shown.data : '0;
    node_res_valid = res_shown_valid && rst_n;
    node_res_data = res_shown_valid ? res_shown.data : '0;
    obj_ray_valid = obj_shown_valid && rst_n;
    obj_ray_data = obj_shown_valid ? obj_shown.data : '0;
    hit_ready = ready_next[CH_HIT];
    nc_req_ready = ready_next[CH_NC];
    isect_ray_ready = ready_next[CH_ISECT];
  end

  always @(posedge clk) begin
    bit sh_fire;
    bit hit_fire;
    bit nc_fire;
    bit isect_fire;
    bit res_fire;
    bit obj_fire;

    cycle++;
    sh_fire = sh_in_valid && sh_in_ready;
    hit_fire = hit_valid && hit_ready;
    nc_fire = nc_req_valid && nc_req_ready;
    isect_fire = isect_ray_valid && isect_ray_ready;
    res_fire = node_res_valid && node_res_ready;
    obj_fire = obj_ray_valid && obj_ray_ready;

    // no port takes a transfer while the logic behind it is in reset
    if (reset_seen && cycle - last_low_cycle <= RESET_SETTLE) begin
      if (sh_in_ready !== 1'b0 || node_res_ready !== 1'b0 || obj_ray_ready !== 1'b0) begin
        fail($sformatf("ready high %0d cycles after rst_n was sampled low (sh_in %b node_res %b obj_ray %b)",
                       cycle - last_low_cycle, sh_in_ready, node_res_ready, obj_ray_ready));
      end
    end

    // outputs are empty from the edge after the first edge of a reset
    if (reset_seen && cycle >= reset_start_cycle + 1 && cycle - last_low_cycle <= RESET_SETTLE) begin
      if (hit_valid !== 1'b0 || nc_req_valid !== 1'b0 || isect_ray_valid !== 1'b0) begin
        fail($sformatf("valid high %0d cycles after rst_n was sampled low (hit %b nc_req %b isect_ray %b)",
                       cycle - reset_start_cycle, hit_valid, nc_req_valid, isect_ray_valid));
      end
    end

    // every input port is ready again at edge n + 4 of a reset of n edges
    if (reset_seen && cycle - last_low_cycle == RESET_SETTLE + 1) begin
      if (sh_in_ready !== 1'b1 || node_res_ready !== 1'b1 || obj_ray_ready !== 1'b1) begin
        fail($sformatf("ready low %0d cycles after rst_n was last sampled low (sh_in %b node_res %b obj_ray %b)",
                       cycle - last_low_cycle, sh_in_ready, node_res_ready, obj_ray_ready));
      end
      if ((first_access[0] && !sh_fire) || (first_access[1] && !res_fire) || (first_access[2] && !obj_fire)) begin
        fail($sformatf("transfers presented in the first cycle after the reset not all taken %0d cycles after it (sh_in %b node_res %b obj_ray %b)",
                       cycle - last_low_cycle, sh_fire, res_fire, obj_fire));
      end
      first_access = '0;
    end

    if (sweep_on) begin
      if (sh_fire) sweep_events.push_back(int'(cycle - sweep_base) * 8);
      if (nc_fire) sweep_events.push_back(int'(cycle - sweep_base) * 8 + 1);
      if (isect_fire) sweep_events.push_back(int'(cycle - sweep_base) * 8 + 2);
      if (res_fire) sweep_events.push_back(int'(cycle - sweep_base) * 8 + 3);
      if (obj_fire) sweep_events.push_back(int'(cycle - sweep_base) * 8 + 4);
      if (hit_fire) sweep_events.push_back(int'(cycle - sweep_base) * 8 + 5);
    end

    if (!rst_n) begin
      if (cycle - last_low_cycle > 1) begin
        reset_start_cycle = cycle;
      end
      reset_seen = 1'b1;
      last_low_cycle = cycle;
      reset_models();
    end else if (reset_seen) begin
      if (sh_fire || hit_fire || nc_fire || isect_fire || res_fire || obj_fire) begin
        last_progress = cycle;
      end
      if (quiet_check && (hit_valid || nc_req_valid || isect_ray_valid)) begin
        fail($sformatf("output valid while the unit should be idle (hit %b nc_req %b isect_ray %b)", hit_valid,
                       nc_req_valid, isect_ray_valid));
      end

      // result-to-request latency without contention, to the cycle in which both halves have been valid
      if (nc_req_valid && tag_armed[nc_req_data[7:0]] >= 0) begin
        tag_nc_seen[nc_req_data[7:0]] = 1'b1;
      end
      if (isect_ray_valid && tag_armed[isect_ray_data[7:0]] >= 0) begin
        tag_isect_seen[isect_ray_data[7:0]] = 1'b1;
      end
      for (int t = 0; t < (latency_probe ? TAGS : 0); t++) begin
        if (tag_armed[t] >= 0 && tag_nc_seen[t] && tag_isect_seen[t]) begin
          latency_samples++;
          if (int'(cycle - tag_armed[t]) > latency_worst) begin
            latency_worst = int'(cycle - tag_armed[t]);
          end
          tag_armed[t] = -1;
        end
      end

      // steady-state window
      if (window_on && rays_active >= WINDOW_RAYS) begin
        if (window_cycles == 0) begin
          window_start_ns = $realtime;
        end
        window_cycles++;
        window_end_ns = $realtime;
        if (nc_fire) begin
          window_steps++;
        end
      end

      if (trace_on) begin
        if (sh_fire) begin
          trace_base = cycle;
        end
        if (nc_fire) trace_events.push_back(int'(cycle - trace_base) * 8 + 1);
        if (isect_fire) trace_events.push_back(int'(cycle - trace_base) * 8 + 2);
        if (res_fire) trace_events.push_back(int'(cycle - trace_base) * 8 + 3);
        if (obj_fire) trace_events.push_back(int'(cycle - trace_base) * 8 + 4);
        if (hit_fire) trace_events.push_back(int'(cycle - trace_base) * 8 + 5);
      end

      if (verbose) begin
        if (sh_fire) $display("%0d sh_in %h", cycle, sh_in_data);
        if (nc_fire) $display("%0d nc_req %h", cycle, nc_req_data);
        if (isect_fire) $display("%0d isect_ray %h", cycle, isect_ray_data);
        if (res_fire) $display("%0d node_res %h", cycle, node_res_data);
        if (obj_fire) $display("%0d obj_ray %h", cycle, obj_ray_data);
        if (hit_fire) $display("%0d hit %h", cycle, hit_data);
      end
      if (res_fire) begin
        res_shown_valid = 1'b0;
      end
      if (obj_fire) begin
        obj_shown_valid = 1'b0;
      end
      if (sh_fire) begin
        sh_shown_valid = 1'b0;
      end
      if (scramble_on) begin
        res_fire = 1'b0;
        obj_fire = 1'b0;
        sh_fire = 1'b0;
        nc_fire = 1'b0;
        isect_fire = 1'b0;
        hit_fire = 1'b0;
      end
      if (res_fire) begin
        take_result(res_shown);
      end
      if (obj_fire) begin
        take_object(obj_shown);
      end
      if (sh_fire) begin
        take_packet(sh_shown);
      end
      if (nc_fire) begin
        take_nc(nc_req_data);
      end
      if (isect_fire) begin
        take_isect(isect_ray_data);
      end
      if (hit_fire) begin
        take_record(hit_data);
      end
      if (nc_fire) begin
        check_phase(nc_req_data[7:0]);
      end
      if (nc_fire || isect_fire) begin
        last_transfer = cycle;
      end
    end

    // watchdog
    if (cycle > cycle_limit) begin
      stop($sformatf("watchdog: %0d cycles in test %s", cycle, test_name));
    end
    if (cycle - last_progress > STALL_LIMIT) begin
      stop($sformatf("watchdog: no transfer for %0d cycles, %0d rays in flight, %0d queued", STALL_LIMIT,
                     rays_active, rays_queued));
    end
  end

  // output protocol
  logic protocol_on;
  assign protocol_on = reset_seen && rst_n && cycle - last_low_cycle > RESET_SETTLE + 1;

  assert property (@(posedge clk) disable iff (!protocol_on)
                   hit_valid && !hit_ready |=> hit_valid && $stable(hit_data))
  else fail("hit_valid dropped or hit_data changed before hit_ready");

  assert property (@(posedge clk) disable iff (!protocol_on)
                   nc_req_valid && !nc_req_ready |=> nc_req_valid && $stable(nc_req_data))
  else fail("nc_req_valid dropped or nc_req_data changed before nc_req_ready");

  assert property (@(posedge clk) disable iff (!protocol_on)
                   isect_ray_valid && !isect_ray_ready |=> isect_ray_valid && $stable(isect_ray_data))
  else fail("isect_ray_valid dropped or isect_ray_data changed before isect_ray_ready");

  assert property (@(posedge clk) disable iff (!protocol_on)
                   !$isunknown({sh_in_ready, hit_valid, nc_req_valid, isect_ray_valid, node_res_ready, obj_ray_ready}))
  else fail("control output unknown");

  // sequence helpers

  task automatic tick(int n);
    repeat (n) begin
      @(negedge clk);
      last_progress = cycle;
    end
  endtask

  task automatic apply_reset(int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    last_progress = cycle;
  endtask

  task automatic push(logic [SH_IN_W-1:0] data, int r);
    packet_t packet;
    packet.data = data;
    packet.ray = r;
    packets.push_back(packet);
  endtask

  task automatic push_ray(int r);
    if (ray_phase[r] != IDLE && ray_phase[r] != DONE) begin
      stop($sformatf("ray %0d pushed while in flight", r));
    end
    ray_phase[r] = QUEUED;
    rays_queued++;
    push(ray_packet(r), r);
  endtask

  task automatic configure();
    push(config_packet(REG_ROOT, 32'(case_root)), -1);
    push(config_packet(REG_RESTART_LIMIT, 32'(case_limit)), -1);
  endtask

  task automatic wait_packets();
    while (packets.size() > 0 || sh_shown_valid) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_rays();
    while (packets.size() > 0 || sh_shown_valid || rays_active > 0 || rays_queued > 0) begin
      @(negedge clk);
    end
  endtask

  task automatic read_status(output logic [HIT_W-1:0] record);
    int answers;
    answers = status_answers + 1 + status_sent.size();
    push(kind_packet(KIND_STATUS), -1);
    while (status_answers < answers) begin
      @(negedge clk);
    end
    record = status_record;
  endtask

  // quiet status at the end of a phase
  task automatic check_status(bit bist_done, logic [MACROS-1:0] bist_fail);
    logic [HIT_W-1:0] record;
    logic [COUNT_W-1:0] drops;
    logic [COUNT_W-1:0] format_errors;
    read_status(record);
    if (record[2] != bist_done || record[3] != 1'b0 || record[17:4] != bist_fail) begin
      fail($sformatf("status: bist done %0d busy %0d fail %b, expected %0d 0 %b", record[2], record[3],
                     record[17:4], bist_done, bist_fail));
    end
    if (record[26:18] != 0) begin
      fail($sformatf("status: %0d rays in flight when none are", record[26:18]));
    end
    drops = expected_drops > 16'hffff ? 16'hffff : 16'(expected_drops);
    format_errors = expected_format_errors > 16'hffff ? 16'hffff : 16'(expected_format_errors);
    if (record[42:27] != drops || record[58:43] != format_errors) begin
      fail($sformatf("status: %0d dropped and %0d format errors, expected %0d and %0d", record[42:27],
                     record[58:43], drops, format_errors));
    end
    if (record[66:59] != case_limit || record[91:67] != case_root || record[95:92] != 4'd0) begin
      fail($sformatf("status: RESTART_LIMIT %0d ROOT %h top bits %h, expected %0d %h 0", record[66:59],
                     record[91:67], record[95:92], case_limit, case_root));
    end
  endtask

  task automatic finish_run(bit bist_done, logic [MACROS-1:0] bist_fail);
    wait_rays();
    tick(8);
    if (results.size() > 0 || objects.size() > 0 || res_shown_valid || obj_shown_valid) begin
      fail($sformatf("%0d results and %0d object rays still held by the outside", results.size(),
                     objects.size()));
    end
    if (nc_waiting.size() > 0 || isect_waiting.size() > 0) begin
      fail($sformatf("%0d nc_req and %0d isect_ray halves without their pair", nc_waiting.size(),
                     isect_waiting.size()));
    end
    for (int r = 0; r < ray_count; r++) begin
      if (ray_phase[r] != IDLE && ray_phase[r] != DONE) begin
        fail($sformatf("ray %0d has no hit record", ray_id(r)));
      end
    end
    quiet_check = 1'b1;
    tick(40);
    quiet_check = 1'b0;
    check_status(bist_done, bist_fail);
    $display("%0d rays, %0d steps, %0d cycles", records_total, steps_total, cycle);
    if (!cycles_shown) begin
      $display("FIGURE cycles %0d", cycle);
      cycles_shown = 1'b1;
    end
    if (errors == 0 && then_name != "") begin
      $display("test %s passed, test %s follows in the same run", test_name, then_name);
      return;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  task automatic push_all();
    for (int r = 0; r < ray_count; r++) begin
      push_ray(r);
    end
  endtask

  task automatic start(int reset_length);
    apply_reset(reset_length);
    configure();
  endtask

  // tests

  function automatic bit enters_instance(int r);
    for (int i = ray_word(r, 14); i < ray_word(r, 14) + ray_word(r, 15); i++) begin
      if (node_word(i, 2) == 3) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic test_workload();
    bit alone [MAX_RAYS];
    int count;
    start(4);
    ready_mode = READY_FULL;
    latency_min = 20;
    latency_max = 60;
    obj_delay_min = 4;
    obj_delay_max = 20;

    // single rays for the latency, some of them through an instance so that world steps after it are timed
    latency_probe = 1'b1;
    count = 0;
    for (int r = 0; r < ray_count; r++) begin
      alone[r] = count < 4 && (enters_instance(r) || r >= ray_count - 4);
      if (alone[r]) begin
        push_ray(r);
        wait_rays();
        count++;
      end
    end
    latency_probe = 1'b0;
    if (latency_samples == 0) begin
      fail("no result was followed by a request on its tag");
    end
    $display("latency over %0d results", latency_samples);
    $display("FIGURE latency_cycles %0d", latency_worst);
    if (latency_worst > LATENCY_LIMIT) begin
      fail($sformatf("result-to-request latency %0d cycles, limit %0d", latency_worst, LATENCY_LIMIT));
    end

    // sustained workload
    window_on = 1'b1;
    for (int r = 0; r < ray_count; r++) begin
      if (!alone[r]) begin
        push_ray(r);
      end
    end
    wait_rays();
    window_on = 1'b0;
    if (window_cycles == 0) begin
      fail($sformatf("never %0d rays in flight", WINDOW_RAYS));
    end else begin
      $display("FIGURE steps_per_cycle %0.4f", real'(window_steps) / real'(window_cycles));
      $display("FIGURE workload_start_ns %0.3f", window_start_ns);
      $display("FIGURE workload_end_ns %0.3f", window_end_ns);
      $display("window of %0d cycles with %0d steps", window_cycles, window_steps);
    end

    // idle with the clock running
    quiet_check = 1'b1;
    tick(40);
    $display("FIGURE idle_start_ns %0.3f", $realtime);
    tick(600);
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    quiet_check = 1'b0;
    finish_run(1'b0, '0);
  endtask

  task automatic run_traffic();
    start(4);
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    hit_ready_percent = 70;
    sh_gap_percent = 20;
    res_gap_percent = 20;
    obj_gap_percent = 20;
    latency_min = 1;
    latency_max = 40;
    obj_delay_min = 1;
    obj_delay_max = 12;
    uncull_percent = 30;
    push_all();
    wait_rays();
  endtask

  function automatic int deepest_level(int r);
    int deepest;
    deepest = 0;
    for (int i = ray_word(r, 14); i < ray_word(r, 14) + ray_word(r, 15); i++) begin
      if (node_word(i, 17) > deepest) begin
        deepest = node_word(i, 17);
      end
    end
    return deepest;
  endfunction

  // The deep chains again until each has run in every lane, so that every lane resumes a restart at every
  // level that the chains give. With no other ray sent, admissions go round the lanes in order, and a pass
  // of n rays moves the next pass on by n lanes, so a pass with an even count takes one more ray.
  task automatic chain_lanes();
    int chains [$];
    int spacer;
    int passes;
    bit covered;
    ready_mode = READY_FULL;
    sh_gap_percent = 0;
    res_gap_percent = 0;
    obj_gap_percent = 0;
    latency_min = 1;
    latency_max = 2;
    obj_delay_min = 1;
    obj_delay_max = 2;
    spacer = -1;
    for (int r = 0; r < ray_count; r++) begin
      if (deepest_level(r) >= CHAIN_LEVEL) begin
        chains.push_back(r);
      end else begin
        spacer = r;
      end
    end
    if (chains.size() == 0) begin
      fail($sformatf("no ray of %s reaches level %0d", case_path, CHAIN_LEVEL));
      return;
    end
    covered = 1'b0;
    passes = 0;
    while (!covered && passes < 2 * LANES) begin
      foreach (chains[i]) begin
        push_ray(chains[i]);
      end
      if (chains.size() % 2 == 0 && spacer >= 0) begin
        push_ray(spacer);
      end
      wait_rays();
      passes++;
      covered = 1'b1;
      foreach (chains[i]) begin
        covered &= ray_lanes[chains[i]] == (1 << LANES) - 1;
      end
    end
    foreach (chains[i]) begin
      if (ray_lanes[chains[i]] != (1 << LANES) - 1) begin
        fail($sformatf("ray %0d, which reaches level %0d, ran only in lanes %b", ray_id(chains[i]),
                       deepest_level(chains[i]), ray_lanes[chains[i]][LANES-1:0]));
      end
    end
    $display("%0d rays reaching level %0d or deeper run in every lane, %0d passes", chains.size(), CHAIN_LEVEL,
             passes);
  endtask

  // Rays are parked in the low slots of every lane with their first results held, and then run one slot
  // at a time in each lane. A lane's last ray runs alone, in slot 15 + 8 * lane so that empty slots lie on
  // both sides of it, with latencies long enough for a lane with no ray to stop its clock.
  task automatic lone_rays();
    int first;
    int tag;
    int survivor [LANES];
    int active [$];
    int samples;
    bit running;
    ready_mode = READY_FULL;
    sh_gap_percent = 0;
    res_gap_percent = 0;
    obj_gap_percent = 0;
    nested_percent = 0;
    latency_min = 1;
    latency_max = 4;
    obj_delay_min = 1;
    obj_delay_max = 4;
    first = ray_count - PARK_RAYS;
    if (first < 0) begin
      fail($sformatf("%s holds %0d rays, %0d are parked", case_path, ray_count, PARK_RAYS));
      return;
    end

    // park
    for (int t = 0; t < TAGS; t++) begin
      tag_hold[t] = cycle + 100000000;
    end
    for (int r = first; r < ray_count; r++) begin
      push_ray(r);
    end
    while (packets.size() > 0 || sh_shown_valid || unbound.size() > 0) begin
      @(negedge clk);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      survivor[lane] = lane * SLOTS + 15 + 8 * lane;
      if (tag_ray[survivor[lane]] < 0) begin
        fail($sformatf("no ray parked on tag %0d", survivor[lane]));
      end
    end

    // one slot at a time
    quiet_lanes = 1'b1;
    for (int slot = 0; slot < SLOTS; slot++) begin
      active.delete();
      for (int lane = 0; lane < LANES; lane++) begin
        tag = lane * SLOTS + slot;
        if (tag_ray[tag] >= 0 && tag != survivor[lane]) begin
          active.push_back(tag_ray[tag]);
          tag_hold[tag] = cycle;
        end
      end
      running = active.size() > 0;
      while (running) begin
        @(negedge clk);
        running = 1'b0;
        foreach (active[i]) begin
          running |= ray_phase[active[i]] != DONE;
        end
      end
    end

    // alone in the lane
    samples = phase_samples;
    latency_min = 12;
    latency_max = 40;
    obj_delay_min = 12;
    obj_delay_max = 40;
    for (int lane = 0; lane < LANES; lane++) begin
      tag_hold[survivor[lane]] = cycle;
    end
    wait_rays();
    quiet_lanes = 1'b0;
    for (int t = 0; t < TAGS; t++) begin
      tag_hold[t] = 0;
    end
    if (phase_samples == samples) begin
      fail("no request of a ray alone in its lane was timed against the lane's phase");
    end
    $display("%0d parked rays run one a lane, %0d steps checked for world steps, %0d requests timed against lane phase",
             PARK_RAYS, world_checks, phase_samples);
  endtask

  task automatic test_special();
    logic [HIT_W-1:0] record;
    start(4);
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    hit_ready_percent = 85;
    res_gap_percent = 10;
    latency_min = 1;
    latency_max = 30;
    obj_delay_min = 1;
    obj_delay_max = 8;
    malformed_percent = 10;
    uncull_percent = 30;

    // reserved kinds and an unknown register
    push(kind_packet(4'd4), -1);
    push(kind_packet(4'd15), -1);
    push(config_packet(4'd7, 32'hffff_ffff), -1);
    expected_format_errors += 2;
    push_all();
    finish_run(1'b0, '0);
  endtask

  task automatic test_stalls();
    start(4);
    ready_mode = READY_STALLS;
    for (int c = 0; c < 3; c++) begin
      stall_count[c] = c;
      run_left[c] = c;
      stall_left[c] = 0;
    end
    res_gap_percent = 30;
    obj_gap_percent = 30;
    latency_min = 1;
    latency_max = 24;
    obj_delay_min = 1;
    obj_delay_max = 6;
    uncull_percent = 30;
    push_all();
    finish_run(1'b0, '0);
  endtask

  task automatic test_deadlock();
    start(4);
    capacity = 16;
    hit_ready_percent = 30;
    ready_mode = READY_RANDOM;
    latency_min = 4;
    latency_max = 12;
    obj_delay_min = 1;
    obj_delay_max = 4;
    push_all();
    finish_run(1'b0, '0);
  endtask

  // Bursts of 4 to 8 results to one lane, back to back, queue in its result buffer, since the sort takes
  // one every second cycle. Each result's successor is held outside, so a result that the buffer loses
  // leaves its ray waiting. Bursts start in even and odd cycles, because a loss depends on which entry
  // waits behind the one being read.
  int backlog_waits = 0;
  bit backlog_on = 1'b0;

  always @(posedge clk) begin
    if (backlog_on && rst_n && node_res_valid && !node_res_ready) begin
      backlog_waits++;
    end
  end

  task automatic test_backlog();
    int picked;
    int lane_count [LANES];
    int burst [$];
    int burst_ray [$];
    longint taken_at [$];
    bit progressed [$];
    longint released;
    longint last_taken;
    int left;
    int taken;
    int waits;
    int bursts;
    int full_bursts;
    int lane_full [LANES];
    int most;
    start(4);
    ready_mode = READY_FULL;
    ready_percent = 100;
    hit_ready_percent = 100;
    sh_gap_percent = 0;
    res_gap_percent = 0;
    obj_gap_percent = 0;
    capacity = 0;
    malformed_percent = 0;
    uncull_percent = 0;
    nested_percent = 0;
    latency_min = 1;
    latency_max = 4;
    obj_delay_min = 1;
    obj_delay_max = 4;

    // park: with no other ray sent, admissions go round the lanes in order
    for (int t = 0; t < TAGS; t++) begin
      tag_hold[t] = cycle + 100000000;
    end
    picked = 0;
    for (int r = 0; r < ray_count && picked < LANES * BACKLOG_LANE_RAYS; r++) begin
      if (!ray_shared[r] && !enters_instance(r) && ray_word(r, 16) >= BACKLOG_MIN_STEPS) begin
        push_ray(r);
        picked++;
      end
    end
    while (packets.size() > 0 || sh_shown_valid || unbound.size() > 0) begin
      @(negedge clk);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_count[lane] = 0;
      lane_full[lane] = 0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        lane_count[lane] += tag_ray[lane * SLOTS + slot] >= 0;
      end
      if (lane_count[lane] < BACKLOG_LARGEST) begin
        fail($sformatf("lane %0d: %0d rays parked, fewer than %0d", lane, lane_count[lane], BACKLOG_LARGEST));
      end
    end

    // bursts
    bursts = 0;
    full_bursts = 0;
    most = 0;
    for (int round = 0; round < BACKLOG_ROUNDS; round++) begin
      for (int size = BACKLOG_SMALLEST; size <= BACKLOG_LARGEST; size++) begin
        for (int burst_at = 0; burst_at < 2 * LANES; burst_at++) begin
          int lane;
          lane = burst_at / 2;
          burst.delete();
          burst_ray.delete();
          taken_at.delete();
          progressed.delete();
          for (int slot = 0; slot < SLOTS && burst.size() < size; slot++) begin
            if (tag_ray[lane * SLOTS + slot] >= 0 && tag_result_pending[lane * SLOTS + slot]) begin
              burst.push_back(lane * SLOTS + slot);
              burst_ray.push_back(tag_ray[lane * SLOTS + slot]);
              taken_at.push_back(-1);
              progressed.push_back(1'b0);
            end
          end
          if (burst.size() < BACKLOG_SMALLEST) begin
            continue;
          end

          // release the burst in an even or odd cycle, hold each result's successor, and wait for a step or
          // record of each
          while (cycle % 2 != burst_at % 2) begin
            @(negedge clk);
          end
          waits = backlog_waits;
          backlog_on = 1'b1;
          released = cycle;
          foreach (burst[i]) begin
            tag_hold[burst[i]] = cycle;
          end
          left = burst.size();
          taken = 0;
          last_taken = cycle;
          while (left > 0) begin
            @(negedge clk);
            foreach (burst[i]) begin
              if (taken_at[i] < 0 && !tag_result_pending[burst[i]]) begin
                taken_at[i] = cycle;
                taken++;
                last_taken = cycle;
                tag_hold[burst[i]] = cycle + 100000000;
              end
              if (taken_at[i] >= 0 && !progressed[i] && (tag_busy[burst[i]] || ray_phase[burst_ray[i]] == DONE)) begin
                progressed[i] = 1'b1;
                left--;
                if (int'(cycle - released) > most) begin
                  most = int'(cycle - released);
                end
              end
            end
            if (left > 0 && cycle - last_taken > BACKLOG_BOUND) begin
              foreach (burst[i]) begin
                if (taken_at[i] < 0) begin
                  stop($sformatf("lane %0d: node_res took %0d of a burst of %0d results in %0d cycles, not the result for tag %0d",
                                 lane, taken, burst.size(), cycle - released, burst[i]));
                end else if (!progressed[i]) begin
                  stop($sformatf("lane %0d: the result for tag %0d (ray %0d), taken by node_res %0d cycles ago in a burst of %0d results to the lane, led to no step and no hit record: the lane lost it",
                                 lane, burst[i], ray_id(burst_ray[i]), cycle - taken_at[i], burst.size()));
                end
              end
            end
          end
          backlog_on = 1'b0;
          bursts++;
          if (backlog_waits > waits) begin
            full_bursts++;
            lane_full[lane]++;
          end
        end
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_full[lane] == 0) begin
        fail($sformatf("lane %0d: no burst used all four of the lane's result credits", lane));
      end
    end
    $display("%0d bursts of results to one lane, %0d of them held back by node_res_ready, %0d cycles of node_res_ready low; every result led on within %0d cycles of its release",
             bursts, full_bursts, backlog_waits, most);

    // the parked rays to their end
    for (int t = 0; t < TAGS; t++) begin
      tag_hold[t] = 0;
    end
    finish_run(1'b0, '0);
  endtask

  // results and object rays for tags with no ray waiting for them
  task automatic inject_result(int tag);
    result_t result;
    result.due = cycle;
    result.data = '0;
    result.data[7:0] = tag[7:0];
    result.data[9:8] = RES_LEAF_MISS;
    result.tag = tag;
    result.injected = 1'b1;
    result.entry = -1;
    result.nested = 1'b0;
    results.push_front(result);
    expected_drops++;
  endtask

  task automatic inject_object(int tag);
    object_t item;
    item.due = cycle;
    item.data = '0;
    item.data[7:0] = tag[7:0];
    item.tag = tag;
    item.injected = 1'b1;
    item.entry = -1;
    objects.push_front(item);
    expected_drops++;
  endtask

  task automatic reset_in_traffic(int length, int records);
    int target;
    int wait_cycles;
    target = records_total + records;
    wait_cycles = 0;
    while (records_total < target || results.size() == 0 || (objects.size() == 0 && wait_cycles < 4000)) begin
      @(negedge clk);
      wait_cycles += records_total >= target;
    end
    $display("reset of %0d cycles at %0.3f ns with %0d rays in flight, %0d results and %0d object rays outside",
             length, $realtime, rays_active, results.size(), objects.size());
    apply_reset(length);
  endtask

  // The coming edge is the only edge of the reset. Called once the inputs of the cycle are driven, so that
  // a transfer due at that edge meets the reset.
  task automatic minimum_reset();
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    last_progress = cycle;
  endtask

  task automatic after_drives();
    #(period_ns * 3.0 / 8.0);
  endtask

  // port states at the coming edge
  function automatic bit at_point(int point);
    case (point)
      0: return sh_in_valid && sh_in_ready && sh_shown.ray >= 0;
      1: return node_res_valid && node_res_ready && !res_shown.injected;
      2: return obj_ray_valid && obj_ray_ready && !obj_shown.injected;
      3: return hit_valid && !hit_ready;
      4: return nc_req_valid && !nc_req_ready;
      default: return isect_ray_valid && !isect_ray_ready;
    endcase
  endfunction

  function automatic string point_name(int point);
    case (point)
      0: return "a ray taken on sh_in";
      1: return "a node result taken";
      2: return "an object ray taken";
      3: return "a hit record waiting for hit_ready";
      4: return "a node request waiting for nc_req_ready";
      default: return "an intersection ray waiting for isect_ray_ready";
    endcase
  endfunction

  // status read, configuration, a result and an object ray for slots that wait for none, in the first cycle
  task automatic first_cycle_work(output int answers);
    answers = status_answers + 1;
    push(kind_packet(KIND_STATUS), -1);
    configure();
    inject_result(TAGS - 1);
    inject_object(TAGS - 2);
    first_access = 3'b111;
  endtask

  // the status read taken first after a reset finds nothing left from before it
  task automatic check_cleared(int answers, int drops, string after);
    logic [HIT_W-1:0] record;
    while (status_answers < answers) begin
      @(negedge clk);
    end
    record = status_record;
    if (record[3:2] != 2'b00 || record[17:4] != '0 || record[26:18] != 0 || record[42:27] > drops ||
        record[58:43] != 0 || record[66:59] != 0 || record[91:67] != 0) begin
      fail($sformatf("status after a reset at %s: bist done %0d busy %0d fail %b, %0d in flight, %0d dropped, %0d format errors, RESTART_LIMIT %0d, ROOT %h",
                     after, record[2], record[3], record[17:4], record[26:18], record[42:27], record[58:43],
                     record[66:59], record[91:67]));
    end
  endtask

  // minimum resets in full traffic, each at an edge that carries a transfer or finds an output waiting
  task automatic reset_points();
    int answers;
    int target;
    bit found;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    hit_ready_percent = 60;
    sh_gap_percent = 0;
    res_gap_percent = 0;
    obj_gap_percent = 0;
    latency_min = 4;
    latency_max = 30;
    obj_delay_min = 1;
    obj_delay_max = 10;
    ready_after_reset = 1'b1;
    push_all();
    for (int point = 0; point < POINTS; point++) begin
      target = records_total + POINT_RECORDS;
      while (records_total < target) begin
        @(negedge clk);
      end
      found = 1'b0;
      for (int waited = 0; waited < POINT_WAIT && !found; waited++) begin
        @(negedge clk);
        after_drives();
        found = at_point(point);
      end
      if (!found) begin
        fail($sformatf("no edge with %s in %0d cycles", point_name(point), POINT_WAIT));
        continue;
      end
      $display("minimum reset at %0.3f ns on %s, %0d rays in flight", $realtime, point_name(point), rays_active);
      minimum_reset();
      first_cycle_work(answers);
      for (int r = 0; r < ray_count; r++) begin
        if (ray_phase[r] == IDLE) begin
          push_ray(r);
        end
      end
      check_cleared(answers, 2, point_name(point));
    end
    wait_rays();
    ready_after_reset = 1'b0;
  endtask

  // Shader packets are taken in the same cycles after every reset. The lanes' timing can move by a cycle,
  // since a lane that was busy before the reset keeps its clock for one more cycle.
  function automatic void sweep_compare(int edge_at);
    int expected [$];
    int seen [$];
    foreach (sweep_reference[i]) begin
      if (sweep_reference[i] % 8 == 0 && sweep_reference[i] / 8 <= edge_at) begin
        expected.push_back(sweep_reference[i] / 8);
      end
    end
    foreach (sweep_events[i]) begin
      if (sweep_events[i] % 8 == 0) begin
        seen.push_back(sweep_events[i] / 8);
      end
    end
    if (seen != expected) begin
      fail($sformatf("reset at edge %0d after the last one: sh_in took packets at edges %p, the first run at %p", edge_at,
                     seen, expected));
    end
  endfunction

  task automatic sweep_start(int rays [$]);
    sweep_base = last_low_cycle;
    sweep_events.delete();
    configure();
    foreach (rays[i]) begin
      push_ray(rays[i]);
    end
    first_access = 3'b001;
  endtask

  // One ray in each lane runs after a minimum reset, and then again after every later reset, which comes
  // one edge later each time until the last hit record of the first run. So a reset meets every cycle of
  // every transfer between the top and the lanes, and every transfer before it is checked as in any test.
  task automatic reset_sweep();
    int rays [$];
    int entering;
    int span;
    bit enters;
    logic [31:0] outcome;
    ready_mode = READY_FULL;
    sh_gap_percent = 0;
    res_gap_percent = 0;
    obj_gap_percent = 0;
    latency_min = 3;
    latency_max = 3;
    obj_delay_min = 2;
    obj_delay_max = 2;
    ready_after_reset = 1'b1;
    entering = 0;
    for (int r = 0; r < ray_count && rays.size() < LANES; r++) begin
      outcome = ray_word(r, 10);
      enters = enters_instance(r);
      if (!ray_shared[r] && outcome[0] && ray_word(r, 16) >= SWEEP_MIN_STEPS && ray_word(r, 16) <= SWEEP_MAX_STEPS &&
          (enters ? entering < LANES / 2 : rays.size() - entering < LANES / 2)) begin
        rays.push_back(r);
        entering += enters;
      end
    end
    if (rays.size() < LANES) begin
      fail($sformatf("%s has fewer than %0d rays with a hit in %0d to %0d steps", case_path, LANES, SWEEP_MIN_STEPS,
                     SWEEP_MAX_STEPS));
      return;
    end

    // first run
    sweep_on = 1'b1;
    @(negedge clk);
    after_drives();
    minimum_reset();
    sweep_start(rays);
    wait_rays();
    sweep_reference = sweep_events;
    span = sweep_reference[$] / 8;

    // runs cut short
    @(negedge clk);
    after_drives();
    minimum_reset();
    sweep_start(rays);
    for (int edge_at = RESET_SETTLE + 1; edge_at <= span; edge_at++) begin
      while (cycle < sweep_base + edge_at - 1) begin
        @(negedge clk);
      end
      after_drives();
      minimum_reset();
      sweep_compare(edge_at);
      sweep_start(rays);
    end
    wait_rays();
    sweep_compare(span);
    sweep_on = 1'b0;
    ready_after_reset = 1'b0;
    check_status(1'b0, '0);
    $display("%0d minimum resets, one at each edge from the first transfer to the last hit record of rays %0d %0d %0d %0d",
             span - RESET_SETTLE, ray_id(rays[0]), ray_id(rays[1]), ray_id(rays[2]), ray_id(rays[3]));
  endtask

  // a ray alone in each lane after a minimum reset, each transfer as cycle * 8 + kind from its acceptance
  task automatic probe_lanes(int rays [$], output int probe [LANES][$]);
    after_drives();
    minimum_reset();
    configure();
    wait_packets();
    tick(IDLE_GAP);
    foreach (rays[i]) begin
      trace_events.delete();
      trace_on = 1'b1;
      push_ray(rays[i]);
      wait_rays();
      tick(IDLE_GAP);
      trace_on = 1'b0;
      probe[i] = trace_events;
    end
  endtask

  // The lane gates take each lane's busy output at edge 4 of a minimum reset, while it still shows the
  // lane's state from before the reset, so a lane whose only work was a ray waiting for its result keeps
  // its clock one cycle longer than an idle lane. Its phase, and with it the timing of a ray that it
  // runs alone later, then differs from that after a reset of an idle unit. The waiting rays sit in slot
  // 15 + 8 * lane, with empty slots on both sides.
  task automatic reset_busy_lanes();
    int rays [$];
    int idle [LANES][$];
    int busy [LANES][$];
    int parked [$];
    int survivor [LANES];
    bit running;
    bit enters;
    logic [31:0] outcome;
    ready_mode = READY_FULL;
    sh_gap_percent = 0;
    res_gap_percent = 0;
    obj_gap_percent = 0;
    latency_min = 3;
    latency_max = 3;
    obj_delay_min = 2;
    obj_delay_max = 2;
    for (int r = 0; r < ray_count && rays.size() < LANES; r++) begin
      outcome = ray_word(r, 10);
      if (!ray_shared[r] && outcome[0] && ray_word(r, 16) >= SWEEP_MIN_STEPS && ray_word(r, 16) <= SWEEP_MAX_STEPS) begin
        rays.push_back(r);
      end
    end
    for (int r = ray_count - 1; r >= 0 && parked.size() < PARK_RAYS; r--) begin
      if (!ray_shared[r]) begin
        parked.push_back(r);
      end
    end
    if (rays.size() < LANES || parked.size() < PARK_RAYS) begin
      fail($sformatf("%s has too few rays for the busy-lane reset", case_path));
      return;
    end

    // after a reset of an idle unit
    wait_rays();
    tick(IDLE_GAP);
    @(negedge clk);
    probe_lanes(rays, idle);

    // park, then run every ray but one in each lane
    for (int t = 0; t < TAGS; t++) begin
      tag_hold[t] = cycle + 100000000;
    end
    foreach (parked[i]) begin
      push_ray(parked[i]);
    end
    while (packets.size() > 0 || sh_shown_valid || unbound.size() > 0) begin
      @(negedge clk);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      survivor[lane] = lane * SLOTS + 15 + 8 * lane;
      if (tag_ray[survivor[lane]] < 0) begin
        fail($sformatf("no ray parked on tag %0d", survivor[lane]));
      end
    end
    for (int t = 0; t < TAGS; t++) begin
      if (t % SLOTS != 15 + 8 * (t / SLOTS)) begin
        tag_hold[t] = cycle;
      end
    end
    running = 1'b1;
    while (running) begin
      @(negedge clk);
      running = 1'b0;
      foreach (parked[i]) begin
        running |= ray_phase[parked[i]] != DONE && ray_tag[parked[i]] % SLOTS != 15 + 8 * (ray_tag[parked[i]] / SLOTS);
      end
    end
    tick(IDLE_GAP);

    // after a reset of lanes that each hold one waiting ray
    probe_lanes(rays, busy);
    for (int t = 0; t < TAGS; t++) begin
      tag_hold[t] = 0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (idle[lane].size() == 0 || idle[lane].size() != busy[lane].size()) begin
        fail($sformatf("ray %0d: %0d and %0d transfers after the two resets", ray_id(rays[lane]), idle[lane].size(),
                       busy[lane].size()));
      end else if (idle[lane] == busy[lane]) begin
        fail($sformatf("ray %0d has the same port timing after a reset of a busy lane as after one of an idle lane",
                       ray_id(rays[lane])));
      end
    end
    $display("rays %0d %0d %0d %0d alone after minimum resets of idle and of busy lanes", ray_id(rays[0]),
             ray_id(rays[1]), ray_id(rays[2]), ray_id(rays[3]));
  endtask

  // Random packets of every kind, results and object rays for random tags and random ready, with the
  // bench's model off, leave the unit in an arbitrary state, which a minimum reset must clear.
  task automatic scramble_reset();
    logic [SH_IN_W-1:0] data;
    result_t result;
    object_t item;
    int kind;
    int answers;
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    hit_ready_percent = 50;
    sh_gap_percent = 20;
    res_gap_percent = 20;
    obj_gap_percent = 20;
    scramble_on = 1'b1;
    for (int i = 0; i < SCRAMBLE_CYCLES; i++) begin
      if (packets.size() < 2) begin
        for (int k = 0; k < SH_IN_W / 32; k++) begin
          data[32 * k +: 32] = $urandom();
        end
        kind = $urandom_range(99);
        data[3:0] = kind < 50 ? KIND_RAY : kind < 75 ? KIND_CONFIG : kind < 85 ? KIND_STATUS : kind < 95 ? 4'(4 + kind % 12) : KIND_BIST;
        if (data[3:0] == KIND_CONFIG) begin
          data[7:5] = 3'd0;
        end
        push(data, -1);
      end
      if (results.size() < 2) begin
        for (int k = 0; k < NODE_RES_W / 32; k++) begin
          result.data[32 * k +: 32] = $urandom();
        end
        result.due = cycle;
        result.tag = result.data[7:0];
        result.injected = 1'b1;
        result.entry = -1;
        result.nested = 1'b0;
        results.push_back(result);
      end
      if (objects.size() < 2) begin
        for (int k = 0; k < OBJ_RAY_W / 32; k++) begin
          item.data[32 * k +: 32] = $urandom();
        end
        item.due = cycle;
        item.tag = item.data[7:0];
        item.injected = 1'b1;
        item.entry = -1;
        objects.push_back(item);
      end
      @(negedge clk);
    end
    after_drives();
    minimum_reset();
    scramble_on = 1'b0;
    answers = status_answers + 1;
    push(kind_packet(KIND_STATUS), -1);
    configure();
    first_access = 3'b001;
    check_cleared(answers, 0, "random traffic");
    $display("minimum reset after %0d cycles of random traffic", SCRAMBLE_CYCLES);
  endtask

  task automatic test_reset();
    int injected;
    int missed;
    int next;
    int tag;
    bit found;
    start(1);
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    hit_ready_percent = 80;
    res_gap_percent = 10;
    latency_min = 10;
    latency_max = 40;
    obj_delay_min = 4;
    obj_delay_max = 30;

    // reset in mid-traffic, then an access in the first cycle after it
    push_all();
    reset_in_traffic(3, ray_count / 4);
    configure();
    inject_result(TAGS - 1);
    inject_object(TAGS - 2);
    push_all();
    reset_in_traffic(1, ray_count / 3);
    configure();
    inject_result(TAGS - 3);
    push_all();
    wait_rays();

    // minimum resets
    reset_points();
    reset_sweep();
    reset_busy_lanes();
    scramble_reset();
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    hit_ready_percent = 80;
    sh_gap_percent = 0;
    res_gap_percent = 10;
    obj_gap_percent = 0;

    // Object rays for slots that wait for a result, one for every slot number, and now and then a
    // result for a slot that waits for its object ray. Each must show in the dropped count while the
    // slot's own transfer is held back. A new ray is sent whenever a tag is free, to keep every slot in
    // use, and the long latency keeps the steps below the unit's rate, to keep new rays from waiting
    // for their first step. An object ray goes to a slot that has taken an instance leaf before, in a
    // lane that has taken one for another slot since the slot's last step, where a stale mark of an
    // instance leaf on its way would keep it. A result waits until the slot's own instance leaf has
    // left the lane pipeline, because one right behind it is checked against the slot's state before
    // that leaf is written. Eight more object rays, two in each lane, go to a slot after another lane
    // has taken an instance leaf for the same slot number, which crosses the shared result bus.
    obj_delay_min = 60;
    obj_delay_max = 80;
    latency_min = 300;
    latency_max = 400;
    injected = 0;
    missed = 0;
    next = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int kind = 0; kind < 3; kind++) begin
        if ((kind == 1 && slot % 8 != 7) || (kind == 2 && slot % 8 != 3)) begin
          continue;
        end
        found = 1'b0;
        for (int wait_cycles = 0; wait_cycles < INJECT_WAIT && !found; wait_cycles++) begin
          if (rays_active + rays_queued < TAGS && ray_phase[next] inside {IDLE, DONE}) begin
            push_ray(next);
          end
          next = (next + 1) % ray_count;
          @(negedge clk);
          tag = $urandom_range(LANES - 1) * SLOTS + slot;
          if (kind == 1) begin
            tag = $urandom_range(TAGS - 1);
          end
          if (kind == 2) begin
            tag = (slot / 8) % LANES * SLOTS + $urandom_range(SLOTS - 1);
          end
          if (tag_ray[tag] < 0 || tag_hold[tag] > cycle) begin
            continue;
          end
          if (kind == 0 && tag_result_pending[tag] && !(res_shown_valid && res_shown.tag == tag) &&
              tag_instance_seen[tag] && lane_instance_cycle[tag / SLOTS] > tag_step_cycle[tag]) begin
            inject_object(tag);
            found = 1'b1;
          end else if (kind == 1 && tag_await_object[tag] && !(obj_shown_valid && obj_shown.tag == tag) &&
                       cycle - tag_result_cycle[tag] > PIPE_CLEAR) begin
            inject_result(tag);
            found = 1'b1;
          end else if (kind == 2 && tag_result_pending[tag] && !(res_shown_valid && res_shown.tag == tag) &&
                       other_instance(tag)) begin
            inject_object(tag);
            found = 1'b1;
          end
        end
        if (found) begin
          tag_hold[tag] = cycle + 100000;
          check_drop(tag);
          injected++;
        end else begin
          missed++;
        end
      end
    end
    $display("%0d transfers injected for slots that were not waiting for them, %0d not placed", injected, missed);
    if (missed > 0) begin
      fail($sformatf("%0d injections found no slot in the state they need", missed));
    end
    finish_run(1'b0, '0);
  endtask

  function automatic bit other_instance(int tag);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane != tag / SLOTS && tag_instance_cycle[lane * SLOTS + tag % SLOTS] > tag_step_cycle[tag]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // the injected transfer is counted while the slot's own transfer is still held outside
  task automatic check_drop(int tag);
    logic [HIT_W-1:0] record;
    int accepted;
    accepted = injected_accepted;
    while (injected_accepted == accepted) begin
      @(negedge clk);
    end
    tick(DROP_SETTLE);
    read_status(record);
    if (record[42:27] != COUNT_W'(expected_drops)) begin
      fail($sformatf("tag %0d: %0d transfers dropped after an injection, expected %0d", tag, record[42:27],
                     expected_drops));
    end
    tag_hold[tag] = cycle;
  endtask

  // both status counters driven past saturation
  task automatic test_counters();
    logic [HIT_W-1:0] record;
    int drops;
    int format_errors;
    start(4);
    drops = 0;
    format_errors = 0;
    while (drops < 1000 || format_errors < 1000) begin
      if (results.size() < 4 && drops < 1000) begin
        inject_result((drops % LANES) * SLOTS + (drops / LANES) % SLOTS);
        drops++;
      end
      if (packets.size() < 4 && format_errors < 1000) begin
        push(kind_packet(4'(4 + format_errors % 12)), -1);
        expected_format_errors++;
        format_errors++;
      end
      @(negedge clk);
    end
    while (results.size() > 0 || res_shown_valid || packets.size() > 0 || sh_shown_valid) begin
      @(negedge clk);
    end
    tick(20);
    check_status(1'b0, '0);
    while (drops <= 32'hffff || format_errors <= 32'hffff) begin
      if (results.size() < 4 && drops <= 32'hffff) begin
        inject_result((drops % LANES) * SLOTS + (drops / LANES) % SLOTS);
        drops++;
      end
      if (packets.size() < 4 && format_errors <= 32'hffff) begin
        push(kind_packet(4'(4 + format_errors % 12)), -1);
        expected_format_errors++;
        format_errors++;
      end
      @(negedge clk);
    end
    push_all();
    finish_run(1'b0, '0);
  endtask

  task automatic test_gating();
    int lanes;
    int rounds;
    int group;
    start(4);
    ready_mode = READY_FULL;
    latency_min = 2;
    latency_max = 6;
    obj_delay_min = 1;
    obj_delay_max = 3;

    // one ray at a time into lanes idle since long
    rounds = 0;
    lanes = 0;
    while (lanes < LANES && rounds < 4 * LANES) begin
      tick(100);
      push_ray(rounds % ray_count);
      wait_rays();
      rounds++;
      lanes = 0;
      for (int k = 0; k < LANES; k++) begin
        lanes += lane_admitted[k];
      end
    end
    if (lanes < LANES) begin
      fail($sformatf("only %0d lanes took a ray after %0d rounds", lanes, rounds));
    end

    // groups of rays after every idle gap around the gate hold time
    group = ray_count < LANES ? ray_count : LANES;
    for (int gap = 0; gap <= 16; gap++) begin
      tick(gap);
      for (int k = 0; k < group; k++) begin
        push_ray((gap * group + k) % ray_count);
      end
      wait_rays();
    end

    // An idle unit answers a ray in the same cycles whenever the ray arrives, because a stopped lane
    // keeps all of its state, the phase of its SRAM schedule included. The rays run alone twice after
    // a reset, the second time one cycle later, and must show the same port timing.
    latency_min = 3;
    latency_max = 3;
    obj_delay_min = 2;
    obj_delay_max = 2;
    for (int pass = 0; pass < 2; pass++) begin
      apply_reset(4);
      configure();
      wait_packets();
      tick(IDLE_GAP + pass);
      trace_events.delete();
      trace_on = 1'b1;
      for (int r = 0; r < ray_count; r++) begin
        push_ray(r);
        wait_rays();
        tick(IDLE_GAP);
      end
      trace_on = 1'b0;
      traces[pass] = trace_events;
    end
    if (traces[0].size() == 0 || traces[0].size() != traces[1].size()) begin
      fail($sformatf("%0d and %0d transfers in the two timed passes", traces[0].size(), traces[1].size()));
    end else begin
      for (int i = 0; i < traces[0].size(); i++) begin
        if (traces[0][i] != traces[1][i]) begin
          fail($sformatf("transfer %0d of the rays sent alone: kind %0d in cycle %0d, sent a cycle later %0d in %0d", i,
                         traces[0][i] % 8, traces[0][i] / 8, traces[1][i] % 8, traces[1][i] / 8));
          break;
        end
      end
    end
    $display("%0d transfers timed twice", traces[0].size());
    finish_run(1'b0, '0);
  endtask

  // status reads back to back until one reports the end of the march
  task automatic run_bist(output int cycles, output logic [MACROS-1:0] failed);
    int seen;
    bit first;
    bit finished;
    first = 1'b1;
    finished = 1'b0;
    push(kind_packet(KIND_BIST), -1);
    seen = status_answers;
    while (!finished) begin
      if (packets.size() == 0) begin
        push(kind_packet(KIND_STATUS), -1);
      end
      @(negedge clk);
      if (status_answers > seen) begin
        seen = status_answers;
        if (first && !status_record[3]) begin
          fail("status read after BIST start does not report it busy");
        end
        first = 1'b0;
        if (!status_record[3] && status_record[2]) begin
          finished = 1'b1;
          cycles = int'(status_record_sent - bist_accept_cycle);
          failed = status_record[17:4];
          if (cycles < MARCH_OPERATIONS) begin
            fail($sformatf("march test done after %0d cycles, fewer than its %0d operations on the store pair",
                           cycles, MARCH_OPERATIONS));
          end
        end
      end
    end
    while (packets.size() > 0 || sh_shown_valid || status_sent.size() > 0) begin
      @(negedge clk);
    end
  endtask

  task automatic test_bist();
    logic [HIT_W-1:0] record;
    logic [MACROS-1:0] failed;
    int cycles;
    int first;
    start(4);
    ready_mode = READY_FULL;
    latency_min = 1;
    latency_max = 20;

    read_status(record);
    if (record[3:2] != 2'b00 || record[17:4] != '0) begin
      fail($sformatf("status after reset: bist done %0d busy %0d fail %b", record[2], record[3], record[17:4]));
    end

    if (inject == "") begin
      run_bist(cycles, failed);
      $display("FIGURE march_cycles %0d", cycles);
      if (cycles > MARCH_LIMIT) begin
        fail($sformatf("march test took %0d cycles, limit %0d", cycles, MARCH_LIMIT));
      end
      if (failed != '0) begin
        fail($sformatf("BIST fails macros %b with no fault", failed));
      end

      // rays after BIST, then BIST start with rays in flight
      push_all();
      wait_rays();
      first = ray_count / 2;
      for (int r = 0; r < first; r++) begin
        push_ray(r);
      end
      push(kind_packet(KIND_BIST), -1);
      read_status(record);
      if (!record[3]) begin
        fail("status read behind BIST start does not report it busy");
      end
      if (rays_active > 0) begin
        fail($sformatf("BIST started with %0d rays in flight", rays_active));
      end
      for (int r = first; r < ray_count; r++) begin
        push_ray(r);
      end
      wait_rays();
      forever begin
        read_status(record);
        if (!record[3]) begin
          break;
        end
      end
      if (record[17:4] != '0) begin
        fail($sformatf("BIST with rays waiting fails macros %b", record[17:4]));
      end

      // reset in the middle of a march stops it and clears its flags
      push(kind_packet(KIND_BIST), -1);
      wait_packets();
      tick(1000);
      apply_reset(1);
      configure();
      read_status(record);
      if (record[3:2] != 2'b00 || record[17:4] != '0) begin
        fail($sformatf("status after a reset during BIST: done %0d busy %0d fail %b", record[2], record[3],
                       record[17:4]));
      end
      push_all();
      wait_rays();
      run_bist(cycles, failed);
      if (failed != '0) begin
        fail($sformatf("BIST after a reset during BIST fails macros %b", failed));
      end
    end else begin
      for (int m = 0; m < MACROS; m++) begin
        if (inject == "all" || inject.atoi() == m) begin
          rtu_fault_pkg::fault_macro = m;
          rtu_fault_pkg::fault_address = $urandom_range(m < 2 ? 255 : 63);
          rtu_fault_pkg::fault_bit = $urandom_range(m < 2 ? 127 : 255);
          rtu_fault_pkg::fault_value = 1'($urandom_range(1));
          run_bist(cycles, failed);
          if (failed != MACROS'(1) << m) begin
            fail($sformatf("stuck bit %0d at word %0d of macro %0d gives BIST fail %b", rtu_fault_pkg::fault_bit,
                           rtu_fault_pkg::fault_address, m, failed));
          end
        end
      end
      rtu_fault_pkg::fault_macro = -1;
      run_bist(cycles, failed);
      if (failed != '0) begin
        fail($sformatf("BIST after the faults were removed fails macros %b", failed));
      end
    end
    finish_run(1'b1, '0);
  endtask

  // a test that follows another in the same run starts from these
  function automatic void outside_defaults();
    ready_mode = READY_FULL;
    ready_percent = 100;
    hit_ready_percent = 100;
    sh_gap_percent = 0;
    res_gap_percent = 0;
    obj_gap_percent = 0;
    latency_min = 1;
    latency_max = 1;
    obj_delay_min = 1;
    obj_delay_max = 1;
    capacity = 0;
    malformed_percent = 0;
    uncull_percent = 0;
    nested_percent = 0;
  endfunction

  // A node result sent again 1 to 8 cycles after the first one finds its slot waiting for no result,
  // whether the first one ended the ray or took it into an instance whose object ray is held back.
  // Each ray runs alone, so the four rays after each reset take the four lanes in turn, and the result
  // latency takes two values so that the first result meets both phases of the lane.
  localparam int DUPLICATE_GAPS = 8;
  localparam int DUPLICATE_LATENCY = 4;
  localparam int DUPLICATE_HOLD = 24;
  localparam int DUPLICATE_SETTLE = 40;

  int hit_records = 0;

  always @(posedge clk) begin
    if (rst_n && hit_valid && hit_ready && hit_data[1:0] == REC_HIT) begin
      hit_records++;
    end
  end

  task automatic duplicate_result(int r, logic [1:0] kind, int gap, output int lane);
    result_t copy;
    logic [HIT_W-1:0] record;
    string name;
    int returned;
    int accepted;
    int records;
    longint taken;
    bit found;
    lane = -1;
    name = "leaf-miss";
    if (kind == RES_INSTANCE) begin
      name = "instance-leaf";
    end
    records = hit_records;
    returned = returned_count;
    push_ray(r);

    // the result of that kind, then its copy
    found = 1'b0;
    while (!found && ray_phase[r] != DONE) begin
      @(negedge clk);
      found = returned_count != returned && !res_shown.injected && res_shown.data[9:8] == kind;
      returned = returned_count;
    end
    if (!found) begin
      fail($sformatf("ray %0d ended without a %s result", ray_id(r), name));
      return;
    end
    taken = cycle;
    lane = res_shown.tag / SLOTS;
    if (kind == RES_INSTANCE) begin
      tag_hold[res_shown.tag] = cycle + DUPLICATE_HOLD;
    end
    copy = res_shown;
    copy.injected = 1'b1;
    copy.due = taken + gap - 1;
    results.push_front(copy);
    expected_drops++;
    accepted = injected_accepted;
    while (injected_accepted == accepted) begin
      @(negedge clk);
    end
    if (cycle != taken + gap) begin
      fail($sformatf("lane %0d: a %s result taken at edge t was taken again at edge t+%0d, not t+%0d", lane, name,
                     cycle - taken, gap));
    end

    wait_rays();
    tick(DUPLICATE_SETTLE);
    read_status(record);
    if (hit_records != records + 1 || record[26:18] != 0 || record[42:27] != COUNT_W'(expected_drops) ||
        record[58:43] != 0) begin
      fail($sformatf("lane %0d: a %s result taken at edge t and again at edge t+%0d, at result latency %0d, gives %0d hit records, %0d rays in flight, %0d dropped transfers and %0d format errors, expected 1, 0, %0d and 0",
                     lane, name, gap, latency_min, hit_records - records, record[26:18], record[42:27],
                     record[58:43], expected_drops));
    end
  endtask

  task automatic test_duplicate();
    logic [31:0] outcome;
    logic [1:0] kinds [2];
    int rays [2];
    bit [LANES-1:0] lanes;
    int lane;
    outside_defaults();
    obj_delay_min = 2;
    obj_delay_max = 2;
    kinds[0] = RES_LEAF_MISS;
    kinds[1] = RES_INSTANCE;
    rays[0] = -1;
    rays[1] = -1;
    for (int r = ray_count - 1; r >= 0; r--) begin
      outcome = ray_word(r, 10);
      if (!ray_shared[r] && !enters_instance(r) && !outcome[0] && ray_word(r, 16) == 2) begin
        rays[0] = r;
      end
      if (!ray_shared[r] && enters_instance(r) && ray_word(r, 16) <= 4) begin
        rays[1] = r;
      end
    end
    if (rays[0] < 0 || rays[1] < 0) begin
      stop($sformatf("%s has no two-step ray ending on a leaf miss or no short ray through an instance", case_path));
    end

    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = 0; offset < 2; offset++) begin
        lanes = '0;
        latency_min = DUPLICATE_LATENCY + offset;
        latency_max = latency_min;
        for (int gap = 1; gap <= DUPLICATE_GAPS; gap++) begin
          start(1);
          for (int turn = 0; turn < LANES; turn++) begin
            duplicate_result(rays[kind], kinds[kind], gap, lane);
            if (lane >= 0) begin
              lanes[lane] = 1'b1;
            end
          end
        end
        if (lanes != '1) begin
          fail($sformatf("results sent again at latency %0d in lanes %b only", latency_min, lanes));
        end
      end
    end
    $display("leaf-miss and instance-leaf results of rays %0d and %0d sent again 1 to %0d cycles later in every lane, at result latencies %0d and %0d",
             ray_id(rays[0]), ray_id(rays[1]), DUPLICATE_GAPS, DUPLICATE_LATENCY, DUPLICATE_LATENCY + 1);
    finish_run(1'b0, '0);
  endtask

  // Node results or object rays with a reserved bit set, sent back to back for free slots of one lane,
  // fill the lane's buffer and the steer's skid entry, and a minimum reset meets them 1 to 20 edges
  // after the first one is taken. The first status record after the reset counts none of them.
  //
  // The top sends to a lane only while it holds a credit for the lane's buffer (specification, Credits
  // and grants), so a flood is taken at the port's full rate (node_res at every edge, obj_ray at every
  // second one) for as many transfers as the top holds credits for the lane, and one more into the
  // skid entry. A reset sets the credits again and keeps no credit that a lane returns after edge 2
  // (specification, Reset), so every flood has the run of the first flood of its port and lane, which
  // is let run to its end after a reset of an idle unit, or as much of that run as comes before its own
  // reset. A last flood, also let run to its end, follows the last reset. Only the run is compared: the
  // edges after it move by one with the phase that the lane's SRAM schedule had when its clock
  // stopped, which differs after a reset that met the lane busy.
  localparam int FLOOD_TRANSFERS = 14;
  localparam int FLOOD_EDGES = 20;

  bit flood_held = 1'b0;
  int flood_waits [2] = '{0, 0};

  // obj_ray_ready falls for one cycle after every transfer, so only a second cycle shows a full skid entry
  always @(posedge clk) begin
    if (flood_on && rst_n) begin
      if (node_res_valid && !node_res_ready) begin
        flood_waits[0]++;
      end
      if (obj_ray_valid && !obj_ray_ready && flood_held) begin
        flood_waits[1]++;
      end
    end
    flood_held = obj_ray_valid && !obj_ray_ready;
  end

  // edges 0 lets the flood run to its end, and the reset then meets an idle unit
  task automatic flood_reset(int port, int lane, int edges, output int taken [$], output int cut);
    result_t result;
    object_t item;
    string name;
    int accepted;
    int answers;
    int tag;
    longint first;
    name = "node results";
    for (int i = 0; i < FLOOD_TRANSFERS; i++) begin
      tag = lane * SLOTS + i;
      if (port == 0) begin
        result.due = cycle;
        result.data = '0;
        result.data[7:0] = tag[7:0];
        result.data[9:8] = RES_LEAF_MISS;
        result.data[16 + i % 16] = 1'b1;
        result.tag = tag;
        result.injected = 1'b1;
        result.entry = -1;
        result.nested = 1'b0;
        results.push_back(result);
      end else begin
        name = "object rays";
        item.due = cycle;
        item.data = '0;
        item.data[7:0] = tag[7:0];
        item.data[8 + i % 24] = 1'b1;
        item.tag = tag;
        item.injected = 1'b1;
        item.entry = -1;
        objects.push_back(item);
      end
    end

    // rst_n first sampled low the given number of edges after the first transfer
    accepted = injected_accepted;
    flood_taken.delete();
    flood_on = 1'b1;
    while (injected_accepted == accepted) begin
      @(negedge clk);
    end
    first = cycle;
    if (edges > 0) begin
      while (cycle < first + edges - 1) begin
        @(negedge clk);
      end
    end else begin
      while (injected_accepted < accepted + FLOOD_TRANSFERS) begin
        @(negedge clk);
      end
      tick(DROP_SETTLE);
    end
    after_drives();
    minimum_reset();
    flood_on = 1'b0;
    // the edge at which rst_n is first sampled low, counted from the first transfer
    cut = int'(cycle - first);
    taken.delete();
    foreach (flood_taken[i]) begin
      taken.push_back(int'(flood_taken[i] - first));
    end

    answers = status_answers + 1;
    push(kind_packet(KIND_STATUS), -1);
    first_access = 3'b001;
    check_cleared(answers, 0, $sformatf("edge %0d after the first of %0d %s with a reserved bit set for lane %0d",
                                        edges, FLOOD_TRANSFERS, name, lane));
  endtask

  function automatic string flood_name(int port);
    if (port == 0) begin
      return "node results";
    end
    return "object rays";
  endfunction

  function automatic string edge_list(int edges [$]);
    string text;
    text = "";
    foreach (edges[i]) begin
      if (i > 0) begin
        text = {text, " "};
      end
      text = {text, $sformatf("%0d", edges[i])};
    end
    return text;
  endfunction

  // transfers taken at the port's full rate from the first one of a flood
  function automatic int flood_run(int port, int taken [$]);
    int run;
    run = 0;
    while (run < taken.size() && taken[run] == run * (port + 1)) begin
      run++;
    end
    return run;
  endfunction

  // the run of a flood cut by the reset at edge cut, against the run of the first flood
  function automatic void flood_compare(int port, int lane, int first_run, int taken [$], int cut);
    int expected;
    expected = 0;
    for (int i = 0; i < first_run; i++) begin
      expected += i * (port + 1) < cut;
    end
    if (flood_run(port, taken) != expected) begin
      fail($sformatf("flood of %s for lane %0d before a reset at edge %0d: %0d taken at full rate, at edges %s; the first flood, after a reset of an idle unit, had %0d",
                     flood_name(port), lane, cut, flood_run(port, taken), edge_list(taken), first_run));
    end
  endfunction

  task automatic test_reset_errors();
    int reference [$];
    int taken [$];
    int cut;
    int compared;
    int first_run [2];
    start(4);
    outside_defaults();
    ready_after_reset = 1'b1;
    compared = 0;
    for (int port = 0; port < 2; port++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        flood_reset(port, lane, 0, reference, cut);
        first_run[port] = flood_run(port, reference);
        if (reference.size() != FLOOD_TRANSFERS || first_run[port] == 0 || first_run[port] >= FLOOD_TRANSFERS) begin
          fail($sformatf("first flood of %s for lane %0d: %0d of %0d transfers taken, %0d at full rate, at edges %s",
                         flood_name(port), lane, reference.size(), FLOOD_TRANSFERS, first_run[port],
                         edge_list(reference)));
        end
        for (int edges = 1; edges <= FLOOD_EDGES + 1; edges++) begin
          flood_reset(port, lane, edges <= FLOOD_EDGES ? edges : 0, taken, cut);
          flood_compare(port, lane, first_run[port], taken, cut);
          compared++;
        end
      end
    end
    ready_after_reset = 1'b0;
    if (flood_waits[0] == 0 || flood_waits[1] == 0) begin
      fail($sformatf("no flood filled a skid entry: node_res waited %0d cycles and obj_ray %0d", flood_waits[0],
                     flood_waits[1]));
    end
    $display("%0d minimum resets 1 to %0d edges into %0d node results or object rays with a reserved bit set for one lane, with node_res held back for %0d cycles and obj_ray for %0d",
             2 * LANES * FLOOD_EDGES, FLOOD_EDGES, FLOOD_TRANSFERS, flood_waits[0], flood_waits[1]);
    $display("%0d floods after a reset, each with as many node results (%0d) or object rays (%0d) taken at full rate as the first flood of its port and lane",
             compared, first_run[0], first_run[1]);
    configure();
    finish_run(1'b0, '0);
  endtask

  // Minimum resets 1 to ADMIT_EDGES edges after the first of four rays, one for each lane, is taken on
  // sh_in meet each lane's admissions and the credits that it returns for them. A lane's clock gate
  // stays open while a credit to or from the lane is pending (specification, Clocks), so it closes only
  // once the top holds every credit for the lane, and a stopped lane keeps the phase of its SRAM
  // schedule. After each of these resets a ray alone in each lane therefore shows the same port timing
  // after an idle gap of IDLE_GAP cycles as after one a cycle longer. A credit that the top kept from
  // before the reset would hold the lane's clock running and move its timing with the gap. Both passes
  // at a reset edge begin with a reset of an idle unit, so that nothing else differs.
  localparam int ADMIT_EDGES = 12;

  task automatic admission_pass(int rays [$], int edges, int gap, output int trace [$]);
    longint first;
    tick(IDLE_GAP);
    after_drives();
    minimum_reset();
    configure();
    wait_packets();
    tick(IDLE_GAP);
    foreach (rays[i]) begin
      push_ray(rays[i]);
    end
    while (rays_active == 0) begin
      @(negedge clk);
    end
    first = cycle;
    while (cycle < first + edges - 1) begin
      @(negedge clk);
    end
    after_drives();
    minimum_reset();
    configure();
    wait_packets();
    tick(gap);
    trace_events.delete();
    trace_on = 1'b1;
    foreach (rays[i]) begin
      push_ray(rays[i]);
      wait_rays();
      tick(IDLE_GAP);
    end
    trace_on = 1'b0;
    trace = trace_events;
  endtask

  task automatic test_admissions();
    int rays [$];
    int trace [2][$];
    logic [31:0] outcome;
    int timed;
    outside_defaults();
    latency_min = 3;
    latency_max = 3;
    obj_delay_min = 2;
    obj_delay_max = 2;
    for (int r = 0; r < ray_count && rays.size() < LANES; r++) begin
      outcome = ray_word(r, 10);
      if (!ray_shared[r] && outcome[0] && ray_word(r, 16) >= SWEEP_MIN_STEPS && ray_word(r, 16) <= SWEEP_MAX_STEPS) begin
        rays.push_back(r);
      end
    end
    if (rays.size() < LANES) begin
      fail($sformatf("%s has fewer than %0d rays with a hit in %0d to %0d steps", case_path, LANES, SWEEP_MIN_STEPS,
                     SWEEP_MAX_STEPS));
      finish_run(1'b0, '0);
      return;
    end
    timed = 0;
    for (int edges = 1; edges <= ADMIT_EDGES; edges++) begin
      for (int pass = 0; pass < 2; pass++) begin
        admission_pass(rays, edges, IDLE_GAP + pass, trace[pass]);
      end
      if (trace[0].size() == 0 || trace[0].size() != trace[1].size()) begin
        fail($sformatf("reset %0d edges after the first ray was taken: %0d and %0d transfers of the rays alone after idle gaps of %0d and %0d cycles",
                       edges, trace[0].size(), trace[1].size(), IDLE_GAP, IDLE_GAP + 1));
      end else begin
        for (int i = 0; i < trace[0].size(); i++) begin
          if (trace[0][i] != trace[1][i]) begin
            fail($sformatf("reset %0d edges after the first ray was taken: transfer %0d of the rays alone, kind %0d in cycle %0d after an idle gap of %0d cycles, kind %0d in cycle %0d after one of %0d",
                           edges, i, trace[0][i] % 8, trace[0][i] / 8, IDLE_GAP, trace[1][i] % 8, trace[1][i] / 8,
                           IDLE_GAP + 1));
            break;
          end
        end
      end
      timed += trace[0].size();
    end
    $display("%0d minimum resets, two at each edge 1 to %0d after the first of rays %0d %0d %0d %0d was taken; %0d transfers of the rays alone after them timed against an idle gap a cycle longer",
             2 * ADMIT_EDGES, ADMIT_EDGES, ray_id(rays[0]), ray_id(rays[1]), ray_id(rays[2]), ray_id(rays[3]), timed);
    finish_run(1'b0, '0);
  endtask

  // The first step and the hit record of every ray, counted from its transfer on sh_in. A step is
  // seen when both of its halves have been taken.
  bit watch_on = 1'b0;
  int watch_rays = 0;
  int watch_step_bound = 0;
  int watch_record_bound = 0;
  int watch_count = 0;
  int watch_stepped = 0;
  longint watch_sent [MAX_RAYS];
  int watch_order [MAX_RAYS];
  int watch_before [MAX_RAYS];
  bit watch_moved [MAX_RAYS];
  int watch [$];
  int step_worst = 0;
  int record_worst = 0;
  int ahead_worst = 0;

  always @(negedge clk) begin
    int r;
    int age;
    int ahead;
    if (watch_on && rst_n) begin
      foreach (unbound[i]) begin
        r = unbound[i];
        if (watch_sent[r] < 0) begin
          watch_sent[r] = cycle;
          watch_order[r] = watch_count++;
          watch_before[r] = records_total;
          watch_moved[r] = 1'b0;
          watch.push_back(r);
        end
        age = int'(cycle + 1 - watch_sent[r]);
        if (watch_order[r] < watch_rays && age > step_worst) begin
          step_worst = age;
        end
        if (watch_order[r] < watch_rays && watch_step_bound > 0 && age > watch_step_bound) begin
          watch_on = 1'b0;
          stop($sformatf("ray %0d, taken on sh_in in cycle %0d, has made no step %0d cycles later, bound %0d",
                         ray_id(r), watch_sent[r], age, watch_step_bound));
          break;
        end
      end
      for (int i = watch.size() - 1; i >= 0 && watch_on; i--) begin
        r = watch[i];
        if (!watch_moved[r] && ray_phase[r] != SENT) begin
          watch_moved[r] = 1'b1;
          watch_stepped += watch_order[r] < watch_rays;
        end
        ahead = records_total - watch_before[r];
        if (ray_phase[r] == DONE) begin
          if (ahead - 1 > ahead_worst) begin
            ahead_worst = ahead - 1;
          end
          if (int'(cycle - watch_sent[r]) > record_worst) begin
            record_worst = int'(cycle - watch_sent[r]);
          end
          watch.delete(i);
        end else if (watch_record_bound > 0 && ahead > watch_record_bound) begin
          watch_on = 1'b0;
          stop($sformatf("ray %0d, taken on sh_in in cycle %0d, has no hit record after %0d records of other rays in %0d cycles, bound %0d records",
                         ray_id(r), watch_sent[r], ahead, cycle - watch_sent[r], watch_record_bound));
          break;
        end
      end
    end
  end

  function automatic void watch_start(int rays, int step_bound, int record_bound);
    for (int r = 0; r < ray_count; r++) begin
      watch_sent[r] = -1;
    end
    watch.delete();
    watch_count = 0;
    watch_stepped = 0;
    watch_rays = rays;
    watch_step_bound = step_bound;
    watch_record_bound = record_bound;
    step_worst = 0;
    record_worst = 0;
    ahead_worst = 0;
    watch_on = 1'b1;
  endfunction

  // the other 63 slots of a lane take at most 3 steps each ahead of a new two-step ray, at a grant every 4 cycles: 756, and 44 for admission
  localparam int FIRST_STEP_BOUND = 800;
  // the other 63 done slots of a lane go first, each after a record of each other lane: 63 + 3 * 64 = 255, and 65 for the buffers and the ray's step
  localparam int RECORD_BOUND = 320;
  localparam int STREAM_LATENCY = 20;

  // Rays of two steps, back to back from a reset, keep every slot of every lane in use. A new ray takes
  // the lowest free slot of its lane, so the lane's ready slots must take turns for a ray in a high
  // slot to get its first step while new rays keep arriving.
  task automatic test_stream();
    longint begun;
    int count;
    start(4);
    outside_defaults();
    latency_min = STREAM_LATENCY;
    latency_max = STREAM_LATENCY;
    wait_packets();
    begun = cycle;
    count = 0;
    watch_start(MAX_RAYS, FIRST_STEP_BOUND, 0);
    for (int r = 0; r < ray_count; r++) begin
      if (ray_word(r, 16) == 2) begin
        push_ray(r);
        count++;
      end
    end
    wait_rays();
    watch_on = 1'b0;
    $display("%0d rays of two steps in %0d cycles, each with its first step within %0d cycles of its transfer, bound %0d",
             count, cycle - begun, step_worst, FIRST_STEP_BOUND);
    finish_run(1'b0, '0);
  endtask

  // Rays through the whole tree keep sh_in busy from a reset. The rays that fill the slots must each
  // make a first step within the bound of the two-step rays. Later rays wait on sh_in for a ray to
  // finish, which takes far longer, so the run ends with a reset once the first ones have all stepped.
  task automatic test_tree();
    longint begun;
    int count;
    int steps;
    start(4);
    outside_defaults();
    latency_min = STREAM_LATENCY;
    latency_max = STREAM_LATENCY;
    wait_packets();
    begun = cycle;
    steps = steps_total;
    count = 0;
    watch_start(TAGS, FIRST_STEP_BOUND, 0);
    for (int r = 0; r < ray_count; r++) begin
      if (ray_word(r, 16) > 2) begin
        push_ray(r);
        count++;
      end
    end
    if (count <= TAGS) begin
      stop($sformatf("%s has %0d rays through the whole tree, too few to keep sh_in busy", case_path, count));
    end
    while (watch_stepped < TAGS) begin
      @(negedge clk);
    end
    watch_on = 1'b0;
    $display("%0d rays through the whole tree sent, the first %0d each with its first step within %0d cycles of its transfer, bound %0d, %0d steps in %0d cycles",
             count, TAGS, step_worst, FIRST_STEP_BOUND, steps_total - steps, cycle - begun);
    apply_reset(1);
    configure();
    finish_run(1'b0, '0);
  endtask

  // Rays of one step, with hit_ready high in one cycle of ten at random, fill every slot with finished
  // rays, and each freed slot takes a new ray that soon finishes too, so the lane's done slots must
  // take turns.
  task automatic test_throttle();
    longint begun;
    int count;
    start(4);
    outside_defaults();
    ready_mode = READY_RANDOM;
    hit_ready_percent = 10;
    latency_max = 4;
    wait_packets();
    begun = cycle;
    count = 0;
    watch_start(MAX_RAYS, 0, RECORD_BOUND);
    for (int r = 0; r < ray_count; r++) begin
      if (ray_word(r, 16) == 1) begin
        push_ray(r);
        count++;
      end
    end
    wait_rays();
    watch_on = 1'b0;
    $display("%0d rays of one step in %0d cycles, each with its hit record within %0d records of other rays and %0d cycles of its transfer, bound %0d records",
             count, cycle - begun, ahead_worst, record_worst, RECORD_BOUND);
    finish_run(1'b0, '0);
  endtask

  // Every slot of every lane holds a ray of two steps whose results wait outside, so the bench sets which
  // slots are ready and which are done when a lane picks. A round gives the same slots in every lane. Their
  // first results arrive while the step outputs are full, after slot 63 was the last slot issued, and their
  // second results while the hit outputs are full, behind slot 63, or behind slot 0 when the round holds
  // slot 63. Each lane's first pick then takes the lowest slot of the round, or the lowest above slot 0, and
  // every later pick the next one up. A lane that picks two slots at once loses a ray, which then makes no
  // further step or sends no hit record.
  localparam int PICK_GROUP = 8;
  localparam int PICK_SHAPES = PICK_GROUP * (PICK_GROUP - 1) / 2;
  localparam int PICK_BOUND = 2000;

  typedef bit [SLOTS-1:0] slot_set_t;

  int pick_rays [$];
  int pick_next = 0;
  slot_set_t pick_rounds [$];

  function automatic void pick_shape(int shape, output int low, output int high);
    int n;
    n = 0;
    low = 0;
    high = 1;
    for (int a = 0; a < PICK_GROUP; a++) begin
      for (int b = a + 1; b < PICK_GROUP; b++) begin
        if (n == shape) begin
          low = a;
          high = b;
        end
        n++;
      end
    end
  endfunction

  function automatic slot_set_t pick_pair(slot_set_t slots, int group, int shape);
    int low;
    int high;
    pick_shape(shape, low, high);
    slots[PICK_GROUP * group + low] = 1'b1;
    slots[PICK_GROUP * group + high] = 1'b1;
    return slots;
  endfunction

  // The picks find the lowest set slot in groups of eight. Over the rounds, each pick meets every pair of
  // slots in a group and every pair of groups as the two lowest it chooses from, and every slot alone in its
  // group below a higher group. Slot 63 is kept out above a round's lowest slots, so that the done picks of
  // such a round start from slot 63.
  function automatic void pick_plan();
    slot_set_t above;
    int groups;
    int n;
    int low;
    int high;
    int group;
    int offset;
    int next;
    groups = SLOTS / PICK_GROUP;
    pick_rounds.delete();

    // each pair of a group, a pair of the next group in another shape, and one slot further up
    for (int lowest = 0; lowest < groups; lowest++) begin
      for (int shape = 0; shape < PICK_SHAPES; shape++) begin
        n = pick_rounds.size();
        above = '0;
        if (lowest + 1 < groups) begin
          above = pick_pair(above, lowest + 1, (n + 5 * (lowest + 1)) % PICK_SHAPES);
        end
        if (lowest + 2 < groups) begin
          above[PICK_GROUP * (lowest + 2 + n % (groups - 2 - lowest)) + n % PICK_GROUP] = 1'b1;
        end
        above[SLOTS-1] = 1'b0;
        pick_rounds.push_back(pick_pair(above, lowest, shape));
      end
    end

    // slot 0 below each pair of group 0 that leaves it out, and a pair of one group above
    for (int shape = 0; shape < PICK_SHAPES; shape++) begin
      pick_shape(shape, low, high);
      if (low > 0) begin
        n = pick_rounds.size();
        above = pick_pair('0, 1 + n % (groups - 1), n % PICK_SHAPES);
        above[SLOTS-1] = 1'b0;
        above[0] = 1'b1;
        pick_rounds.push_back(pick_pair(above, 0, shape));
      end
    end

    // each slot below group 7 alone in its group, below one slot in each of two groups above
    for (int slot = 0; slot < SLOTS - PICK_GROUP; slot++) begin
      group = slot / PICK_GROUP;
      offset = slot % PICK_GROUP;
      next = group + 1 + offset % (groups - 1 - group);
      above = '0;
      above[PICK_GROUP * next + offset % (PICK_GROUP - 1)] = 1'b1;
      if (next + 1 < groups) begin
        above[PICK_GROUP * (next + 1) + (offset + 1) % PICK_GROUP] = 1'b1;
      end
      above[SLOTS-1] = 1'b0;
      above[slot] = 1'b1;
      pick_rounds.push_back(above);
    end

    // slot 63 above each other slot of its group, and a slot of a lower group
    for (int slot = SLOTS - PICK_GROUP; slot < SLOTS - 1; slot++) begin
      offset = slot % PICK_GROUP;
      above = '0;
      above[PICK_GROUP * offset + (offset + 3) % PICK_GROUP] = 1'b1;
      above[slot] = 1'b1;
      above[SLOTS-1] = 1'b1;
      pick_rounds.push_back(above);
    end
  endfunction

  // rays of two steps that share nothing with another ray, in turn
  task automatic pick_push(int count);
    int r;
    while (count > 0) begin
      r = pick_rays[pick_next];
      pick_next = (pick_next + 1) % pick_rays.size();
      if (ray_phase[r] == IDLE || ray_phase[r] == DONE) begin
        push_ray(r);
        count--;
      end
    end
  endtask

  // every tag holds a ray waiting for its first result
  task automatic pick_park();
    int waited;
    waited = 0;
    while (packets.size() > 0 || sh_shown_valid || unbound.size() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > PICK_BOUND) begin
        stop($sformatf("%0d rays sent made no first step in %0d cycles", unbound.size(), PICK_BOUND));
      end
    end
    for (int t = 0; t < TAGS; t++) begin
      if (tag_ray[t] < 0 || !tag_result_pending[t] || ray_steps[tag_ray[t]] != 1) begin
        stop($sformatf("lane %0d slot %0d holds no ray waiting for its first result", t / SLOTS, t % SLOTS));
      end
    end
  endtask

  // results for the tags until each is taken, or until each ray has ended, then held again
  task automatic pick_release(int tags [$], bit to_end, string what);
    int rays [$];
    bit waiting;
    int waited;
    foreach (tags[i]) begin
      rays.push_back(tag_ray[tags[i]]);
      tag_hold[tags[i]] = cycle;
    end
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      waiting = 1'b0;
      foreach (tags[i]) begin
        if (tag_result_pending[tags[i]] || (to_end && ray_steps[rays[i]] != ray_word(rays[i], 16))) begin
          waiting = 1'b1;
          if (waited > PICK_BOUND) begin
            stop($sformatf("lane %0d slot %0d: ray %0d still waits for a result %0d cycles after the %s were released",
                           tags[i] / SLOTS, tags[i] % SLOTS, ray_id(rays[i]), waited, what));
          end
        end
      end
    end while (waiting);
    foreach (tags[i]) begin
      tag_hold[tags[i]] = cycle + 100000000;
    end
  endtask

  // the step after the ready pick, whose result stays outside
  task automatic pick_steps(int tags [$], string what);
    int waited;
    bit waiting;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      waiting = 1'b0;
      foreach (tags[i]) begin
        if (!tag_result_pending[tags[i]]) begin
          waiting = 1'b1;
          if (waited > PICK_BOUND) begin
            stop($sformatf("lane %0d slot %0d: ray %0d made no second step %0d cycles after nc_req_ready rose, with %s ready",
                           tags[i] / SLOTS, tags[i] % SLOTS, ray_id(tag_ray[tags[i]]), waited, what));
          end
        end
      end
    end while (waiting);
  endtask

  // a hit record for each ray and each status read
  task automatic pick_records(int tags [$], int rays [$], string what);
    int waited;
    bit waiting;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      waiting = status_sent.size() > 0;
      foreach (rays[i]) begin
        if (ray_phase[rays[i]] != DONE) begin
          waiting = 1'b1;
          if (waited > PICK_BOUND) begin
            stop($sformatf("lane %0d slot %0d: ray %0d has no hit record %0d cycles after hit_ready rose, with %s done",
                           tags[i] / SLOTS, tags[i] % SLOTS, ray_id(rays[i]), waited, what));
          end
        end
      end
    end while (waiting);
  endtask

  task automatic pick_round(slot_set_t slots);
    int lead;
    int round [$];
    int leads [$];
    int fillers [$];
    int top_fillers [$];
    int lead_rays [$];
    int round_rays [$];
    int filler_rays [$];
    int count;
    string what;
    lead = slots[SLOTS-1] ? 0 : SLOTS - 1;
    what = "";
    for (int s = 0; s < SLOTS; s++) begin
      if (slots[s]) begin
        what = {what, what == "" ? "slots " : " ", $sformatf("%0d", s)};
      end
    end

    // rays for each lane's step register and spare entry and for the top's step buffers, from the highest
    // slots outside the round
    for (int lane = 0; lane < LANES; lane++) begin
      leads.push_back(lane * SLOTS + lead);
      count = 0;
      for (int s = SLOTS - 2; s > 0 && count < (lane < 2 ? 3 : 2); s--) begin
        if (!slots[s]) begin
          if (count < 2) begin
            fillers.push_back(lane * SLOTS + s);
          end else begin
            top_fillers.push_back(lane * SLOTS + s);
          end
          count++;
        end
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (slots[s]) begin
          round.push_back(lane * SLOTS + s);
        end
      end
    end

    foreach (leads[i]) begin
      lead_rays.push_back(tag_ray[leads[i]]);
    end
    foreach (round[i]) begin
      round_rays.push_back(tag_ray[round[i]]);
    end
    foreach (fillers[i]) begin
      filler_rays.push_back(tag_ray[fillers[i]]);
    end
    foreach (top_fillers[i]) begin
      filler_rays.push_back(tag_ray[top_fillers[i]]);
    end

    // ready slots
    ready_percent = 0;
    pick_release(top_fillers, 1'b0, "steps for the top's buffers");
    pick_release(fillers, 1'b0, "steps for the lanes' step registers");
    pick_release(round, 1'b0, what);
    tick(PIPE_CLEAR);
    ready_percent = 100;
    pick_steps({top_fillers, fillers, round}, what);

    // done slots, after two status records fill the hit buffer
    pick_release({fillers, top_fillers}, 1'b1, "rays that filled the step outputs");
    pick_records({fillers, top_fillers}, filler_rays, "rays that filled the step outputs");
    hit_ready_percent = 0;
    push(kind_packet(KIND_STATUS), -1);
    push(kind_packet(KIND_STATUS), -1);
    wait_packets();
    pick_release(leads, 1'b1, $sformatf("rays in slot %0d", lead));
    pick_release(round, 1'b1, what);
    tick(PIPE_CLEAR);
    hit_ready_percent = 100;
    pick_records({leads, round}, {lead_rays, round_rays}, what);

    pick_push(leads.size() + round.size() + fillers.size() + top_fillers.size());
    pick_park();
  endtask

  task automatic test_picks();
    longint begun;
    int records;
    start(4);
    outside_defaults();
    ready_mode = READY_RANDOM;
    pick_rays.delete();
    for (int r = 0; r < ray_count; r++) begin
      if (!ray_shared[r] && !enters_instance(r) && ray_word(r, 16) == 2) begin
        pick_rays.push_back(r);
      end
    end
    if (pick_rays.size() < 2 * TAGS) begin
      stop($sformatf("%s has %0d rays of two steps, too few to refill every slot", case_path, pick_rays.size()));
    end

    pick_plan();

    wait_packets();
    begun = cycle;
    records = records_total;
    for (int t = 0; t < TAGS; t++) begin
      tag_hold[t] = cycle + 100000000;
    end
    pick_push(TAGS);
    pick_park();
    foreach (pick_rounds[i]) begin
      pick_round(pick_rounds[i]);
    end
    for (int t = 0; t < TAGS; t++) begin
      tag_hold[t] = 0;
    end
    wait_rays();
    $display("%0d rounds of ready and done slots in set patterns in every lane, %0d rays in %0d cycles",
             pick_rounds.size(), records_total - records, cycle - begun);
    finish_run(1'b0, '0);
  endtask

  function automatic string_queue_t split_names(string list);
    string_queue_t names;
    int start_at;
    start_at = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (i > start_at) begin
          names.push_back(list.substr(start_at, i - 1));
        end
        start_at = i + 1;
      end
    end
    return names;
  endfunction

  // run

  initial begin
    string default_case;
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $display("BENCH FAIL: no +period_ns");
      $finish;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rays=%d", ray_limit));
    void'($value$plusargs("inject=%s", inject));
    void'($value$plusargs("then=%s", then_name));
    followers = split_names(then_name);
    then_name = followers.size() > 0 ? followers[0] : "";
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    case (test_name)
      "workload": default_case = "workload";
      "restart": default_case = "restart";
      "instance": default_case = "instance";
      "stalls": default_case = "instance";
      "reset": default_case = "workload";
      "gating": default_case = "small";
      "bist": default_case = "small";
      "special": default_case = "special";
      "limit": default_case = "limit";
      "deadlock": default_case = "workload";
      "backlog": default_case = "workload";
      "stream": default_case = "stream";
      "tree": default_case = "stream";
      "throttle": default_case = "stream";
      "picks": default_case = "stream";
      "admissions": default_case = "workload";
      default: default_case = "small";
    endcase
    if (!$value$plusargs("case=%s", case_path)) begin
      case_path = {"tests/cases/", default_case, ".mem"};
    end
    for (int c = 0; c < 3; c++) begin
      ready_next[c] = 1'b0;
      run_left[c] = 0;
      stall_left[c] = 0;
      stall_count[c] = 0;
    end
    reset_models();
    if (test_name == "deadlock" && ray_limit == 0) begin
      ray_limit = TAGS;
    end
    if (test_name == "reset" && ray_limit == 0) begin
      ray_limit = 400;
    end
    load_case();
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    fork
      forever begin
        #(high_ns);
        clk = 1'b1;
        #(period_ns - high_ns);
        clk = 1'b0;
      end
    join_none
    case (test_name)
      "workload": test_workload();
      "restart": begin
        run_traffic();
        chain_lanes();
        finish_run(1'b0, '0);
      end
      "instance": begin
        nested_percent = 20;
        run_traffic();
        lone_rays();
        finish_run(1'b0, '0);
      end
      "limit": begin
        run_traffic();
        finish_run(1'b0, '0);
      end
      "special": test_special();
      "stalls": test_stalls();
      "reset": test_reset();
      "gating": test_gating();
      "bist": test_bist();
      "deadlock": test_deadlock();
      "counters": test_counters();
      "backlog": test_backlog();
      "duplicate": test_duplicate();
      "reset_errors": test_reset_errors();
      "stream": test_stream();
      "tree": test_tree();
      "throttle": test_throttle();
      "picks": test_picks();
      "admissions": test_admissions();
      default: stop($sformatf("unknown test %s", test_name));
    endcase

    // more tests in the same run (+then=NAME,NAME), each from a reset and with its own case file
    while (followers.size() > 0) begin
      test_name = followers.pop_front();
      then_name = followers.size() > 0 ? followers[0] : "";
      ray_limit = 0;
      case (test_name)
        "backlog": begin
          case_path = "tests/cases/workload.mem";
          load_case();
          test_backlog();
        end
        "duplicate": begin
          case_path = "tests/cases/small.mem";
          load_case();
          test_duplicate();
        end
        "reset_errors": begin
          case_path = "tests/cases/small.mem";
          load_case();
          test_reset_errors();
        end
        "stream": begin
          case_path = "tests/cases/stream.mem";
          load_case();
          test_stream();
        end
        "tree": begin
          case_path = "tests/cases/stream.mem";
          load_case();
          test_tree();
        end
        "throttle": begin
          case_path = "tests/cases/stream.mem";
          load_case();
          test_throttle();
        end
        "picks": begin
          case_path = "tests/cases/stream.mem";
          load_case();
          test_picks();
        end
        "admissions": begin
          case_path = "tests/cases/workload.mem";
          load_case();
          test_admissions();
        end
        default: stop($sformatf("unknown test %s to follow", test_name));
      endcase
    end
  end

endmodule
