module rtu_port_buffer #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             head_take,
  output logic             holding
);

  localparam int INDEX_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam logic [INDEX_W-1:0] LAST = INDEX_W'(DEPTH - 1);

  logic             land_valid;
  logic [WIDTH-1:0] land_data;
  logic [WIDTH-1:0] entry [DEPTH];
  logic [DEPTH-1:0] full;
  logic [INDEX_W-1:0] write_index;
  logic [INDEX_W-1:0] read_index;
  logic               stored;
  logic               taken;
  logic               bypass;
  logic               write;

  // landing register, loaded at every edge, so that the port reaches register
  // inputs only and never the enable of a clock gate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_valid <= 1'b0;
    end else begin
      land_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    land_data <= in_data;
  end

  // the oldest entry leaves first; a landed transfer passes straight to the
  // head when no entry is stored, and is otherwise stored behind them
  assign stored = |full;
  assign head_valid = stored || land_valid;
  assign taken = head_take && head_valid;
  assign bypass = taken && !stored;
  assign write = land_valid && !bypass;
  assign holding = stored || land_valid;

  always_comb begin
    head_data = land_data;
    if (stored) begin
      head_data = '0;
      for (int i = 0; i < DEPTH; i++) begin
        head_data = head_data | ({WIDTH{read_index == INDEX_W'(i)}} & entry[i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write && write_index == INDEX_W'(i)) begin
        entry[i] <= land_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= '0;
      write_index <= '0;
      read_index <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (write && write_index == INDEX_W'(i)) begin
          full[i] <= 1'b1;
        end else if (taken && stored && read_index == INDEX_W'(i)) begin
          full[i] <= 1'b0;
        end
      end

      if (write) begin
        write_index <= (write_index == LAST) ? '0 : write_index + 1'b1;
      end

      if (taken && stored) begin
        read_index <= (read_index == LAST) ? '0 : read_index + 1'b1;
      end
    end
  end

endmodule
