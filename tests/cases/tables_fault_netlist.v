module rtu_lane (clk);
 input clk;
 fakeram7_64x256 \u_ray.u_ram  (.clk(clk));
 fakeram7_64x256 \u_stack.u_ram  (.clk(clk));
endmodule
