// Drain of the flat timing case

module tru_drain (clk, in_d, out_q);
  input clk;
  input [3:0] in_d;
  output out_q;
  wire all_in;
  wire q_n;

  AND4x1_ASAP7_75t_L join_and (.A(in_d[0]), .B(in_d[1]), .C(in_d[2]), .D(in_d[3]), .Y(all_in));
  DFFHQNx1_ASAP7_75t_L data_reg (.CLK(clk), .D(all_in), .QN(q_n));
  INVx1_ASAP7_75t_L out_inv (.A(q_n), .Y(out_q));
endmodule
