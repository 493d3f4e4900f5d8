// ----------------------------------------------------------------------------
// chip.v : clock cells and chip ports of the test chip
// ----------------------------------------------------------------------------

module cluster_a2 (
  input          clk_core,
  input          rst_core_ni,
  input          rst_uncore_ni,
  input          half_sel,
  output         uc_phase_o,

  output         uc_clk_o,
  output         mem_req_valid_o,
  input          mem_req_ready_i,
  output         mem_req_we_o,
  output [31:0]  mem_req_addr_o,
  output [31:0]  mem_req_wdata_o,
  output [3:0]   mem_req_wstrb_o,
  input          mem_rsp_valid_i,
  input  [127:0] mem_rsp_data_i,

  output         io_req_valid_o,
  input          io_req_ready_i,
  output         io_req_we_o,
  output [31:0]  io_req_addr_o,
  output [31:0]  io_req_wdata_o,
  output [3:0]   io_req_wstrb_o,
  input          io_rsp_valid_i,
  input  [31:0]  io_rsp_data_i
);

  wire div_q, div_qn, clk_div2, half_sel_n, clk_uncore;

  // Divider and clock mux. The divider's reset logic is left out, because
  // no clock passes through it.
  DFFHQNx1_ASAP7_75t_R u_div_reg     (.CLK(clk_core), .D(div_qn), .QN(div_qn));
  INVx1_ASAP7_75t_R    u_div_inv     (.A(div_qn), .Y(div_q));
  BUFx2_ASAP7_75t_R    u_div_buf     (.A(div_q), .Y(clk_div2));
  INVx1_ASAP7_75t_R    u_clk_sel_inv (.A(half_sel), .Y(half_sel_n));
  AO22x2_ASAP7_75t_R   u_clk_mux     (.A1(clk_div2), .A2(half_sel), .B1(clk_core), .B2(half_sel_n),
                                      .Y(clk_uncore));
  BUFx4_ASAP7_75t_R    u_uc_clk_o_buf (.A(clk_uncore), .Y(uc_clk_o));

  // One partition of each master
  core    u_core0  (.clk(clk_core));
  l2slice u_slice0 (.clk(clk_uncore));
  hub     u_hub    (.clk(clk_uncore));

endmodule
