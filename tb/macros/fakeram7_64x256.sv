module fakeram7_64x256 (
   output reg [255:0] rd_out,
   input [5:0] addr_in,
   input we_in,
   input [255:0] wd_in,
   input clk,
   input ce_in
);

  reg [255:0] memory [0:63];
  int index;

  // bist index from the instance path, for stuck bits planted by the bench
  initial index = rtu_fault_pkg::macro_index($sformatf("%m"));

  // Words that the simulator left at zero start with a pattern, because no reset clears the macro and no
  // run may rely on a cleared SRAM.
  initial begin
    for (int word = 0; word < 64; word++) begin
      if (memory[word] == '0) begin
        for (int k = 0; k < 8; k++) begin
          memory[word][32 * k +: 32] = 32'h9e37_79b9 * 32'(word * 8 + k + 1);
        end
      end
    end
  end

  // read before write: a write returns the word it replaces
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= rtu_fault_pkg::read_word(index, int'(addr_in), memory[addr_in]);
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
