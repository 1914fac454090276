module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [256];
  int index;

  // bist index from the instance path, for stuck bits planted by the bench
  initial index = rtu_fault_pkg::macro_index($sformatf("%m"));

  // Words that the simulator left at zero start with a pattern, because no reset clears the macro and no
  // run may rely on a cleared SRAM.
  initial begin
    for (int word = 0; word < 256; word++) begin
      if (mem[word] == '0) begin
        for (int k = 0; k < 4; k++) begin
          mem[word][32 * k +: 32] = 32'h9e37_79b9 * 32'(word * 4 + k + 1);
        end
      end
    end
  end

  // every access reads the old word, and a write then replaces it
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= 128'(rtu_fault_pkg::read_word(index, int'(addr_in), {128'd0, mem[addr_in]}));
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
