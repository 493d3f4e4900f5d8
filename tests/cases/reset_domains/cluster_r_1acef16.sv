// ----------------------------------------------------------------------------
// cluster_r_1acef16.sv : cluster_r top of commit 1acef16, before the reset fix
// ----------------------------------------------------------------------------

module cluster_r (
  input  logic         clk_core,
  input  logic         rst_core_ni,
  input  logic         rst_uncore_ni,
  input  logic         half_sel,
  output logic         uc_phase_o,

  output logic         uc_clk_o,
  output logic         mem_req_valid_o,
  input  logic         mem_req_ready_i,
  output logic         mem_req_we_o,
  output logic [31:0]  mem_req_addr_o,
  output logic [31:0]  mem_req_wdata_o,
  output logic [3:0]   mem_req_wstrb_o,
  input  logic         mem_rsp_valid_i,
  input  logic [127:0] mem_rsp_data_i,

  output logic         io_req_valid_o,
  input  logic         io_req_ready_i,
  output logic         io_req_we_o,
  output logic [31:0]  io_req_addr_o,
  output logic [31:0]  io_req_wdata_o,
  output logic [3:0]   io_req_wstrb_o,
  input  logic         io_rsp_valid_i,
  input  logic [31:0]  io_rsp_data_i
);

  localparam int CORES  = 1;
  localparam int SLICES = 1;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk_div2;
  logic clk_uncore;
  logic div_qn;
  logic uc_phase;

`ifdef SYNTHESIS
  logic div_d;
  logic div_q;
  logic div_run;
  logic div_rst_n;
  logic div_run_q0_n;
  logic half_sel_n;

  // The divider is cleared only while both reset pins are low, so a reset
  // of one domain never stops or shifts the other domain's clock. The clear
  // is released through two flops to avoid a runt clk_div2 pulse when the
  // first pin rises.
  OR2x2_ASAP7_75t_R       u_div_rst_or (.A(rst_core_ni), .B(rst_uncore_ni), .Y(div_rst_n));
  DFFASRHQNx1_ASAP7_75t_R u_div_run_q0 (.CLK(clk_core), .D(1'b1), .RESETN(div_rst_n), .SETN(1'b1),
                                        .QN(div_run_q0_n));
  DFFASRHQNx1_ASAP7_75t_R u_div_run_q1 (.CLK(clk_core), .D(div_run_q0_n), .RESETN(1'b1),
                                        .SETN(div_rst_n), .QN(div_run));

  DFFHQNx1_ASAP7_75t_R u_div_reg     (.CLK(clk_core), .D(div_d), .QN(div_qn));
  AND2x2_ASAP7_75t_R   u_div_clr     (.A(div_run), .B(div_qn), .Y(div_d));
  INVx1_ASAP7_75t_R    u_div_inv     (.A(div_qn), .Y(div_q));
  BUFx2_ASAP7_75t_R    u_div_buf     (.A(div_q), .Y(clk_div2));

  // half_sel is a static mode pin, so the AND-OR mux needs no glitch guard
  INVx1_ASAP7_75t_R    u_clk_sel_inv (.A(half_sel), .Y(half_sel_n));
  AO22x2_ASAP7_75t_R   u_clk_mux     (.A1(clk_div2), .A2(half_sel), .B1(clk_core), .B2(half_sel_n),
                                      .Y(clk_uncore));

  // Forwarded uncore clock of the chip memory and I/O ports
  BUFx4_ASAP7_75t_R    u_uc_clk_o_buf (.A(clk_uncore), .Y(uc_clk_o));
`else
  logic       div_clock_q;
  logic       div_data_q;
  logic [1:0] div_run_q;
  logic       div_rst_n;

  assign div_rst_n = rst_core_ni | rst_uncore_ni;

  always_ff @(posedge clk_core or negedge div_rst_n)
    if (!div_rst_n) div_run_q <= 2'b00;
    else            div_run_q <= {div_run_q[0], 1'b1};

  // The clock copy of the divider uses a blocking update so that registers
  // on clk_uncore sample before the nonblocking updates of the same clk_core
  // edge. The data copy feeds uc_phase and changes with the other registers.
  /* verilator lint_off BLKSEQ */
  always @(posedge clk_core)
    div_clock_q = div_run_q[1] & ~div_clock_q;
  /* verilator lint_on BLKSEQ */

  always_ff @(posedge clk_core)
    div_data_q <= div_run_q[1] & ~div_data_q;

  assign div_qn     = ~div_data_q;
  assign clk_div2   = div_clock_q;
  assign clk_uncore = half_sel ? clk_div2 : clk_core;
  assign uc_clk_o   = clk_uncore;
`endif

  // Next clk_core edge is also a clk_uncore rising edge
  assign uc_phase   = ~half_sel | div_qn;
  assign uc_phase_o = uc_phase;

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  logic core_rst_n;
  logic uncore_rst_n;
  logic core_rst_uc_n;
  logic uncore_rst_core_n;

`ifdef SYNTHESIS
  logic sync_core_q0_n;
  logic sync_uncore_q0_n;
  logic sync_core_uc_q0_n;
  logic sync_uc_core_q0_n;

  // The cell has only a QN output, so the first stage carries the inverted
  // value. RESETN drives its QN high, and SETN drives the second stage's QN,
  // the synchronized reset, low.
  DFFASRHQNx1_ASAP7_75t_R u_sync_core_q0 (.CLK(clk_core), .D(1'b1), .RESETN(rst_core_ni), .SETN(1'b1),
                                          .QN(sync_core_q0_n));
  DFFASRHQNx1_ASAP7_75t_R u_sync_core_q1 (.CLK(clk_core), .D(sync_core_q0_n), .RESETN(1'b1),
                                          .SETN(rst_core_ni), .QN(core_rst_n));

  DFFASRHQNx1_ASAP7_75t_R u_sync_uncore_q0 (.CLK(clk_uncore), .D(1'b1), .RESETN(rst_uncore_ni), .SETN(1'b1),
                                            .QN(sync_uncore_q0_n));
  DFFASRHQNx1_ASAP7_75t_R u_sync_uncore_q1 (.CLK(clk_uncore), .D(sync_uncore_q0_n), .RESETN(1'b1),
                                            .SETN(rst_uncore_ni), .QN(uncore_rst_n));

  DFFASRHQNx1_ASAP7_75t_R u_sync_core_uc_q0 (.CLK(clk_uncore), .D(1'b1), .RESETN(rst_core_ni), .SETN(1'b1),
                                             .QN(sync_core_uc_q0_n));
  DFFASRHQNx1_ASAP7_75t_R u_sync_core_uc_q1 (.CLK(clk_uncore), .D(sync_core_uc_q0_n), .RESETN(1'b1),
                                             .SETN(rst_core_ni), .QN(core_rst_uc_n));

  DFFASRHQNx1_ASAP7_75t_R u_sync_uc_core_q0 (.CLK(clk_core), .D(1'b1), .RESETN(rst_uncore_ni), .SETN(1'b1),
                                             .QN(sync_uc_core_q0_n));
  DFFASRHQNx1_ASAP7_75t_R u_sync_uc_core_q1 (.CLK(clk_core), .D(sync_uc_core_q0_n), .RESETN(1'b1),
                                             .SETN(rst_uncore_ni), .QN(uncore_rst_core_n));
`else
  logic [1:0] sync_core_q;
  logic [1:0] sync_uncore_q;
  logic [1:0] sync_core_uc_q;
  logic [1:0] sync_uc_core_q;

  always_ff @(posedge clk_core or negedge rst_core_ni)
    if (!rst_core_ni) sync_core_q <= 2'b00;
    else              sync_core_q <= {sync_core_q[0], 1'b1};

  always_ff @(posedge clk_uncore or negedge rst_uncore_ni)
    if (!rst_uncore_ni) sync_uncore_q <= 2'b00;
    else                sync_uncore_q <= {sync_uncore_q[0], 1'b1};

  always_ff @(posedge clk_uncore or negedge rst_core_ni)
    if (!rst_core_ni) sync_core_uc_q <= 2'b00;
    else              sync_core_uc_q <= {sync_core_uc_q[0], 1'b1};

  always_ff @(posedge clk_core or negedge rst_uncore_ni)
    if (!rst_uncore_ni) sync_uc_core_q <= 2'b00;
    else                sync_uc_core_q <= {sync_uc_core_q[0], 1'b1};

  assign core_rst_n        = sync_core_q[1];
  assign uncore_rst_n      = sync_uncore_q[1];
  assign core_rst_uc_n     = sync_core_uc_q[1];
  assign uncore_rst_core_n = sync_uc_core_q[1];
`endif

  // ==========================================================================
  // Partition nets
  // ==========================================================================

  // Core to home slice
  logic [CORES-1:0]         core_req_valid;
  logic [CORES-1:0]         core_req_ready;
  logic [CORES-1:0]         core_req_we;
  logic [CORES-1:0]         core_req_line;
  logic [CORES-1:0][31:0]   core_req_addr;
  logic [CORES-1:0][31:0]   core_req_wdata;
  logic [CORES-1:0][3:0]    core_req_wstrb;
  logic [CORES-1:0]         core_rsp_valid;
  logic [CORES-1:0]         core_rsp_err;
  logic [CORES-1:0][127:0]  core_rsp_data;

  // Sideband
  logic [CORES-1:0]         sb_irq;
  logic [CORES-1:0][7:0]    sb_status;

  // Slice forward channel to the hub
  logic [SLICES-1:0]        fwd_valid;
  logic [SLICES-1:0]        fwd_ready;
  logic [SLICES-1:0]        fwd_we;
  logic [SLICES-1:0]        fwd_line;
  logic [SLICES-1:0][31:0]  fwd_addr;
  logic [SLICES-1:0][31:0]  fwd_wdata;
  logic [SLICES-1:0][3:0]   fwd_wstrb;
  logic [SLICES-1:0]        fwd_rsp_valid;
  logic [SLICES-1:0]        fwd_rsp_err;
  logic [SLICES-1:0][127:0] fwd_rsp_data;

  // Hub to owner slice
  logic [SLICES-1:0]        in_valid;
  logic [SLICES-1:0]        in_ready;
  logic [SLICES-1:0]        in_we;
  logic [SLICES-1:0]        in_line;
  logic [SLICES-1:0][31:0]  in_addr;
  logic [SLICES-1:0][31:0]  in_wdata;
  logic [SLICES-1:0][3:0]   in_wstrb;
  logic [SLICES-1:0]        in_rsp_valid;
  logic [SLICES-1:0]        in_rsp_err;
  logic [SLICES-1:0][127:0] in_rsp_data;

  // Slice memory channel to the hub
  logic [SLICES-1:0]        mem_valid;
  logic [SLICES-1:0]        mem_ready;
  logic [SLICES-1:0]        mem_we;
  logic [SLICES-1:0]        mem_line;
  logic [SLICES-1:0][31:0]  mem_addr;
  logic [SLICES-1:0][31:0]  mem_wdata;
  logic [SLICES-1:0][3:0]   mem_wstrb;
  logic [SLICES-1:0]        mem_rsp_valid;
  logic [SLICES-1:0]        mem_rsp_err;
  logic [SLICES-1:0][127:0] mem_rsp_data;

  // ==========================================================================
  // Core
  // ==========================================================================

  core #(
    .MUL (0)
  ) u_core0 (
    .clk         (clk_core),
    .rst_ni      (core_rst_n),
    .uc_rst_ni   (uncore_rst_core_n),
    .uc_phase_i  (uc_phase),
    .hart_id_i   (2'd0),
    .req_valid_o (core_req_valid[0]),
    .req_ready_i (core_req_ready[0]),
    .req_we_o    (core_req_we[0]),
    .req_line_o  (core_req_line[0]),
    .req_addr_o  (core_req_addr[0]),
    .req_wdata_o (core_req_wdata[0]),
    .req_wstrb_o (core_req_wstrb[0]),
    .rsp_valid_i (core_rsp_valid[0]),
    .rsp_err_i   (core_rsp_err[0]),
    .rsp_data_i  (core_rsp_data[0]),
    .sb_irq_i    (sb_irq[0]),
    .sb_status_o (sb_status[0])
  );

  // ==========================================================================
  // Slice
  // ==========================================================================

  l2slice #(
    .N (SLICES)
  ) u_slice0 (
    .clk             (clk_uncore),
    .rst_ni          (uncore_rst_n),
    .core_rst_ni     (core_rst_uc_n),
    .slice_id_i      (3'd0),
    .req_valid_i     (core_req_valid[0]),
    .req_ready_o     (core_req_ready[0]),
    .req_we_i        (core_req_we[0]),
    .req_line_i      (core_req_line[0]),
    .req_addr_i      (core_req_addr[0]),
    .req_wdata_i     (core_req_wdata[0]),
    .req_wstrb_i     (core_req_wstrb[0]),
    .rsp_valid_o     (core_rsp_valid[0]),
    .rsp_err_o       (core_rsp_err[0]),
    .rsp_data_o      (core_rsp_data[0]),
    .fwd_valid_o     (fwd_valid[0]),
    .fwd_ready_i     (fwd_ready[0]),
    .fwd_we_o        (fwd_we[0]),
    .fwd_line_o      (fwd_line[0]),
    .fwd_addr_o      (fwd_addr[0]),
    .fwd_wdata_o     (fwd_wdata[0]),
    .fwd_wstrb_o     (fwd_wstrb[0]),
    .fwd_rsp_valid_i (fwd_rsp_valid[0]),
    .fwd_rsp_err_i   (fwd_rsp_err[0]),
    .fwd_rsp_data_i  (fwd_rsp_data[0]),
    .in_valid_i      (in_valid[0]),
    .in_ready_o      (in_ready[0]),
    .in_we_i         (in_we[0]),
    .in_line_i       (in_line[0]),
    .in_addr_i       (in_addr[0]),
    .in_wdata_i      (in_wdata[0]),
    .in_wstrb_i      (in_wstrb[0]),
    .in_rsp_valid_o  (in_rsp_valid[0]),
    .in_rsp_err_o    (in_rsp_err[0]),
    .in_rsp_data_o   (in_rsp_data[0]),
    .mem_valid_o     (mem_valid[0]),
    .mem_ready_i     (mem_ready[0]),
    .mem_we_o        (mem_we[0]),
    .mem_line_o      (mem_line[0]),
    .mem_addr_o      (mem_addr[0]),
    .mem_wdata_o     (mem_wdata[0]),
    .mem_wstrb_o     (mem_wstrb[0]),
    .mem_rsp_valid_i (mem_rsp_valid[0]),
    .mem_rsp_err_i   (mem_rsp_err[0]),
    .mem_rsp_data_i  (mem_rsp_data[0])
  );

  // ==========================================================================
  // Hub
  // ==========================================================================

  hub #(
    .N (SLICES),
    .C (CORES)
  ) u_hub (
    .clk             (clk_uncore),
    .rst_ni          (uncore_rst_n),
    .fwd_valid_i     (fwd_valid),
    .fwd_ready_o     (fwd_ready),
    .fwd_we_i        (fwd_we),
    .fwd_line_i      (fwd_line),
    .fwd_addr_i      (fwd_addr),
    .fwd_wdata_i     (fwd_wdata),
    .fwd_wstrb_i     (fwd_wstrb),
    .fwd_rsp_valid_o (fwd_rsp_valid),
    .fwd_rsp_err_o   (fwd_rsp_err),
    .fwd_rsp_data_o  (fwd_rsp_data),
    .in_valid_o      (in_valid),
    .in_ready_i      (in_ready),
    .in_we_o         (in_we),
    .in_line_o       (in_line),
    .in_addr_o       (in_addr),
    .in_wdata_o      (in_wdata),
    .in_wstrb_o      (in_wstrb),
    .in_rsp_valid_i  (in_rsp_valid),
    .in_rsp_err_i    (in_rsp_err),
    .in_rsp_data_i   (in_rsp_data),
    .mem_valid_i     (mem_valid),
    .mem_ready_o     (mem_ready),
    .mem_we_i        (mem_we),
    .mem_line_i      (mem_line),
    .mem_addr_i      (mem_addr),
    .mem_wdata_i     (mem_wdata),
    .mem_wstrb_i     (mem_wstrb),
    .mem_rsp_valid_o (mem_rsp_valid),
    .mem_rsp_err_o   (mem_rsp_err),
    .mem_rsp_data_o  (mem_rsp_data),
    .sb_irq_o        (sb_irq),
    .sb_status_i     (sb_status),
    .mem_req_valid_o (mem_req_valid_o),
    .mem_req_ready_i (mem_req_ready_i),
    .mem_req_we_o    (mem_req_we_o),
    .mem_req_addr_o  (mem_req_addr_o),
    .mem_req_wdata_o (mem_req_wdata_o),
    .mem_req_wstrb_o (mem_req_wstrb_o),
    .mem_rsp_valid_i (mem_rsp_valid_i),
    .mem_rsp_data_i  (mem_rsp_data_i),
    .io_req_valid_o  (io_req_valid_o),
    .io_req_ready_i  (io_req_ready_i),
    .io_req_we_o     (io_req_we_o),
    .io_req_addr_o   (io_req_addr_o),
    .io_req_wdata_o  (io_req_wdata_o),
    .io_req_wstrb_o  (io_req_wstrb_o),
    .io_rsp_valid_i  (io_rsp_valid_i),
    .io_rsp_data_i   (io_rsp_data_i)
  );

endmodule
