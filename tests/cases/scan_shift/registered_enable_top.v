// A top whose chains pass through one block.
module scan_top (pix_clk, pix_rst_n, test_mode, scan_en, scan_in, scan_out);
 input pix_clk;
 input pix_rst_n;
 input test_mode;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire enable;
 wire t0;
 wire t1;
 wire t2;
 wire high;
 wire [1:0] block_out;

 sg13g2_buf_4 enable_buffer (.A(scan_en), .X(enable));
 sg13g2_tiehi tie (.L_HI(high));

 sg13g2_sdfrbpq_1 top_0 (.Q(t0), .CLK(pix_clk), .D(high), .RESET_B(pix_rst_n), .SCD(scan_in[0]), .SCE(enable));
 scan_block u_block (.pix_clk(pix_clk), .pix_rst_n(pix_rst_n), .scan_en(scan_en), .scan_in({scan_in[1], t0}),
    .scan_out(block_out));
 sg13g2_sdfrbpq_1 top_1 (.Q(t1), .CLK(pix_clk), .D(t0), .RESET_B(pix_rst_n), .SCD(block_out[0]), .SCE(enable));
 sg13g2_sdfrbpq_1 top_2 (.Q(t2), .CLK(pix_clk), .D(t1), .RESET_B(pix_rst_n), .SCD(block_out[1]), .SCE(enable));
 sg13g2_buf_1 out_0 (.A(t1), .X(scan_out[0]));
 sg13g2_buf_1 out_1 (.A(t2), .X(scan_out[1]));
endmodule
