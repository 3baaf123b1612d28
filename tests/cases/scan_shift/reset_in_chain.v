// Two chains, where a scanned flop drives the reset of the second chain.
module scan_block (pix_clk, pix_rst_n, test_mode, scan_en, data_in, data_out, scan_in, scan_out);
 input pix_clk;
 input pix_rst_n;
 input test_mode;
 input scan_en;
 input data_in;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire enable;
 wire high;
 wire local_rst_n;
 wire q0;
 wire q2;
 wire q3;
 wire q4;
 wire q5;
 wire q5_n;

 sg13g2_buf_4 enable_buffer (.A(scan_en), .X(enable));
 sg13g2_tiehi tie (.L_HI(high));

 sg13g2_sdfrbpq_1 first_0 (.Q(q0), .CLK(pix_clk), .D(data_in), .RESET_B(pix_rst_n), .SCD(scan_in[0]), .SCE(enable));
 sg13g2_sdfrbpq_1 reset_register (.Q(local_rst_n), .CLK(pix_clk), .D(high), .RESET_B(pix_rst_n), .SCD(q0), .SCE(enable));
 sg13g2_sdfrbpq_1 last_0 (.Q(q2), .CLK(pix_clk), .D(q0), .RESET_B(pix_rst_n), .SCD(local_rst_n), .SCE(enable));
 sg13g2_buf_1 out_0 (.A(q2), .X(scan_out[0]));

 sg13g2_sdfrbpq_1 first_1 (.Q(q3), .CLK(pix_clk), .D(q5_n), .RESET_B(local_rst_n), .SCD(scan_in[1]), .SCE(enable));
 sg13g2_sdfrbpq_1 middle_1 (.Q(q4), .CLK(pix_clk), .D(q3), .RESET_B(local_rst_n), .SCD(q3), .SCE(enable));
 sg13g2_sdfrbpq_1 last_1 (.Q(q5), .CLK(pix_clk), .D(q4), .RESET_B(local_rst_n), .SCD(q4), .SCE(enable));
 sg13g2_inv_1 feedback (.A(q5), .Y(q5_n));
 sg13g2_buf_1 out_1 (.A(q5), .X(scan_out[1]));
 sg13g2_buf_1 out_data (.A(q2), .X(data_out));
endmodule
