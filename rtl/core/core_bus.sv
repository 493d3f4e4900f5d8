// ----------------------------------------------------------------------------
// core_bus.sv : request port shared by both L1 caches
// ----------------------------------------------------------------------------

module core_bus (
  input  logic         clk,
  input  logic         rst_ni,
  input  logic         uc_rst_ni,
  input  logic         uc_phase_i,

  // Instruction side, line reads only
  input  logic         ic_want_i,
  input  logic [31:0]  ic_addr_i,
  output logic         ic_done_o,

  // Data side
  input  logic         dc_want_i,
  input  logic         dc_we_i,
  input  logic         dc_line_i,
  input  logic [31:0]  dc_addr_i,
  input  logic [31:0]  dc_wdata_i,
  input  logic [3:0]   dc_wstrb_i,
  output logic         dc_done_o,

  // A cache filling from the line buffer blocks new requests
  input  logic         hold_i,
  output logic         err_o,
  output logic [127:0] line_o,

  output logic         req_valid_o,
  input  logic         req_ready_i,
  output logic         req_we_o,
  output logic         req_line_o,
  output logic [31:0]  req_addr_o,
  output logic [31:0]  req_wdata_o,
  output logic [3:0]   req_wstrb_o,
  input  logic         rsp_valid_i,
  input  logic         rsp_err_i,
  input  logic [127:0] rsp_data_i
);

  typedef enum logic [1:0] {IDLE, PEND, WAIT, DONE} state_t;

  state_t state_q;
  logic   owner_data_q;
  logic   valid_q;

  always_ff @(posedge clk) begin
    if (!rst_ni) begin
      state_q      <= IDLE;
      valid_q      <= 1'b0;
      owner_data_q <= 1'b0;
      err_o        <= 1'b0;
    end else begin
      case (state_q)
        // New requests wait while the uncore is in reset
        IDLE: if (uc_rst_ni && !hold_i && (dc_want_i || ic_want_i)) begin
          owner_data_q <= dc_want_i;
          valid_q      <= 1'b1;
          state_q      <= PEND;
          if (dc_want_i) begin
            req_we_o    <= dc_we_i;
            req_line_o  <= dc_line_i;
            req_addr_o  <= dc_addr_i;
            req_wdata_o <= dc_wdata_i;
            req_wstrb_o <= dc_wstrb_i;
          end else begin
            req_we_o    <= 1'b0;
            req_line_o  <= 1'b1;
            req_addr_o  <= ic_addr_i;
            req_wdata_o <= '0;
            req_wstrb_o <= '0;
          end
        end

        // An uncore reset ends a pending or taken request with an error
        PEND: if (!uc_rst_ni) begin
          valid_q <= 1'b0;
          err_o   <= 1'b1;
          state_q <= DONE;
        end else if (req_ready_i && uc_phase_i) begin
          valid_q <= 1'b0;
          state_q <= WAIT;
        end

        WAIT: if (!uc_rst_ni) begin
          err_o   <= 1'b1;
          state_q <= DONE;
        end else if (rsp_valid_i && uc_phase_i) begin
          err_o   <= rsp_err_i;
          line_o  <= rsp_data_i;
          state_q <= DONE;
        end

        DONE: begin
          err_o   <= 1'b0;
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign req_valid_o = valid_q & rst_ni & uc_rst_ni;
  assign ic_done_o   = (state_q == DONE) && !owner_data_q;
  assign dc_done_o   = (state_q == DONE) && owner_data_q;

endmodule
