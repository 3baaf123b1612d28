// A block whose capture register is clocked behind three delay cells.
module flat_block (clk, data_in, data_out);
 input clk;
 input data_in;
 output data_out;

 wire clk_1;
 wire clk_2;
 wire clk_late;
 wire high;
 wire q;

 sg13g2_tiehi tie (.L_HI(high));
 sg13g2_dlygate4sd3_1 delay_1 (.A(clk), .X(clk_1));
 sg13g2_dlygate4sd3_1 delay_2 (.A(clk_1), .X(clk_2));
 sg13g2_dlygate4sd3_1 delay_3 (.A(clk_2), .X(clk_late));
 sg13g2_dfrbpq_1 capture_register (.Q(q), .CLK(clk_late), .D(data_in), .RESET_B(high));
 sg13g2_buf_1 out_buffer (.A(q), .X(data_out));
endmodule
