module rtu_first_one #(
  parameter int WIDTH = 64,
  parameter int GROUP = 8
) (
  input  logic [WIDTH-1:0]         bits,
  output logic [WIDTH-1:0]         first,
  output logic [$clog2(WIDTH)-1:0] index,
  output logic                     found
);

  localparam int GROUPS = WIDTH / GROUP;

  logic [GROUPS-1:0] group_any;
  logic [GROUPS-1:0] earlier_group;
  logic [WIDTH-1:0]  earlier_bit;

  // lowest set bit in two levels of groups, so the depth grows with the log of the width
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |bits[g*GROUP +: GROUP];
    end
    for (int g = 0; g < GROUPS; g++) begin
      earlier_group[g] = 1'b0;
      for (int h = 0; h < GROUPS; h++) begin
        if (h < g) begin
          earlier_group[g] = earlier_group[g] | group_any[h];
        end
      end
    end
    for (int k = 0; k < WIDTH; k++) begin
      earlier_bit[k] = 1'b0;
      for (int j = 0; j < GROUP; j++) begin
        if (j < k % GROUP) begin
          earlier_bit[k] = earlier_bit[k] | bits[(k / GROUP) * GROUP + j];
        end
      end
      first[k] = bits[k] && !earlier_bit[k] && !earlier_group[k / GROUP];
    end
    index = '0;
    for (int k = 0; k < WIDTH; k++) begin
      index = index | ({$clog2(WIDTH){first[k]}} & $clog2(WIDTH)'(k));
    end
  end

  assign found = |group_any;

endmodule
