// ----------------------------------------------------------------------------
// top.v : four-partition top netlist for the measurement checks
// ----------------------------------------------------------------------------

module cluster_t (
  input        clk_core,
  input        half_sel,
  input        rst_ni,
  input  [3:0] din,
  input        dthru,
  output [3:0] dout,
  output       tho
);

  wire       div_n, sel_n, clk_uncore, tie_lo;
  wire [3:0] a0_out, a1_out, b0_out;
  wire       a0_thru, a1_thru, b0_thru;

  // clock divider and mux
  DFFHQNx1_ASAP7_75t_R u_div_reg (.CLK(clk_core), .D(div_n), .QN(div_n));
  INVx1_ASAP7_75t_R    u_sel_inv (.A(half_sel), .Y(sel_n));
  AO22x1_ASAP7_75t_R   u_clkmux  (.A1(clk_core), .A2(sel_n), .B1(div_n), .B2(half_sel), .Y(clk_uncore));
  TIELOx1_ASAP7_75t_R  u_tie     (.L(tie_lo));

  // partitions
  alpha u_a0 (.clk(clk_core), .rst_ni(rst_ni), .in_i(din), .thru_i(dthru), .tie_i(tie_lo),
              .out_o(a0_out), .thru_o(a0_thru));
  alpha u_a1 (.clk(clk_core), .rst_ni(rst_ni), .in_i(a0_out), .thru_i(a0_thru), .tie_i(tie_lo),
              .out_o(a1_out), .thru_o(a1_thru));
  beta  u_b0 (.clk(clk_uncore), .rst_ni(rst_ni), .data_i(a1_out), .thru_i(a1_thru),
              .data_o(b0_out), .thru_o(b0_thru));
  beta  u_b1 (.clk(clk_uncore), .rst_ni(rst_ni), .data_i(b0_out), .thru_i(b0_thru),
              .data_o(dout), .thru_o(tho));

endmodule
