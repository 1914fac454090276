module collar_extra_level (clk,
    bist_en,
    bist_we,
    bist_data,
    valid,
    write,
    enable,
    fail,
    bist_addr,
    slot,
    data,
    result);
  input clk;
  input bist_en;
  input bist_we;
  input bist_data;
  input valid;
  input write;
  input enable;
  output fail;
  input [1:0] bist_addr;
  input [1:0] slot;
  input [1:0] data;
  output [1:0] result;

  wire bist_n;
  wire bist;
  wire index_n0;
  wire index_n1;
  wire write_bist_n;
  wire value_n;
  wire valid_n;
  wire write_n;
  wire enable_n;
  wire slot_n0;
  wire slot_n1;
  wire slot_held1;
  wire data_n0;
  wire data_n1;
  wire address0;
  wire ram_address0;
  wire mux0;
  wire address1;
  wire mux1;
  wire write_term;
  wire ram_enable;
  wire ram_write;
  wire ram_data0;
  wire ram_data1;
  wire read0;
  wire read1;
  wire read_buffered0;
  wire read_inverted1;
  wire match0;
  wire match1;
  wire match;
  wire mismatch;
  wire result_n0;
  wire result_n1;
  wire fail_n;

  // collar registers
  DFFHQNx1_ASAP7_75t_R \bist_active$_DFF_P_  (.CLK(clk),
    .D(bist_en),
    .QN(bist_n));
  INVx1_ASAP7_75t_R u_bist (.A(bist_n),
    .Y(bist));
  DFFHQNx1_ASAP7_75t_R \bist_index[0]$_DFF_P_  (.CLK(clk),
    .D(bist_addr[0]),
    .QN(index_n0));
  DFFHQNx1_ASAP7_75t_R \bist_index[1]$_DFF_P_  (.CLK(clk),
    .D(bist_addr[1]),
    .QN(index_n1));
  DFFHQNx1_ASAP7_75t_R \bist_write$_DFF_P_  (.CLK(clk),
    .D(bist_we),
    .QN(write_bist_n));
  DFFHQNx1_ASAP7_75t_R \bist_value$_DFF_P_  (.CLK(clk),
    .D(bist_data),
    .QN(value_n));

  // functional registers
  DFFHQNx1_ASAP7_75t_R \valid$_DFF_P_  (.CLK(clk),
    .D(valid),
    .QN(valid_n));
  DFFHQNx1_ASAP7_75t_R \write$_DFF_P_  (.CLK(clk),
    .D(write),
    .QN(write_n));
  DFFHQNx1_ASAP7_75t_R \enable$_DFF_P_  (.CLK(clk),
    .D(enable),
    .QN(enable_n));
  DFFHQNx1_ASAP7_75t_R \slot[0]$_DFF_P_  (.CLK(clk),
    .D(slot[0]),
    .QN(slot_n0));
  DFFHQNx1_ASAP7_75t_R \slot[1]$_DFF_P_  (.CLK(clk),
    .D(slot[1]),
    .QN(slot_n1));
  DFFHQNx1_ASAP7_75t_R \data[0]$_DFF_P_  (.CLK(clk),
    .D(data[0]),
    .QN(data_n0));
  DFFHQNx1_ASAP7_75t_R \data[1]$_DFF_P_  (.CLK(clk),
    .D(data[1]),
    .QN(data_n1));

  // address
  AND2x2_ASAP7_75t_R u_slot (.A(slot_n0),
    .B(valid_n),
    .Y(address0));
  AO22x1_ASAP7_75t_R u_address0 (.A1(bist),
    .A2(index_n0),
    .B1(bist_n),
    .B2(address0),
    .Y(mux0));
  AND2x2_ASAP7_75t_R u_address0_gate (.A(mux0),
    .B(bist_n),
    .Y(ram_address0));
  HB1xp67_ASAP7_75t_R hold1 (.A(slot_n1),
    .Y(slot_held1));
  AO22x1_ASAP7_75t_R u_address1 (.A1(bist),
    .A2(index_n1),
    .B1(bist_n),
    .B2(slot_held1),
    .Y(mux1));
  BUFx2_ASAP7_75t_R place1 (.A(mux1),
    .Y(address1));

  // enables, the write select folded into the functional gate
  OR2x2_ASAP7_75t_R u_enable (.A(bist),
    .B(enable_n),
    .Y(ram_enable));
  AND3x1_ASAP7_75t_R u_write_term (.A(write_n),
    .B(valid_n),
    .C(bist_n),
    .Y(write_term));
  AO21x1_ASAP7_75t_R u_write (.A1(bist),
    .A2(write_bist_n),
    .B(write_term),
    .Y(ram_write));

  // write data
  AO22x1_ASAP7_75t_R u_data0 (.A1(bist),
    .A2(value_n),
    .B1(bist_n),
    .B2(data_n0),
    .Y(ram_data0));
  AO22x1_ASAP7_75t_R u_data1 (.A1(bist),
    .A2(value_n),
    .B1(bist_n),
    .B2(data_n1),
    .Y(ram_data1));

  collar_ram \u_store.u_ram  (.clk(clk),
    .ce_in(ram_enable),
    .we_in(ram_write),
    .addr_in({address1,
    ram_address0}),
    .wd_in({ram_data1,
    ram_data0}),
    .rd_out({read1,
    read0}));

  // read data and compare
  BUFx2_ASAP7_75t_R u_read0 (.A(read0),
    .Y(read_buffered0));
  INVx1_ASAP7_75t_R u_read1 (.A(read1),
    .Y(read_inverted1));
  DFFHQNx1_ASAP7_75t_R \result[0]$_DFF_P_  (.CLK(clk),
    .D(read_buffered0),
    .QN(result_n0));
  DFFHQNx1_ASAP7_75t_R \result[1]$_DFF_P_  (.CLK(clk),
    .D(read_inverted1),
    .QN(result_n1));
  INVx1_ASAP7_75t_R u_result0 (.A(result_n0),
    .Y(result[0]));
  INVx1_ASAP7_75t_R u_result1 (.A(result_n1),
    .Y(result[1]));
  XNOR2xp5_ASAP7_75t_R u_match0 (.A(read0),
    .B(value_n),
    .Y(match0));
  XNOR2xp5_ASAP7_75t_R u_match1 (.A(read1),
    .B(value_n),
    .Y(match1));
  NAND2xp5_ASAP7_75t_R u_mismatch (.A(match0),
    .B(match1),
    .Y(mismatch));
  DFFHQNx1_ASAP7_75t_R \bist_fail$_DFF_P_  (.CLK(clk),
    .D(mismatch),
    .QN(fail_n));
  INVx1_ASAP7_75t_R u_fail (.A(fail_n),
    .Y(fail));
endmodule
