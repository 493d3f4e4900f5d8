// ----------------------------------------------------------------------------
// l2slice_tree.v : L2 slice netlist with a buffered clock tree
// ----------------------------------------------------------------------------

module l2slice (clk, rst_ni, req_i, slice_id_i, rsp_o, fwd_o);
  input  clk, rst_ni, req_i, slice_id_i;
  output rsp_o, fwd_o;
  wire   ck0, ck1, ck2, ck3, ck4, ck5;
  wire   one, n_req, q_req, d_rsp, q_rsp, d_keep, q_keep_a, q_keep_b, n_fwd;

  // clock tree: two registers at the root, one three and one five stages down
  BUFx4_ASAP7_75t_R       u_ck_root (.A(clk), .Y(ck0));
  BUFx2_ASAP7_75t_R       u_ck_1    (.A(ck0), .Y(ck1));
  BUFx2_ASAP7_75t_R       u_ck_2    (.A(ck1), .Y(ck2));
  BUFx2_ASAP7_75t_R       u_ck_3    (.A(ck2), .Y(ck3));
  BUFx2_ASAP7_75t_R       u_ck_4    (.A(ck3), .Y(ck4));
  BUFx2_ASAP7_75t_R       u_ck_5    (.A(ck4), .Y(ck5));

  TIEHIx1_ASAP7_75t_R     u_one     (.H(one));
  BUFx2_ASAP7_75t_R       u_req_buf (.A(req_i), .Y(n_req));
  DFFASRHQNx1_ASAP7_75t_R u_req_reg (.CLK(ck0), .D(n_req), .RESETN(rst_ni), .SETN(one), .QN(q_req));
  AND2x2_ASAP7_75t_R      u_rsp_and (.A(q_req), .B(slice_id_i), .Y(d_rsp));
  DFFHQNx1_ASAP7_75t_R    u_rsp_reg (.CLK(ck3), .D(d_rsp), .QN(q_rsp));
  BUFx2_ASAP7_75t_R       u_rsp_buf (.A(q_rsp), .Y(rsp_o));

  // response history, so that every register launches a timed path
  AND2x2_ASAP7_75t_R      u_keep_and (.A(q_rsp), .B(q_keep_b), .Y(d_keep));
  DFFHQNx1_ASAP7_75t_R    u_keep_a  (.CLK(ck0), .D(d_keep), .QN(q_keep_a));
  DFFHQNx1_ASAP7_75t_R    u_keep_b  (.CLK(ck5), .D(q_keep_a), .QN(q_keep_b));

  // forward channel, combinational from the request
  BUFx2_ASAP7_75t_R       u_fwd_a   (.A(n_req), .Y(n_fwd));
  BUFx2_ASAP7_75t_R       u_fwd_b   (.A(n_fwd), .Y(fwd_o));
endmodule
