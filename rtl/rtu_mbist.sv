module rtu_mbist
  import rtu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  output logic               busy,
  output logic               done,
  output logic [MACROS-1:0]  fail,
  output logic               store_bist_en,
  output logic               store_bist_we,
  output logic [7:0]         store_bist_addr,
  output logic               store_bist_data,
  input  logic [RAY_W-1:0]   store_read_data,
  output logic               lane_bist_en,
  output logic               lane_bist_we,
  output logic [SLOT_W-1:0]  lane_bist_addr,
  output logic               lane_bist_data,
  output logic               lane_bist_cmp,
  input  logic [3*LANES-1:0] lane_fail
);

  // march c- elements: 0 up(w0), 1 up(r0 w1), 2 up(r1 w0), 3 down(r0 w1), 4 down(r1 w0), 5 up(r0)
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic              store_run;
  logic [2:0]        store_element;
  logic              store_second;
  logic [7:0]        store_address;
  logic              store_down;
  logic              store_two_ops;
  logic              store_last_address;
  logic              store_compare;
  logic              store_check;
  logic              store_expect;
  logic              lane_run;
  logic [2:0]        lane_element;
  logic              lane_second;
  logic [SLOT_W-1:0] lane_address;
  logic              lane_down;
  logic              lane_two_ops;
  logic              lane_last_address;
  logic              lane_sample;
  logic              draining;

  // store pair sequencer, 256 words
  assign store_down = store_element == 3'd3 || store_element == 3'd4;
  assign store_two_ops = store_element != 3'd0 && store_element != LAST_ELEMENT;
  assign store_last_address = store_down ? store_address == 8'd0 : store_address == 8'hff;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_run <= 1'b0;
    end else if (start) begin
      store_run <= 1'b1;
    end else if (store_run && !(store_two_ops && !store_second) && store_last_address && store_element == LAST_ELEMENT) begin
      store_run <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      store_element <= 3'd0;
      store_second <= 1'b0;
      store_address <= 8'd0;
    end else if (store_run) begin
      if (store_two_ops && !store_second) begin
        store_second <= 1'b1;
      end else begin
        store_second <= 1'b0;
        if (!store_last_address) begin
          store_address <= store_down ? store_address - 8'd1 : store_address + 8'd1;
        end else begin
          store_element <= store_element + 3'd1;
          store_address <= (store_element == 3'd2 || store_element == 3'd3) ? 8'hff : 8'd0;
        end
      end
    end
  end

  // lane macro sequencer, 64 words
  assign lane_down = lane_element == 3'd3 || lane_element == 3'd4;
  assign lane_two_ops = lane_element != 3'd0 && lane_element != LAST_ELEMENT;
  assign lane_last_address = lane_down ? lane_address == '0 : lane_address == '1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_run <= 1'b0;
    end else if (start) begin
      lane_run <= 1'b1;
    end else if (lane_run && !(lane_two_ops && !lane_second) && lane_last_address && lane_element == LAST_ELEMENT) begin
      lane_run <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      lane_element <= 3'd0;
      lane_second <= 1'b0;
      lane_address <= '0;
    end else if (lane_run) begin
      if (lane_two_ops && !lane_second) begin
        lane_second <= 1'b1;
      end else begin
        lane_second <= 1'b0;
        if (!lane_last_address) begin
          lane_address <= lane_down ? lane_address - 1'b1 : lane_address + 1'b1;
        end else begin
          lane_element <= lane_element + 3'd1;
          lane_address <= (lane_element == 3'd2 || lane_element == 3'd3) ? '1 : '0;
        end
      end
    end
  end

  // operation registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_bist_en <= 1'b0;
      store_bist_we <= 1'b0;
      store_compare <= 1'b0;
      lane_bist_en <= 1'b0;
      lane_bist_we <= 1'b0;
      lane_bist_cmp <= 1'b0;
    end else begin
      store_bist_en <= store_run;
      store_bist_we <= store_run && (store_element == 3'd0 || store_second);
      store_compare <= store_run && store_element != 3'd0 && !store_second;
      lane_bist_en <= lane_run;
      lane_bist_we <= lane_run && (lane_element == 3'd0 || lane_second);
      lane_bist_cmp <= lane_run && lane_element != 3'd0 && !lane_second;
    end
  end

  always_ff @(posedge clk) begin
    if (store_run) begin
      store_bist_addr <= store_address;
      store_bist_data <= store_second ? store_element[0] : (store_element == 3'd2 || store_element == 3'd4);
    end
  end

  always_ff @(posedge clk) begin
    if (lane_run) begin
      lane_bist_addr <= lane_address;
      lane_bist_data <= lane_second ? lane_element[0] : (lane_element == 3'd2 || lane_element == 3'd4);
    end
  end

  // store compare, one cycle after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_check <= 1'b0;
    end else begin
      store_check <= store_compare;
    end
  end

  always_ff @(posedge clk) begin
    if (store_compare) begin
      store_expect <= store_bist_data;
    end
  end

  // lane flags are taken only after the first element, because each lane clears its flags as bist_en rises
  assign lane_sample = busy && !(lane_run && lane_element == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      fail <= '0;
    end else begin
      if (store_check && store_read_data[127:0] != {128{store_expect}}) begin
        fail[0] <= 1'b1;
      end
      if (store_check && store_read_data[255:128] != {128{store_expect}}) begin
        fail[1] <= 1'b1;
      end
      if (lane_sample) begin
        fail[MACROS-1:2] <= fail[MACROS-1:2] | lane_fail;
      end
    end
  end

  // the lane march ends 1,920 cycles before the store march and needs no drain of its own
  assign draining = store_run || store_bist_en || store_check;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
    end else if (busy && !draining) begin
      busy <= 1'b0;
      done <= 1'b1;
    end
  end

endmodule
