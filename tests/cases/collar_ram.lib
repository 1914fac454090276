library (collar_ram) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  type (collar_ram_address) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
    downto : true;
  }
  type (collar_ram_data) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
    downto : true;
  }
  cell (collar_ram) {
    area : 1.0;
    memory () {
      type : ram;
      address_width : 2;
      word_width : 2;
    }
    pin (clk) {
      direction : input;
      clock : true;
    }
    pin (ce_in) {
      direction : input;
    }
    pin (we_in) {
      direction : input;
    }
    bus (addr_in) {
      bus_type : collar_ram_address;
      direction : input;
    }
    bus (wd_in) {
      bus_type : collar_ram_data;
      direction : input;
    }
    bus (rd_out) {
      bus_type : collar_ram_data;
      direction : output;
    }
  }
}
