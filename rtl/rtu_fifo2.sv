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

  localparam int SLICE_BITS = 64;
  localparam int COPIES = (WIDTH + SLICE_BITS - 1) / SLICE_BITS;

  logic [WIDTH-1:0]  entry [2];
  logic [1:0]        stored;
  logic              write_index;
  logic [COPIES-1:0] read_copy;
  logic              read_index;

  assign read_index = read_copy[0];
  assign head_valid = stored[read_index];
  assign full = &stored;

  // The read index selects every bit of the head, which spans hundreds of
  // output ports. One copy of it drives each slice of 64 bits, so that no
  // single net crosses the whole head. Each copy toggles from its own value
  // on the same pop, so synthesis keeps them apart and they stay equal.
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_head
    assign head_data[bit_index] = read_copy[bit_index / SLICE_BITS] ? entry[1][bit_index] : entry[0][bit_index];
  end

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
      read_copy <= '0;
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
        read_copy <= ~read_copy;
      end
    end
  end

endmodule
