// ----------------------------------------------------------------------------
// alpha.v : small core-clock partition for the measurement checks
// ----------------------------------------------------------------------------

module alpha (
  input            clk,
  input            rst_ni,
  input      [3:0] in_i,
  input            thru_i,
  input            tie_i,
  output     [3:0] out_o,
  output           thru_o
);

  reg [3:0] state;

  always @(posedge clk or negedge rst_ni)
    if (!rst_ni) state <= 4'd0;
    else         state <= state + (in_i ^ {4{tie_i}});

  assign out_o  = state ^ {state[2:0], state[3]};
  assign thru_o = thru_i ^ in_i[0];

endmodule
