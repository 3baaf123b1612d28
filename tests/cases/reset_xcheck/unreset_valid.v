// A valid register that the reset does not clear: it holds its own value.
module xreset_block (pix_clk, pix_rst_n, test_mode, scan_en, in_valid, out_valid, out_line_start);
 input pix_clk;
 input pix_rst_n;
 input test_mode;
 input scan_en;
 input in_valid;
 output out_valid;
 output out_line_start;

 wire high;
 wire valid_q;
 wire valid_next;
 wire start_q;

 sg13g2_tiehi tie (.L_HI(high));
 sg13g2_or2_1 hold (.A(valid_q), .B(in_valid), .X(valid_next));
 sg13g2_dfrbpq_1 valid_register (.Q(valid_q), .CLK(pix_clk), .D(valid_next), .RESET_B(high));
 sg13g2_dfrbpq_1 start_register (.Q(start_q), .CLK(pix_clk), .D(in_valid), .RESET_B(pix_rst_n));
 sg13g2_buf_1 out_valid_buffer (.A(valid_q), .X(out_valid));
 sg13g2_buf_1 out_start_buffer (.A(start_q), .X(out_line_start));
endmodule
