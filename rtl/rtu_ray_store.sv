module rtu_ray_store
  import rtu_pkg::*;
(
  input  logic             clk,
  input  logic             write_valid,
  input  logic [TAG_W-1:0] write_tag,
  input  logic [RAY_W-1:0] write_ray,
  input  logic             read_valid,
  input  logic [TAG_W-1:0] read_tag,
  output logic [RAY_W-1:0] read_ray,
  input  logic             bist_en,
  input  logic             bist_we,
  input  logic [7:0]       bist_addr,
  input  logic             bist_data
);

  logic             enable;
  logic [TAG_W-1:0] address;

  // an admission defers its write out of a cycle with a world-step read
  assign enable = read_valid || write_valid;
  assign address = read_valid ? read_tag : write_tag;

  rtu_sram_256x128 u_ray_store_lo (
    .clk(clk),
    .enable(enable),
    .write_enable(write_valid),
    .address(address),
    .write_data(write_ray[127:0]),
    .read_data(read_ray[127:0]),
    .bist_enable(bist_en),
    .bist_write_enable(bist_we),
    .bist_address(bist_addr),
    .bist_write_data(bist_data)
  );

  rtu_sram_256x128 u_ray_store_hi (
    .clk(clk),
    .enable(enable),
    .write_enable(write_valid),
    .address(address),
    .write_data(write_ray[255:128]),
    .read_data(read_ray[255:128]),
    .bist_enable(bist_en),
    .bist_write_enable(bist_we),
    .bist_address(bist_addr),
    .bist_write_data(bist_data)
  );

endmodule
