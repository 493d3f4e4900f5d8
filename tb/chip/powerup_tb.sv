// ----------------------------------------------------------------------------
// powerup_tb.sv : four-state power-up of the chip ports in half mode
// ----------------------------------------------------------------------------

module powerup_tb;

  logic         clk_core = 1'b0;
  logic         rst_core_ni;
  logic         rst_uncore_ni;
  logic         half_sel = 1'b1;
  logic         uc_phase_o;
  logic         uc_clk_o;

  logic         mem_req_valid_o, mem_req_we_o;
  logic [31:0]  mem_req_addr_o, mem_req_wdata_o;
  logic [3:0]   mem_req_wstrb_o;
  logic         io_req_valid_o, io_req_we_o;
  logic [31:0]  io_req_addr_o, io_req_wdata_o;
  logic [3:0]   io_req_wstrb_o;

  // Outside devices ready from power-up, so any valid would be taken
  logic         mem_req_ready_i = 1'b1;
  logic         mem_rsp_valid_i = 1'b0;
  logic [127:0] mem_rsp_data_i  = '0;
  logic         io_req_ready_i  = 1'b1;
  logic         io_rsp_valid_i  = 1'b0;
  logic [31:0]  io_rsp_data_i   = '0;

`ifdef CLUSTER_R
  cluster_r dut (.*);
`else
  cluster_a2 dut (.*);
`endif

  always #5 clk_core = ~clk_core;

  integer errors = 0;
  integer edges  = 0;
  integer levels = 0;
  logic   held   = 1'b0;
  logic   window = 1'b0;

  // Every state starts at X. Both valids must be exactly 0 from the moment
  // the pins fall, mid-cycle and at every uncore edge, until the uncore has
  // been out of reset for a few of its cycles.
  always @(negedge clk_core) if (held) begin
    levels = levels + 1;
    if (mem_req_valid_o !== 1'b0 || io_req_valid_o !== 1'b0) begin
      errors = errors + 1;
      if (errors <= 10)
        $display("ERROR: %0d ns: chip port valids %b%b in reset", $time,
                 mem_req_valid_o, io_req_valid_o);
    end
  end

  always @(posedge uc_clk_o) if (window) begin
    edges = edges + 1;
    if (mem_req_valid_o !== 1'b0 || io_req_valid_o !== 1'b0) begin
      errors = errors + 1;
      if (errors <= 10)
        $display("ERROR: %0d ns: chip port valids %b%b at an uncore edge", $time,
                 mem_req_valid_o, io_req_valid_o);
    end
  end

  // Pins fall from X, the uncore leaves reset first, the core much later
  initial begin
    #1;
    rst_core_ni   = 1'b0;
    rst_uncore_ni = 1'b0;
    held   = 1'b1;
    window = 1'b1;
    #200 rst_uncore_ni = 1'b1;
    held = 1'b0;
    repeat (4) @(posedge uc_clk_o);
    #1 window = 1'b0;
    #100 rst_core_ni = 1'b1;
    #100;
    if (edges < 4 || levels < 15) begin
      errors = errors + 1;
      $display("ERROR: %0d uncore edges and %0d levels checked", edges, levels);
    end
    if (errors == 0)
      $display("POWERUP PASSED: %0d levels and %0d uncore edges", levels, edges);
    else
      $display("POWERUP FAILED: %0d errors", errors);
    $finish;
  end

endmodule
