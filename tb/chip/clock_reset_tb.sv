// ----------------------------------------------------------------------------
// clock_reset_tb.sv : traces the top's clocks, phase and resets
// ----------------------------------------------------------------------------

module clock_reset_tb;

  logic         clk_core = 1'b0;
  logic         rst_core_ni = 1'b1;
  logic         rst_uncore_ni = 1'b1;
  logic         half_sel = 1'b0;
  logic         uc_phase_o;
  logic         uc_clk_o;

  logic         mem_req_valid_o, mem_req_we_o;
  logic [31:0]  mem_req_addr_o, mem_req_wdata_o;
  logic [3:0]   mem_req_wstrb_o;
  logic         io_req_valid_o, io_req_we_o;
  logic [31:0]  io_req_addr_o, io_req_wdata_o;
  logic [3:0]   io_req_wstrb_o;

  logic         mem_req_ready_i = 1'b0;
  logic         mem_rsp_valid_i = 1'b0;
  logic [127:0] mem_rsp_data_i  = '0;
  logic         io_req_ready_i  = 1'b0;
  logic         io_rsp_valid_i  = 1'b0;
  logic [31:0]  io_rsp_data_i   = '0;

`ifdef CLUSTER_R
  cluster_r dut (.*);
`else
  cluster_a2 dut (.*);
`endif

  always #5 clk_core = ~clk_core;

  // Levels mid-cycle, and the clocks just after each core edge
  always @(negedge clk_core)
    $display("%0d half=%b pins=%b%b uncore=%b forwarded=%b phase=%b resets=%b%b%b%b", $time,
             half_sel, rst_core_ni, rst_uncore_ni, dut.clk_uncore, uc_clk_o, uc_phase_o,
             dut.core_rst_n, dut.uncore_rst_n, dut.core_rst_uc_n, dut.uncore_rst_core_n);

  always @(posedge clk_core)
    #1 $display("%0d edge uncore=%b forwarded=%b", $time, dut.clk_uncore, uc_clk_o);

  // Full reset, then each domain alone, in both modes. A pin of one domain
  // alone is sampled, so no pin changes at a clock edge.
  initial begin
    #1;
    for (int half = 0; half < 2; half++) begin
      half_sel      = half[0];
      rst_core_ni   = 1'b0;
      rst_uncore_ni = 1'b0;
      #41 rst_uncore_ni = 1'b1;
      #30 rst_core_ni   = 1'b1;
      #62 rst_core_ni   = 1'b0;
      #37 rst_core_ni   = 1'b1;
      #52 rst_uncore_ni = 1'b0;
      #33 rst_uncore_ni = 1'b1;
      #60;
    end
    $display("done");
    $finish;
  end

endmodule
