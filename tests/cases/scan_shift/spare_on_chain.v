// One chain, where an unused spare flop with its clock tied low sits between two scan flops.
module spare_block (pix_clk, pix_rst_n, test_mode, scan_en, data_in, data_out, scan_in, scan_out);
 input pix_clk;
 input pix_rst_n;
 input test_mode;
 input scan_en;
 input data_in;
 output data_out;
 input scan_in;
 output scan_out;

 wire enable;
 wire q0;
 wire q1;
 wire q2;
 wire spare_q;
 wire spare_c00_lo_0;
 wire spare_c00_hi_0;

 sg13g2_buf_4 enable_buffer (.A(scan_en), .X(enable));
 sg13g2_tielo spare_c00_tielo_0 (.L_LO(spare_c00_lo_0));
 sg13g2_tiehi spare_c00_tiehi_0 (.L_HI(spare_c00_hi_0));

 sg13g2_sdfrbpq_1 first (.Q(q0), .CLK(pix_clk), .D(data_in), .RESET_B(pix_rst_n), .SCD(scan_in), .SCE(enable));
 sg13g2_sdfrbpq_1 spare_c00_sdfrbpq_1_0 (.Q(spare_q), .CLK(spare_c00_lo_0), .D(spare_c00_lo_0), .RESET_B(spare_c00_hi_0),
    .SCD(q0), .SCE(spare_c00_lo_0));
 sg13g2_sdfrbpq_1 middle (.Q(q1), .CLK(pix_clk), .D(q0), .RESET_B(pix_rst_n), .SCD(spare_q), .SCE(enable));
 sg13g2_sdfrbpq_1 last (.Q(q2), .CLK(pix_clk), .D(q1), .RESET_B(pix_rst_n), .SCD(q1), .SCE(enable));
 sg13g2_sdfrbpq_1 spare_c00_sdfrbpq_1_1 (.CLK(spare_c00_lo_0), .D(spare_c00_lo_0), .RESET_B(spare_c00_hi_0),
    .SCD(spare_c00_lo_0), .SCE(spare_c00_lo_0));
 sg13g2_buf_1 out (.A(q2), .X(scan_out));
 sg13g2_buf_1 out_data (.A(q2), .X(data_out));
endmodule
