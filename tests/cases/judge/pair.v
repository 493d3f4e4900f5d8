// ----------------------------------------------------------------------------
// pair.v : two-partition netlist for judge checks
// ----------------------------------------------------------------------------

module blk (clk, din, dout);
  input clk;
  input din;
  output dout;
  wire q_n, d_buf, q_buf;

  BUFx2_ASAP7_75t_R u_in_buf (.A(din), .Y(d_buf));
  DFFHQNx1_ASAP7_75t_R u_reg (.CLK(clk), .D(d_buf), .QN(q_n));
  BUFx2_ASAP7_75t_R u_out_buf (.A(q_n), .Y(dout));
endmodule

module pair (clk, pin_in, pin_out);
  input clk;
  input pin_in;
  output pin_out;
  wire a_to_b, b_to_top, top_q;

  blk u_a (.clk(clk), .din(top_q), .dout(a_to_b));
  blk u_b (.clk(clk), .din(a_to_b), .dout(b_to_top));
  DFFHQNx1_ASAP7_75t_R u_top_reg (.CLK(clk), .D(pin_in), .QN(top_q));
  BUFx2_ASAP7_75t_R u_top_buf (.A(b_to_top), .Y(pin_out));
endmodule
