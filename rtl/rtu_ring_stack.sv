module rtu_ring_stack
  import rtu_pkg::*;
#(
  localparam int INDEX_W = $clog2(STACK_DEPTH),
  localparam int FILL_W = $clog2(STACK_DEPTH + 1)
) (
  input  logic                      clk,

  input  logic                      load_word,
  input  logic [RAY_W-1:0]          rd_data,
  input  logic [INDEX_W-1:0]        read_sp,
  output logic [PTR_W-1:0]          top_ptr,
  output logic [LEVEL_W-1:0]        top_level,
  output logic                      top_last,

  input  logic                      load_write,
  input  logic                      push,
  input  logic [2:0]                push_count,
  input  logic [2:0]                count,
  input  logic [LEVEL_W-1:0]        level,
  input  logic [CHILDREN*PTR_W-1:0] sorted_ptr,
  input  logic [INDEX_W-1:0]        sp,
  input  logic [FILL_W-1:0]         fill,
  output logic [INDEX_W-1:0]        push_sp,
  output logic [FILL_W-1:0]         push_fill,
  output logic                      push_overflow,
  output logic [INDEX_W-1:0]        pop_sp,
  output logic [FILL_W-1:0]         pop_fill,
  output logic [RAY_W-1:0]          wr_data
);

  localparam int USED_W = STACK_DEPTH * ENTRY_W;
  localparam logic [INDEX_W-1:0] LAST = INDEX_W'(STACK_DEPTH - 1);
  localparam int SUM_W = FILL_W + 1;

  logic [ENTRY_W-1:0] word [STACK_DEPTH];
  logic [INDEX_W-1:0] offset [STACK_DEPTH];
  logic [ENTRY_W-1:0] top;

  logic [ENTRY_W-1:0] next_top;
  logic [INDEX_W-1:0] next_offset [STACK_DEPTH];
  logic [SUM_W-1:0]   sum;
  logic [SUM_W-1:0]   raised_sp;
  logic [USED_W-1:0]  next_word;

  // read word, top entry and ring offsets
  always_comb begin
    next_top = '0;
    for (int j = 0; j < STACK_DEPTH; j++) begin
      if (read_sp == INDEX_W'(j)) begin
        next_top = rd_data[j*ENTRY_W +: ENTRY_W];
      end
      if (INDEX_W'(j) >= read_sp) begin
        next_offset[j] = INDEX_W'(j) - read_sp;
      end else begin
        next_offset[j] = INDEX_W'(j + STACK_DEPTH) - read_sp;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_word) begin
      for (int j = 0; j < STACK_DEPTH; j++) begin
        word[j] <= rd_data[j*ENTRY_W +: ENTRY_W];
        offset[j] <= next_offset[j];
      end
      top <= next_top;
    end
  end

  assign top_ptr = top[PTR_W-1:0];
  assign top_level = top[PTR_W +: LEVEL_W];
  assign top_last = top[ENTRY_W-1];

  // pointer and fill after a push of push_count entries or a pop
  assign sum = SUM_W'(fill) + SUM_W'(push_count);
  assign push_overflow = sum > SUM_W'(STACK_DEPTH);
  assign push_fill = push_overflow ? FILL_W'(STACK_DEPTH) : FILL_W'(sum);
  assign raised_sp = SUM_W'(sp) + SUM_W'(push_count);
  assign push_sp = (raised_sp >= SUM_W'(STACK_DEPTH)) ? INDEX_W'(raised_sp - SUM_W'(STACK_DEPTH)) : INDEX_W'(raised_sp);
  assign pop_sp = (sp == '0) ? LAST : sp - 1'b1;
  assign pop_fill = fill - 1'b1;

  // entry m above sp takes sorted child count - m, and only the first pushed is marked last
  always_comb begin
    for (int j = 0; j < STACK_DEPTH; j++) begin
      logic [2:0] index;
      index = count - 3'(offset[j]);
      if (push && offset[j] != '0 && 3'(offset[j]) <= push_count) begin
        next_word[j*ENTRY_W +: ENTRY_W] = {offset[j] == INDEX_W'(1), level, sorted_ptr[index*PTR_W +: PTR_W]};
      end else begin
        next_word[j*ENTRY_W +: ENTRY_W] = word[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_write) begin
      wr_data <= RAY_W'(next_word);
    end
  end

endmodule
