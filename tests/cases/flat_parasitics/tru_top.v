// Top of the flat timing case

module tru_top (clk, d_in, spare_in, q_out);
  input clk;
  input d_in;
  input spare_in;
  output q_out;
  wire d_buf;
  wire [3:0] lane_q;
  wire drain_q;

  BUFx2_ASAP7_75t_L in_buf (.A(d_in), .Y(d_buf));
  tru_rbuf u_rbuf0 (.clk(clk), .in_d(d_buf), .out_q(lane_q[0]));
  tru_rbuf u_rbuf1 (.clk(clk), .in_d(d_buf), .out_q(lane_q[1]));
  tru_rbuf u_rbuf2 (.clk(clk), .in_d(d_buf), .out_q(lane_q[2]));
  tru_rbuf u_rbuf3 (.clk(clk), .in_d(d_buf), .out_q(lane_q[3]));
  tru_drain u_drain (.clk(clk), .in_d(lane_q), .out_q(drain_q));
  BUFx2_ASAP7_75t_L out_buf (.A(drain_q), .Y(q_out));
endmodule
