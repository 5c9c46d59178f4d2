// Return buffer of the flat timing case

module tru_rbuf (clk, in_d, out_q);
  input clk;
  input in_d;
  output out_q;
  wire q_n;

  DFFHQNx1_ASAP7_75t_L data_reg (.CLK(clk), .D(in_d), .QN(q_n));
  INVx1_ASAP7_75t_L out_inv (.A(q_n), .Y(out_q));
endmodule
