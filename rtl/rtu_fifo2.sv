module rtu_fifo2 #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             full,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  logic [WIDTH-1:0] entry [2];
  logic [1:0]       stored;
  logic             write_index;
  logic             read_index;

  assign head_valid = stored[read_index];
  assign full = &stored;
  assign head_data = read_index ? entry[1] : entry[0];

  // Entries are loaded on a push only, and a pop moves the read index, so the
  // pop never reaches the enable of an entry's clock gate.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (push && write_index == 1'(i)) begin
        entry[i] <= push_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored <= '0;
      write_index <= 1'b0;
      read_index <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (push && write_index == 1'(i)) begin
          stored[i] <= 1'b1;
        end else if (pop && head_valid && read_index == 1'(i)) begin
          stored[i] <= 1'b0;
        end
      end

      if (push) begin
        write_index <= !write_index;
      end

      if (pop && head_valid) begin
        read_index <= !read_index;
      end
    end
  end

endmodule
