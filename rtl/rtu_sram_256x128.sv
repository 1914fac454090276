module rtu_sram_256x128 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data,
  input  logic         bist_enable,
  input  logic         bist_write_enable,
  input  logic [7:0]   bist_address,
  input  logic         bist_write_data
);

  logic         macro_enable;
  logic         macro_write_enable;
  logic [7:0]   macro_address;
  logic [127:0] macro_write_data;

  // bist collar
  assign macro_enable = bist_enable ? 1'b1 : enable;
  assign macro_write_enable = bist_enable ? bist_write_enable : write_enable;
  assign macro_address = bist_enable ? bist_address : address;
  assign macro_write_data = bist_enable ? {128{bist_write_data}} : write_data;

  fakeram_256x128 u_macro (
    .rd_out(read_data),
    .addr_in(macro_address),
    .we_in(macro_write_enable),
    .wd_in(macro_write_data),
    .clk(clk),
    .ce_in(macro_enable)
  );

endmodule
