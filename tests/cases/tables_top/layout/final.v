module rtu (clk);
 input clk;
 rtu_lane u_lane0 (.clk(clk));
 rtu_lane u_lane1 (.clk(clk));
 rtu_lane u_lane2 (.clk(clk));
 rtu_lane u_lane3 (.clk(clk));
 fakeram_256x128 \u_ray_store/u_ray_store_hi.u_macro  (.clk(clk));
 fakeram_256x128 \u_ray_store/u_ray_store_lo.u_macro  (.clk(clk));
endmodule
