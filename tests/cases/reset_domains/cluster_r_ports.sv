// ----------------------------------------------------------------------------
// cluster_r_ports.sv : small cluster for partner port gates
// ----------------------------------------------------------------------------

module core (
  input  logic clk,
  input  logic rst_ni,
  input  logic uc_rst_ni,
  output logic req_valid_o,
  input  logic req_ready_i,
  input  logic rsp_valid_i,
  output logic status_o
);

  logic run_q, uc_run_q, want_q;

  always_ff @(posedge clk) begin
    run_q    <= rst_ni;
    uc_run_q <= uc_rst_ni;
    want_q   <= rsp_valid_i | (want_q & ~req_ready_i);
  end

  assign req_valid_o = run_q & uc_run_q & want_q;
  assign status_o    = run_q & want_q;

endmodule


module l2slice (
  input  logic clk,
  input  logic rst_ni,
  input  logic core_rst_ni,
  input  logic req_valid_i,
  output logic req_ready_o,
  output logic rsp_valid_o,
  output logic fwd_valid_o,
  input  logic fwd_ready_i
);

  logic run_q, core_run_q, done_q;
  logic chip_run;

  always_ff @(posedge clk) begin
    run_q      <= rst_ni;
    core_run_q <= core_rst_ni;
    done_q     <= req_valid_i & fwd_ready_i;
  end

  assign chip_run    = rst_ni | core_rst_ni;
  assign req_ready_o = run_q & fwd_ready_i;
  assign rsp_valid_o = chip_run & run_q & core_run_q & done_q;
  assign fwd_valid_o = run_q & req_valid_i;

endmodule


module hub (
  input  logic clk,
  input  logic rst_ni,
  input  logic fwd_valid_i,
  output logic fwd_ready_o,
  output logic mem_req_valid_o
);

  logic run_q, busy_q;

  always_ff @(posedge clk) begin
    run_q  <= rst_ni;
    busy_q <= fwd_valid_i & ~busy_q;
  end

  assign fwd_ready_o     = run_q & ~busy_q;
  assign mem_req_valid_o = rst_ni & run_q & busy_q;

endmodule


module cluster_r (
  input  logic clk_core,
  input  logic rst_core_ni,
  input  logic rst_uncore_ni,
  input  logic hold_i,
  output logic status_o,
  output logic mem_req_valid_o
);

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  logic       div_rst_n;
  logic [1:0] sync_core_q;
  logic [1:0] sync_uncore_q;
  logic [1:0] sync_core_uc_q;
  logic [1:0] sync_uc_core_q;

  assign div_rst_n = rst_core_ni | rst_uncore_ni;

  always_ff @(posedge clk_core or negedge div_rst_n)
    if (!div_rst_n) sync_core_q <= 2'b00;
    else            sync_core_q <= {sync_core_q[0], rst_core_ni};

  always_ff @(posedge clk_core or negedge div_rst_n)
    if (!div_rst_n) sync_uncore_q <= 2'b00;
    else            sync_uncore_q <= {sync_uncore_q[0], rst_uncore_ni};

  always_ff @(posedge clk_core or negedge div_rst_n)
    if (!div_rst_n) sync_core_uc_q <= 2'b00;
    else            sync_core_uc_q <= {sync_core_uc_q[0], rst_core_ni};

  always_ff @(posedge clk_core or negedge div_rst_n)
    if (!div_rst_n) sync_uc_core_q <= 2'b00;
    else            sync_uc_core_q <= {sync_uc_core_q[0], rst_uncore_ni};

  // ==========================================================================
  // Partitions
  // ==========================================================================

  logic req_valid, req_ready, rsp_valid, fwd_valid, fwd_ready;
  logic slice_req_valid;

  // Top-level gate between the core and the slice
  assign slice_req_valid = req_valid & ~hold_i;

  core u_core0 (
    .clk         (clk_core),
    .rst_ni      (sync_core_q[1]),
    .uc_rst_ni   (sync_uc_core_q[1]),
    .req_valid_o (req_valid),
    .req_ready_i (req_ready),
    .rsp_valid_i (rsp_valid),
    .status_o    (status_o)
  );

  l2slice u_slice0 (
    .clk         (clk_core),
    .rst_ni      (sync_uncore_q[1]),
    .core_rst_ni (sync_core_uc_q[1]),
    .req_valid_i (slice_req_valid),
    .req_ready_o (req_ready),
    .rsp_valid_o (rsp_valid),
    .fwd_valid_o (fwd_valid),
    .fwd_ready_i (fwd_ready)
  );

  hub u_hub (
    .clk             (clk_core),
    .rst_ni          (sync_uncore_q[1]),
    .fwd_valid_i     (fwd_valid),
    .fwd_ready_o     (fwd_ready),
    .mem_req_valid_o (mem_req_valid_o)
  );

endmodule
