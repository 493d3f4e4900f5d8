// ----------------------------------------------------------------------------
// hub.v : hub partition netlist for the SDC checks
// ----------------------------------------------------------------------------

module hub (clk, rst_ni, fwd_i);
  input  clk, rst_ni, fwd_i;
  wire   one, n_fwd, q_fwd, q_keep;

  TIEHIx1_ASAP7_75t_R     u_one     (.H(one));
  BUFx2_ASAP7_75t_R       u_fwd_buf (.A(fwd_i), .Y(n_fwd));
  DFFASRHQNx1_ASAP7_75t_R u_fwd_reg (.CLK(clk), .D(n_fwd), .RESETN(rst_ni), .SETN(one), .QN(q_fwd));
  DFFHQNx1_ASAP7_75t_R    u_keep    (.CLK(clk), .D(q_fwd), .QN(q_keep));
endmodule
