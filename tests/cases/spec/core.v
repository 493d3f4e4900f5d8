// ----------------------------------------------------------------------------
// core.v : core partition netlist for the SDC checks
// ----------------------------------------------------------------------------

module core (clk, rst_ni, uc_phase_i, rsp_i, hart_id_i, req_o);
  input  clk, rst_ni, uc_phase_i, rsp_i, hart_id_i;
  output req_o;
  wire   one, n_rsp, d_rsp, q_rsp, q_phase, d_req, q_req;

  TIEHIx1_ASAP7_75t_R     u_one      (.H(one));
  BUFx2_ASAP7_75t_R       u_rsp_buf  (.A(rsp_i), .Y(n_rsp));
  AND2x2_ASAP7_75t_R      u_rsp_and  (.A(n_rsp), .B(hart_id_i), .Y(d_rsp));
  DFFASRHQNx1_ASAP7_75t_R u_rsp_reg  (.CLK(clk), .D(d_rsp), .RESETN(rst_ni), .SETN(one), .QN(q_rsp));
  DFFHQNx1_ASAP7_75t_R    u_phase_reg (.CLK(clk), .D(uc_phase_i), .QN(q_phase));
  AND2x2_ASAP7_75t_R      u_req_and  (.A(q_rsp), .B(q_phase), .Y(d_req));
  DFFHQNx1_ASAP7_75t_R    u_req_reg  (.CLK(clk), .D(d_req), .QN(q_req));
  BUFx2_ASAP7_75t_R       u_req_buf  (.A(q_req), .Y(req_o));
endmodule
