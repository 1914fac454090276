module rtu_child_sort
  import rtu_pkg::*;
(
  input  logic                       clk,

  input  logic                       load_compare,
  input  logic [CHILDREN*DIST_W-1:0] distance,
  input  logic [CHILDREN-1:0]        mask,
  input  logic [CHILDREN*PTR_W-1:0]  ptr,
  input  logic [DIST_W-1:0]          closest_t,

  input  logic                       load_select,
  output logic [CHILDREN*PTR_W-1:0]  sorted_ptr,
  output logic [2:0]                 count,
  output logic                       first_closer
);

  localparam int PAIRS = CHILDREN * (CHILDREN - 1) / 2;

  logic [PAIRS-1:0]          ordered;
  logic [CHILDREN-1:0]       valid;
  logic [CHILDREN*PTR_W-1:0] held_ptr;
  logic                      held_closer;

  logic [PAIRS-1:0]          next_ordered;
  logic [CHILDREN-1:0]       next_valid;
  logic [2:0]                rank [CHILDREN];
  logic [CHILDREN*PTR_W-1:0] next_sorted;
  logic [2:0]                next_count;

  // stage 1: pairwise order and culls
  always_comb begin
    int pair;
    pair = 0;
    for (int i = 0; i < CHILDREN; i++) begin
      for (int j = 0; j < CHILDREN; j++) begin
        if (j > i) begin
          next_ordered[pair] = distance[i*DIST_W +: DIST_W] <= distance[j*DIST_W +: DIST_W];
          pair++;
        end
      end
    end
    for (int i = 0; i < CHILDREN; i++) begin
      next_valid[i] = mask[i] && distance[i*DIST_W +: DIST_W] < closest_t;
    end
  end

  always_ff @(posedge clk) begin
    if (load_compare) begin
      ordered <= next_ordered;
      valid <= next_valid;
      held_ptr <= ptr;
      held_closer <= distance[DIST_W-1:0] < closest_t;
    end
  end

  // stage 2: ranks among the valid children, ties to the lower index
  always_comb begin
    int pair;
    for (int i = 0; i < CHILDREN; i++) begin
      rank[i] = '0;
    end
    pair = 0;
    for (int i = 0; i < CHILDREN; i++) begin
      for (int j = 0; j < CHILDREN; j++) begin
        if (j > i) begin
          if (valid[i] && ordered[pair]) begin
            rank[j] = rank[j] + 3'd1;
          end
          if (valid[j] && !ordered[pair]) begin
            rank[i] = rank[i] + 3'd1;
          end
          pair++;
        end
      end
    end

    next_sorted = '0;
    for (int position = 0; position < CHILDREN; position++) begin
      for (int i = 0; i < CHILDREN; i++) begin
        if (valid[i] && rank[i] == 3'(position)) begin
          next_sorted[position*PTR_W +: PTR_W] = next_sorted[position*PTR_W +: PTR_W] | held_ptr[i*PTR_W +: PTR_W];
        end
      end
    end

    next_count = '0;
    for (int i = 0; i < CHILDREN; i++) begin
      next_count = next_count + 3'(valid[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (load_select) begin
      sorted_ptr <= next_sorted;
      count <= next_count;
      first_closer <= held_closer;
    end
  end

endmodule
