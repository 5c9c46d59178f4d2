// Return buffer of the clock report case

module tru_rbuf (clk, in_d, out_q);
  input clk;
  input in_d;
  output out_q;
  wire clk_leaf;
  wire q_n;

  BUFx2_ASAP7_75t_L clk_buf (.A(clk), .Y(clk_leaf));
  DFFHQNx1_ASAP7_75t_L data_reg (.CLK(clk_leaf), .D(in_d), .QN(q_n));
  INVx1_ASAP7_75t_L out_inv (.A(q_n), .Y(out_q));
endmodule
