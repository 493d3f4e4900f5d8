// ----------------------------------------------------------------------------
// l2slice.v : L2 slice partition netlist for the SDC checks
// ----------------------------------------------------------------------------

module l2slice (clk, rst_ni, req_i, slice_id_i, rsp_o, fwd_o);
  input  clk, rst_ni, req_i, slice_id_i;
  output rsp_o, fwd_o;
  wire   one, n_req, q_req, d_rsp, q_rsp, n_fwd;

  TIEHIx1_ASAP7_75t_R     u_one     (.H(one));
  BUFx2_ASAP7_75t_R       u_req_buf (.A(req_i), .Y(n_req));
  DFFASRHQNx1_ASAP7_75t_R u_req_reg (.CLK(clk), .D(n_req), .RESETN(rst_ni), .SETN(one), .QN(q_req));
  AND2x2_ASAP7_75t_R      u_rsp_and (.A(q_req), .B(slice_id_i), .Y(d_rsp));
  DFFHQNx1_ASAP7_75t_R    u_rsp_reg (.CLK(clk), .D(d_rsp), .QN(q_rsp));
  BUFx2_ASAP7_75t_R       u_rsp_buf (.A(q_rsp), .Y(rsp_o));

  // forward channel, combinational from the request
  BUFx2_ASAP7_75t_R       u_fwd_a   (.A(n_req), .Y(n_fwd));
  BUFx2_ASAP7_75t_R       u_fwd_b   (.A(n_fwd), .Y(fwd_o));
endmodule
