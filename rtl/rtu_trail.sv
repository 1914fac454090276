module rtu_trail
  import rtu_pkg::*;
(
  input  logic                     clk,

  input  logic                     load_word,
  input  logic                     fresh,
  input  logic [RAY_W-1:0]         rd_data,

  input  logic                     load_select,
  input  logic [LEVEL_W-1:0]       level,
  input  logic [2:0]               count,
  input  logic [LEVEL_W-1:0]       pop_level,
  output logic [2:0]               position,
  output logic                     exhausted,
  output logic [2:0]               push_count,
  output logic [LEVEL_W-1:0]       child_level,
  output logic                     deepest,
  output logic [LEVEL_W-1:0]       pop_child_level,
  output logic                     restart_found,

  input  logic                     load_write,
  input  logic                     descend,
  input  logic                     pop,
  input  logic                     restart,
  input  logic                     pop_last,
  output logic [RAY_W-1:0]         wr_data
);

  logic [TRAIL_W-1:0] word [LEVELS];
  logic               final_child;
  logic [2:0]         pop_position;
  logic [LEVEL_W-1:0] restart_level;
  logic [2:0]         restart_position;

  logic [TRAIL_W-1:0] entry;
  logic [2:0]         next_position;
  logic               next_exhausted;
  logic [LEVELS-1:0]  candidate;
  logic [LEVELS-1:0]  deepest_candidate;
  logic [LEVEL_W-1:0] next_restart_level;
  logic [2:0]         next_restart_position;
  logic [2:0]         pop_entry_position;
  logic [LEVELS-1:0]  last_taken;
  logic [2:0]         taken_position [LEVELS];
  logic [LEVELS-1:0]  reversed;
  logic [LEVELS-1:0]  reversed_first;
  logic [LEVEL_W-1:0] reversed_index;
  logic               next_restart_found;

  logic [LEVEL_W-1:0] update_level;
  logic [TRAIL_W-1:0] update_entry;
  logic               update;
  logic               clear;
  logic [RAY_W-1:0]   next_word;

  // a fresh ray reads its trail as all zero
  always_ff @(posedge clk) begin
    if (load_word) begin
      for (int k = 0; k < LEVELS; k++) begin
        word[k] <= fresh ? '0 : rd_data[k*TRAIL_W +: TRAIL_W];
      end
    end
  end

  for (genvar k = 0; k < LEVELS; k++) begin : g_entry
    assign last_taken[k] = word[k][TRAIL_W-1];
    assign taken_position[k] = word[k][2:0];
  end

  // select at the node level and compare with the sorted children
  assign entry = word[level];
  assign next_position = entry[2:0];
  assign next_exhausted = count == 3'd0 || next_position >= count;
  assign pop_entry_position = word[pop_level][2:0];

  // deepest level above the node whose last child is not taken yet
  always_comb begin
    for (int k = 0; k < LEVELS; k++) begin
      candidate[k] = LEVEL_W'(k) < level && !last_taken[k];
      reversed[LEVELS-1-k] = candidate[k];
    end
  end

  rtu_first_one #(
    .WIDTH (LEVELS)
  ) u_deepest (
    .bits  (reversed),
    .first (reversed_first),
    .index (reversed_index),
    .found (next_restart_found)
  );

  always_comb begin
    next_restart_level = LEVEL_W'(LEVELS - 1) - reversed_index;
    next_restart_position = '0;
    for (int k = 0; k < LEVELS; k++) begin
      deepest_candidate[k] = reversed_first[LEVELS-1-k];
      next_restart_position = next_restart_position | ({3{deepest_candidate[k]}} & taken_position[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (load_select) begin
      position <= next_position;
      exhausted <= next_exhausted;
      final_child <= entry[TRAIL_W-1] || next_position == count - 3'd1;
      push_count <= (next_exhausted || entry[TRAIL_W-1]) ? 3'd0 : count - 3'd1 - next_position;
      child_level <= level + 1'b1;
      deepest <= &level;
      pop_position <= pop_entry_position + 3'd1;
      pop_child_level <= pop_level + 1'b1;
      restart_found <= next_restart_found;
      restart_level <= next_restart_level;
      restart_position <= next_restart_position + 3'd1;
    end
  end

  // write-back word: one entry set, and on a pop or restart every deeper entry cleared
  always_comb begin
    update = descend || pop || restart;
    clear = pop || restart;
    if (pop) begin
      update_level = pop_level;
      update_entry = {pop_last, pop_position};
    end else if (restart) begin
      update_level = restart_level;
      update_entry = {1'b0, restart_position};
    end else begin
      update_level = level;
      update_entry = {final_child, position};
    end
    for (int k = 0; k < LEVELS; k++) begin
      if (update && LEVEL_W'(k) == update_level) begin
        next_word[k*TRAIL_W +: TRAIL_W] = update_entry;
      end else if (clear && LEVEL_W'(k) > update_level) begin
        next_word[k*TRAIL_W +: TRAIL_W] = '0;
      end else begin
        next_word[k*TRAIL_W +: TRAIL_W] = word[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_write) begin
      wr_data <= next_word;
    end
  end

endmodule
