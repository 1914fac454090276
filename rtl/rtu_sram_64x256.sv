module rtu_sram_64x256 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  input  logic         bist_en,
  input  logic         bist_we,
  input  logic [5:0]   bist_addr,
  input  logic         bist_data,
  output logic [255:0] rdata
);

  // collar: one select level on the inputs, none on the read data
  fakeram7_64x256 u_ram (
    .clk     (clk),
    .ce_in   (bist_en || ce),
    .we_in   (bist_en ? bist_we : we),
    .addr_in (bist_en ? bist_addr : addr),
    .wd_in   (bist_en ? {256{bist_data}} : wdata),
    .rd_out  (rdata)
  );

endmodule
