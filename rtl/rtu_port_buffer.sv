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

  logic [WIDTH-1:0]   entry [DEPTH];
  logic [DEPTH-1:0]   full;
  logic [INDEX_W-1:0] write_index;
  logic [INDEX_W-1:0] read_index;
  logic               taken;

  assign head_valid = full[read_index];
  assign taken = head_take && head_valid;
  assign holding = |full;

  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | ({WIDTH{read_index == INDEX_W'(i)}} & entry[i]);
    end
  end

  // entries capture the port directly, so the port sees no logic ahead of a register
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (in_valid && write_index == INDEX_W'(i)) begin
        entry[i] <= in_data;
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
        if (in_valid && write_index == INDEX_W'(i)) begin
          full[i] <= 1'b1;
        end else if (taken && read_index == INDEX_W'(i)) begin
          full[i] <= 1'b0;
        end
      end

      if (in_valid) begin
        write_index <= (write_index == LAST) ? '0 : write_index + 1'b1;
      end

      if (taken) begin
        read_index <= (read_index == LAST) ? '0 : read_index + 1'b1;
      end
    end
  end

endmodule
