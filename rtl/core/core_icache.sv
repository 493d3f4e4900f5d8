// ----------------------------------------------------------------------------
// core_icache.sv : direct-mapped L1 instruction cache
// ----------------------------------------------------------------------------

module core_icache
  import cluster_pkg::*;
(
  input  logic         clk,
  input  logic         rst_ni,

  // Fetch stage
  input  logic [31:0]  pc_i,
  input  logic [31:0]  next_pc_i,
  input  logic         redirect_i,
  output logic         valid_o,
  output logic         fault_o,
  output logic [31:0]  instr_o,

  // Bus
  output logic         want_o,
  output logic [31:0]  want_addr_o,
  input  logic         done_i,
  input  logic         err_i,
  input  logic [127:0] line_i,
  output logic         filling_o
);

  typedef enum logic [2:0] {INIT, REPLAY, IDLE, REQ, FILL, FAULT} state_t;

  state_t      state_q;
  logic [5:0]  count_q;
  logic [31:0] miss_pc_q;
  logic        stale_q;
  logic        boot_done_q, boot_err_q;

  // Arrays
  logic [24:0] tag_rd, tag_wd;
  logic [31:0] data_rd, data_wd;
  logic [5:0]  tag_addr;
  logic [7:0]  data_addr;
  logic        tag_we, data_we;

  fakeram7_64x25 u_tag (
    .rd_out (tag_rd),
    .addr_in(tag_addr),
    .we_in  (tag_we),
    .wd_in  (tag_wd),
    .clk    (clk),
    .ce_in  (1'b1)
  );

  fakeram7_256x32 u_data (
    .rd_out (data_rd),
    .addr_in(data_addr),
    .we_in  (data_we),
    .wd_in  (data_wd),
    .clk    (clk),
    .ce_in  (1'b1)
  );

  // Array port select
  always_comb begin
    tag_addr  = next_pc_i[9:4];
    data_addr = next_pc_i[9:2];
    tag_we    = 1'b0;
    data_we   = 1'b0;
    tag_wd    = {10'b0, 1'b1, miss_pc_q[23:10]};
    data_wd   = line_i[count_q[1:0]*32 +: 32];
    case (state_q)
      INIT: begin
        tag_addr = count_q;
        tag_we   = 1'b1;
        tag_wd   = '0;
      end
      FILL: begin
        tag_addr  = miss_pc_q[9:4];
        data_addr = {miss_pc_q[9:4], count_q[1:0]};
        tag_we    = (count_q[1:0] == 2'd0);
        data_we   = 1'b1;
      end
      default: ;
    endcase
  end

  logic hit, cacheable;
  assign cacheable = is_cacheable(pc_i);
  assign hit       = (tag_rd[14:0] == {1'b1, pc_i[23:10]});

  always_ff @(posedge clk) begin
    if (!rst_ni) begin
      state_q     <= INIT;
      count_q     <= '0;
      stale_q     <= 1'b0;
      miss_pc_q   <= '0;
      boot_done_q <= 1'b0;
      boot_err_q  <= 1'b0;
    end else begin
      case (state_q)
        // The line at the reset vector is fetched during the tag sweep
        INIT: begin
          count_q <= count_q + 6'd1;
          if (done_i) begin
            boot_done_q <= 1'b1;
            boot_err_q  <= err_i;
          end
          if (count_q == 6'd63) begin
            count_q <= '0;
            if (!boot_done_q && !done_i)              state_q <= REQ;
            else if (boot_done_q ? boot_err_q : err_i) state_q <= FAULT;
            else                                       state_q <= FILL;
          end
        end
        REPLAY: state_q <= IDLE;
        IDLE: if (!redirect_i) begin
          if (!cacheable) begin
            state_q <= FAULT;
          end else if (!hit) begin
            miss_pc_q <= pc_i;
            stale_q   <= 1'b0;
            state_q   <= REQ;
          end
        end

        // A redirect during the miss keeps the refill but drops its fault
        REQ: begin
          if (redirect_i) stale_q <= 1'b1;
          if (done_i) begin
            count_q <= '0;
            if (err_i) state_q <= (stale_q || redirect_i) ? REPLAY : FAULT;
            else       state_q <= FILL;
          end
        end
        FILL: begin
          count_q <= count_q + 6'd1;
          if (count_q[1:0] == 2'd3) state_q <= REPLAY;
        end
        FAULT: if (redirect_i) state_q <= REPLAY;
        default: state_q <= INIT;
      endcase
    end
  end

  assign valid_o     = ((state_q == IDLE) && cacheable && hit) || (state_q == FAULT);
  assign fault_o     = (state_q == FAULT);
  assign instr_o     = data_rd;
  assign want_o      = (state_q == REQ) || ((state_q == INIT) && !boot_done_q);
  assign want_addr_o = {miss_pc_q[31:4], 4'b0};
  assign filling_o   = (state_q == FILL) || ((state_q == INIT) && boot_done_q);

endmodule
