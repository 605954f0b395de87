VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN order_tracker ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 13 ;
  - u_chain0_a sg13g2_sdfrbpq_1 ;
  - u_chain0_b sg13g2_sdfrbpq_1 ;
  - u_chain0_out_buffer sg13g2_buf_1 ;
  - u_chain1_port sg13g2_sdfrbpq_1 ;
  - u_chain1_lockup sg13g2_dllrq_1 ;
  - u_chain1_core sg13g2_sdfrbpq_1 ;
  - u_chain2_a sg13g2_sdfrbpq_1 ;
  - u_chain3_a sg13g2_sdfrbpq_1 ;
  - u_chain4_a sg13g2_sdfrbpq_1 ;
  - u_chain5_a sg13g2_sdfrbpq_1 ;
  - u_chain6_a sg13g2_sdfrbpq_1 ;
  - u_chain7_a sg13g2_sdfrbpq_1 ;
  - u_chain3_gate sg13g2_nand2_1 ;
END COMPONENTS
PINS 18 ;
  - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
  - reg_clk + NET reg_clk + DIRECTION INPUT + USE CLOCK ;
  - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
  - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
  - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL ;
  - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL ;
  - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL ;
  - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL ;
  - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL ;
  - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL ;
  - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
  - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
  - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL ;
  - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL ;
  - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL ;
  - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL ;
  - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL ;
  - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 23 ;
  - scan_in[0] ( PIN scan_in[0] ) ( u_chain0_a SCD ) ;
  - chain0_0 ( u_chain0_a Q ) ( u_chain0_b SCD ) ;
  - chain0_1 ( u_chain0_b Q ) ( u_chain0_out_buffer A ) ;
  - scan_out[0] ( u_chain0_out_buffer X ) ( PIN scan_out[0] ) ;
  - scan_in[1] ( PIN scan_in[1] ) ( u_chain1_port SCD ) ;
  - chain1_0 ( u_chain1_port Q ) ( u_chain1_lockup D ) ;
  - chain1_1 ( u_chain1_lockup Q ) ( u_chain1_core SCD ) ;
  - scan_out[1] ( u_chain1_core Q ) ( PIN scan_out[1] ) ;
  - scan_in[2] ( PIN scan_in[2] ) ( u_chain2_a SCD ) ;
  - scan_out[2] ( u_chain2_a Q ) ( PIN scan_out[2] ) ;
  - scan_out[3] ( u_chain3_a Q ) ( PIN scan_out[3] ) ;
  - scan_in[4] ( PIN scan_in[4] ) ( u_chain4_a SCD ) ;
  - scan_out[4] ( u_chain4_a Q ) ( PIN scan_out[4] ) ;
  - scan_in[5] ( PIN scan_in[5] ) ( u_chain5_a SCD ) ;
  - scan_out[5] ( u_chain5_a Q ) ( PIN scan_out[5] ) ;
  - scan_in[6] ( PIN scan_in[6] ) ( u_chain6_a SCD ) ;
  - scan_out[6] ( u_chain6_a Q ) ( PIN scan_out[6] ) ;
  - scan_in[7] ( PIN scan_in[7] ) ( u_chain7_a SCD ) ;
  - scan_out[7] ( u_chain7_a Q ) ( PIN scan_out[7] ) ;
  - clk ( PIN clk ) ( u_chain0_a CLK ) ( u_chain0_b CLK ) ( u_chain1_core CLK ) ( u_chain2_a CLK ) ( u_chain3_a CLK ) ( u_chain4_a CLK ) ( u_chain5_a CLK ) ( u_chain6_a CLK ) ( u_chain7_a CLK ) ;
  - reg_clk ( PIN reg_clk ) ( u_chain1_port CLK ) ( u_chain1_lockup GATE_N ) ;
  - scan_in[3] ( PIN scan_in[3] ) ( u_chain3_gate A ) ;
  - chain3_gated ( u_chain3_gate Y ) ( u_chain3_a SCD ) ;
END NETS
END DESIGN
