// ----------------------------------------------------------------------------
// top.v : top with a forwarded uncore clock
// ----------------------------------------------------------------------------

module fwd_top (
  input  clk_core,
  input  half_sel,
  input  din,
  output dout,
  output uc_clk_o
);

  wire div_n, half_sel_n, clk_uncore, mid_n;

  // divider and clock mux
  DFFHQNx1_ASAP7_75t_R u_div_reg     (.CLK(clk_core), .D(div_n), .QN(div_n));
  INVx1_ASAP7_75t_R    u_clk_sel_inv (.A(half_sel), .Y(half_sel_n));
  AO22x2_ASAP7_75t_R   u_clk_mux     (.A1(div_n), .A2(half_sel), .B1(clk_core), .B2(half_sel_n),
                                      .Y(clk_uncore));

  // forwarded clock
  BUFx4_ASAP7_75t_R    u_clk_fwd     (.A(clk_uncore), .Y(uc_clk_o));

  // input to register, register to output
  DFFHQNx1_ASAP7_75t_R u_in_reg      (.CLK(clk_uncore), .D(din), .QN(mid_n));
  DFFHQNx1_ASAP7_75t_R u_out_reg     (.CLK(clk_uncore), .D(mid_n), .QN(dout));

endmodule
