// A block whose scan flops take scan_en through a register.
module scan_block (pix_clk, pix_rst_n, scan_en, scan_in, scan_out);
 input pix_clk;
 input pix_rst_n;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire enable_q;
 wire a0;
 wire a1;
 wire a2;
 wire b0;
 wire b1;
 wire b2;
 wire d0;
 wire d1;
 wire d2;
 wire e0;
 wire e1;
 wire e2;

 sg13g2_dfrbpq_1 enable_register (.Q(enable_q), .CLK(pix_clk), .D(scan_en), .RESET_B(pix_rst_n));

 sg13g2_inv_1 not_a0 (.A(scan_in[0]), .Y(d0));
 sg13g2_sdfrbpq_1 chain0_0 (.Q(a0), .CLK(pix_clk), .D(d0), .RESET_B(pix_rst_n), .SCD(scan_in[0]), .SCE(enable_q));
 sg13g2_inv_1 not_a1 (.A(a0), .Y(d1));
 sg13g2_sdfrbpq_1 chain0_1 (.Q(a1), .CLK(pix_clk), .D(d1), .RESET_B(pix_rst_n), .SCD(a0), .SCE(enable_q));
 sg13g2_inv_1 not_a2 (.A(a1), .Y(d2));
 sg13g2_sdfrbpq_1 chain0_2 (.Q(a2), .CLK(pix_clk), .D(d2), .RESET_B(pix_rst_n), .SCD(a1), .SCE(enable_q));
 sg13g2_buf_1 out_0 (.A(a2), .X(scan_out[0]));

 sg13g2_inv_1 not_b0 (.A(scan_in[1]), .Y(e0));
 sg13g2_sdfrbpq_1 chain1_0 (.Q(b0), .CLK(pix_clk), .D(e0), .RESET_B(pix_rst_n), .SCD(scan_in[1]), .SCE(enable_q));
 sg13g2_inv_1 not_b1 (.A(b0), .Y(e1));
 sg13g2_sdfrbpq_1 chain1_1 (.Q(b1), .CLK(pix_clk), .D(e1), .RESET_B(pix_rst_n), .SCD(b0), .SCE(enable_q));
 sg13g2_inv_1 not_b2 (.A(b1), .Y(e2));
 sg13g2_sdfrbpq_1 chain1_2 (.Q(b2), .CLK(pix_clk), .D(e2), .RESET_B(pix_rst_n), .SCD(b1), .SCE(enable_q));
 sg13g2_buf_1 out_1 (.A(b2), .X(scan_out[1]));
endmodule
