// ----------------------------------------------------------------------------
// beta.v : small uncore-clock partition for the measurement checks
// ----------------------------------------------------------------------------

module beta (
  input            clk,
  input            rst_ni,
  input      [3:0] data_i,
  input            thru_i,
  output     [3:0] data_o,
  output           thru_o
);

  reg [3:0] hold;

  always @(posedge clk or negedge rst_ni)
    if (!rst_ni) hold <= 4'd0;
    else         hold <= data_i & ~hold;

  assign data_o = hold;
  assign thru_o = ~thru_i;

endmodule
