// A top whose launch register feeds two copies of the block directly.
module flat_top (clk, out0, out1);
 input clk;
 output out0;
 output out1;

 wire high;
 wire launch_d;
 wire launch_q;

 sg13g2_tiehi tie (.L_HI(high));
 sg13g2_dfrbpq_1 launch_register (.Q(launch_q), .CLK(clk), .D(launch_d), .RESET_B(high));
 sg13g2_inv_1 toggle (.A(launch_q), .Y(launch_d));
 flat_block u_block0 (.clk(clk), .data_in(launch_q), .data_out(out0));
 flat_block u_block1 (.clk(clk), .data_in(launch_q), .data_out(out1));
endmodule
