`timescale 1ns/1ps

module scan_flush_tb;

  parameter int CHAINS = 1;
  parameter int CYCLES = 1;

  logic              clk;
  logic              rst_n;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [CYCLES];
  string             stimulus_file;
  string             observed_file;
  int                observed;

  // functional inputs stay unconnected, so that shift is seen not to need them
  `SCAN_TOP dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // shift clock of 10 ns, scan_in changed on the falling edge
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("observed=%s", observed_file)) begin
      $fatal(1, "scan_flush_tb needs +stimulus= and +observed=");
    end
    $readmemb(stimulus_file, stimulus);
    observed = $fopen(observed_file, "w");
    if (observed == 0) begin
      $fatal(1, "scan_flush_tb cannot write %s", observed_file);
    end

    clk = 1'b0;
    rst_n = 1'b1;
    scan_en = 1'b1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stimulus[cycle];
      #4;
      $fdisplay(observed, "%0d %b", cycle, scan_out);
      #1 clk = 1'b1;
      #5 clk = 1'b0;
    end
    $fclose(observed);
    $display("scan_flush_tb finished %0d cycles", CYCLES);
    $finish;
  end

endmodule
