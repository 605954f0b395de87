module order_tracker (clk, spec_valid, res_valid);
 input clk;
 input spec_valid;
 output res_valid;

 wire one;

 sg13g2_tiehi tie (.L_HI(one));
 sg13g2_dfrbpq_1 flop (.D(spec_valid), .CLK(clk), .RESET_B(one), .Q(res_valid));
endmodule
