// ----------------------------------------------------------------------------
// slice_output.v : registered slice output for the merge check
// ----------------------------------------------------------------------------

module l2slice (clk, fwd_o);
  input  clk;
  output fwd_o;
  wire   q;

  DFFHQNx1_ASAP7_75t_R u_reg (.CLK(clk), .D(q), .QN(q));
  BUFx2_ASAP7_75t_R    u_out (.A(q), .Y(fwd_o));
endmodule
