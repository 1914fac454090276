module rtu_admit
  import rtu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [LANES-1:0]     lane_rst_n,
  input  logic                 ray_valid,
  output logic                 ray_taken,
  input  logic [RAY_ID_W-1:0]  ray_id,
  input  logic [FLAGS_W-1:0]   ray_flags,
  input  logic [RAY_W-1:0]     ray,
  input  logic                 store_read,
  input  logic                 reload_valid,
  input  logic [TAG_W-1:0]     reload_tag,
  input  logic [VEC_W-1:0]     reload_ray,
  input  logic                 free_valid,
  input  logic [TAG_W-1:0]     free_tag,
  input  logic [LANES-1:0]     adm_credit,
  output logic [LANES-1:0]     adm_valid,
  output logic                 adm_reload,
  output logic [SLOT_W-1:0]    adm_slot,
  output logic [RAY_ID_W-1:0]  adm_ray_id,
  output logic [FLAGS_W-1:0]   adm_flags,
  output logic [RAY_W-1:0]     adm_ray,
  output logic                 store_write,
  output logic [TAG_W-1:0]     store_write_tag,
  output logic [RAY_W-1:0]     store_write_ray,
  output logic [8:0]           in_flight,
  output logic                 in_flight_zero,
  output logic [LANES-1:0]     lane_active
);

  localparam logic [1:0] ADM_CREDITS = 2'd2;

  logic [LANES-1:0][SLOTS-1:0]  free_slots;
  logic [LANES-1:0][SLOTS-1:0]  taken_slots;
  logic [LANES-1:0][SLOTS-1:0]  released_slots;
  logic [LANES-1:0][SLOT_W-1:0] lowest_free;
  logic [LANES-1:0][1:0]        credits;
  logic [LANES-1:0]             has_credit;
  logic [LANES-1:0]             candidate;
  logic [LANES-1:0]             send;
  logic [LANE_W-1:0]            last_lane;
  logic [LANE_W-1:0]            chosen;
  logic                         chosen_any;
  logic [LANE_W-1:0]            reload_lane;
  logic [LANE_W-1:0]            free_lane;
  logic [SLOT_W-1:0]            free_slot;
  logic                         reload_fire;
  logic                         admit_fire;
  logic [TAG_W-1:0]             admit_tag;
  logic                         deferred;
  logic [TAG_W-1:0]             deferred_tag;
  logic [RAY_W-1:0]             deferred_ray;

  // lowest set bit of 64, as eight groups of eight
  function automatic logic [2:0] lowest_of_eight(input logic [7:0] bits);
    lowest_of_eight = 3'd0;
    for (int index = 7; index >= 0; index--) begin
      if (bits[index]) begin
        lowest_of_eight = 3'(index);
      end
    end
  endfunction

  function automatic logic [SLOT_W-1:0] lowest_of_slots(input logic [SLOTS-1:0] bits);
    logic [7:0]      group_any;
    logic [7:0][2:0] group_lowest;
    logic [2:0]      group;
    for (int index = 0; index < 8; index++) begin
      group_any[index] = |bits[8*index +: 8];
      group_lowest[index] = lowest_of_eight(bits[8*index +: 8]);
    end
    group = lowest_of_eight(group_any);
    lowest_of_slots = {group, group_lowest[group]};
  endfunction

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lowest_free[lane] = lowest_of_slots(free_slots[lane]);
      has_credit[lane] = credits[lane] != 2'd0;
      candidate[lane] = has_credit[lane] && |free_slots[lane];
    end
  end

  // round robin from the lane after the last one admitted
  always_comb begin
    chosen = last_lane;
    chosen_any = 1'b0;
    for (int offset = 1; offset <= LANES; offset++) begin
      if (!chosen_any && candidate[LANE_W'(last_lane + offset)]) begin
        chosen = LANE_W'(last_lane + offset);
        chosen_any = 1'b1;
      end
    end
  end

  // No ray is admitted in a cycle that may carry a reload, because the reload
  // takes the shared admission registers, nor while a store write is
  // deferred. The decision does not wait for the reload lane's credit, and no
  // lane output reaches it.
  assign reload_lane = reload_tag[7:6];
  assign reload_fire = reload_valid && has_credit[reload_lane];
  assign admit_fire = ray_valid && chosen_any && !deferred && !reload_valid;
  assign ray_taken = admit_fire;
  assign admit_tag = {chosen, lowest_free[chosen]};

  // The ray store has one port, and a world step's read takes it. An admission
  // in a read cycle writes the store in the next cycle, from the deferred
  // register, which every admission loads. No step is granted in the cycle
  // after a world-step read, so the deferred write never meets another read.
  assign store_write = (admit_fire && !store_read) || deferred;
  assign store_write_tag = deferred ? deferred_tag : admit_tag;
  assign store_write_ray = deferred ? deferred_ray : ray;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deferred <= 1'b0;
    end else begin
      deferred <= admit_fire && store_read;
    end
  end

  always_ff @(posedge clk) begin
    if (admit_fire) begin
      deferred_tag <= admit_tag;
      deferred_ray <= ray;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      send[lane] = (admit_fire && chosen == LANE_W'(lane)) || (reload_fire && reload_lane == LANE_W'(lane));
    end
  end

  // admission bus, shared by the lanes except for valid
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!lane_rst_n[lane]) begin
        adm_valid[lane] <= 1'b0;
      end else begin
        adm_valid[lane] <= send[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (admit_fire || reload_fire) begin
      adm_reload <= reload_fire;
      adm_slot <= reload_fire ? reload_tag[SLOT_W-1:0] : lowest_free[chosen];
      adm_ray[VEC_W-1:0] <= reload_fire ? reload_ray : ray[VEC_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (admit_fire) begin
      adm_ray[RAY_W-1:VEC_W] <= ray[RAY_W-1:VEC_W];
      adm_ray_id <= ray_id;
      adm_flags <= ray_flags;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_lane <= '0;
    end else if (admit_fire) begin
      last_lane <= chosen;
    end
  end

  // credits and free slots, reset with each lane
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!lane_rst_n[lane]) begin
        credits[lane] <= ADM_CREDITS;
      end else if (send[lane] != adm_credit[lane]) begin
        credits[lane] <= send[lane] ? credits[lane] - 2'd1 : credits[lane] + 2'd1;
      end
    end
  end

  assign free_lane = free_tag[7:6];
  assign free_slot = free_tag[SLOT_W-1:0];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      taken_slots[lane] = SLOTS'(admit_fire && chosen == LANE_W'(lane)) << lowest_free[lane];
      released_slots[lane] = SLOTS'(free_valid && free_lane == LANE_W'(lane)) << free_slot;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!lane_rst_n[lane]) begin
        free_slots[lane] <= '1;
      end else if (|taken_slots[lane] || |released_slots[lane]) begin
        free_slots[lane] <= (free_slots[lane] & ~taken_slots[lane]) | released_slots[lane];
      end
    end
  end

  // rays in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else if (admit_fire != free_valid) begin
      in_flight <= admit_fire ? in_flight + 9'd1 : in_flight - 9'd1;
    end
  end

  assign in_flight_zero = in_flight == '0;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_active[lane] = send[lane] || !(&free_slots[lane]) || credits[lane] != ADM_CREDITS;
    end
  end

endmodule
