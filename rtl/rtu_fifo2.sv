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

  logic             tail_valid;
  logic [WIDTH-1:0] tail_data;
  logic             head_load;
  logic             tail_load;

  assign head_load = (pop && (tail_valid || push)) || (push && !head_valid);
  assign tail_load = push && head_valid && (tail_valid || !pop);
  assign full = tail_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= push || tail_valid || (head_valid && !pop);
      tail_valid <= pop ? (tail_valid && push) : (tail_valid || (push && head_valid));
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= tail_valid ? tail_data : push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (tail_load) begin
      tail_data <= push_data;
    end
  end

endmodule
