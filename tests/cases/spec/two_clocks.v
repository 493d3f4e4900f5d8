// ----------------------------------------------------------------------------
// two_clocks.v : register ring across two clocks for edge checks
// ----------------------------------------------------------------------------

module two_clocks (clk_core, clk_uncore);
  input clk_core, clk_uncore;
  wire  core_q, uncore_q, back_q;

  DFFHQNx1_ASAP7_75t_R u_core   (.CLK(clk_core),   .D(back_q),   .QN(core_q));
  DFFHQNx1_ASAP7_75t_R u_uncore (.CLK(clk_uncore), .D(core_q),   .QN(uncore_q));
  DFFHQNx1_ASAP7_75t_R u_back   (.CLK(clk_core),   .D(uncore_q), .QN(back_q));
endmodule
