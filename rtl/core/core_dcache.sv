// ----------------------------------------------------------------------------
// core_dcache.sv : direct-mapped write-through L1 data cache
// ----------------------------------------------------------------------------

module core_dcache
  import cluster_pkg::*;
(
  input  logic         clk,
  input  logic         rst_ni,

  // Execute stage address, read ahead of the memory stage
  input  logic [31:0]  ex_addr_i,

  // Memory stage
  input  logic         op_valid_i,
  input  logic         store_i,
  input  logic [2:0]   funct3_i,
  input  logic [31:0]  addr_i,
  input  logic [31:0]  wdata_i,
  output logic         stall_o,
  output logic         fault_o,
  output logic [31:0]  rdata_o,

  // Bus
  output logic         want_o,
  output logic         want_we_o,
  output logic         want_line_o,
  output logic [31:0]  want_addr_o,
  output logic [31:0]  want_wdata_o,
  output logic [3:0]   want_wstrb_o,
  input  logic         done_i,
  input  logic         err_i,
  input  logic [127:0] line_i,
  output logic         filling_o
);

  typedef enum logic [2:0] {INIT, IDLE, REQ, FILL, WRITE, DONE} state_t;

  state_t      state_q;
  logic [5:0]  count_q;
  logic        hit_q;
  logic        err_q;
  logic [31:0] merged_q;
  logic [31:0] word_q;

  // Store lanes
  logic [31:0] store_data;
  logic [3:0]  store_strb;
  always_comb begin
    case (funct3_i[1:0])
      2'd0:    begin store_data = {4{wdata_i[7:0]}};  store_strb = 4'b0001 << addr_i[1:0]; end
      2'd1:    begin store_data = {2{wdata_i[15:0]}}; store_strb = addr_i[1] ? 4'b1100 : 4'b0011; end
      default: begin store_data = wdata_i;            store_strb = 4'b1111; end
    endcase
  end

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

  // The arrays read the execute-stage address whenever they are not written.
  // A stalled memory stage never needs them again, because its result comes
  // from the line buffer.
  always_comb begin
    tag_addr  = ex_addr_i[9:4];
    data_addr = ex_addr_i[9:2];
    tag_we    = 1'b0;
    data_we   = 1'b0;
    tag_wd    = {10'b0, 1'b1, addr_i[23:10]};
    data_wd   = line_i[count_q[1:0]*32 +: 32];
    case (state_q)
      INIT: begin
        tag_addr = count_q;
        tag_we   = 1'b1;
        tag_wd   = '0;
      end
      FILL: begin
        tag_addr  = addr_i[9:4];
        data_addr = {addr_i[9:4], count_q[1:0]};
        tag_we    = (count_q[1:0] == 2'd0);
        data_we   = 1'b1;
      end
      WRITE: begin
        data_addr = addr_i[9:2];
        data_we   = 1'b1;
        data_wd   = merged_q;
      end
      default: ;
    endcase
  end

  logic cacheable, hit;
  assign cacheable = is_cacheable(addr_i);
  assign hit       = (tag_rd[14:0] == {1'b1, addr_i[23:10]});

  logic [31:0] merged;
  always_comb
    for (int i = 0; i < 4; i++)
      merged[i*8 +: 8] = store_strb[i] ? store_data[i*8 +: 8] : data_rd[i*8 +: 8];

  always_ff @(posedge clk) begin
    if (!rst_ni) begin
      state_q <= INIT;
      count_q <= '0;
      err_q   <= 1'b0;
    end else begin
      case (state_q)
        INIT: begin
          count_q <= count_q + 6'd1;
          if (count_q == 6'd63) state_q <= IDLE;
        end
        IDLE: if (op_valid_i && (store_i || !cacheable || !hit)) begin
          hit_q    <= cacheable && hit;
          merged_q <= merged;
          state_q  <= REQ;
        end
        REQ: if (done_i) begin
          count_q <= '0;
          err_q   <= err_i;
          word_q  <= line_i[addr_i[3:2]*32 +: 32];
          if (err_i)                          state_q <= DONE;
          else if (!store_i && cacheable)     state_q <= FILL;
          else if (store_i && hit_q)          state_q <= WRITE;
          else                                state_q <= DONE;
        end
        FILL: begin
          count_q <= count_q + 6'd1;
          if (count_q[1:0] == 2'd3) state_q <= DONE;
        end
        WRITE: state_q <= DONE;
        DONE: begin
          err_q   <= 1'b0;
          state_q <= IDLE;
        end
        default: state_q <= INIT;
      endcase
    end
  end

  // Memory stage result
  logic [31:0] word;
  logic [31:0] shifted;
  assign word    = (state_q == DONE) ? word_q : data_rd;
  assign shifted = word >> {addr_i[1:0], 3'b0};
  always_comb begin
    case (funct3_i)
      3'd0:    rdata_o = {{24{shifted[7]}}, shifted[7:0]};
      3'd1:    rdata_o = {{16{shifted[15]}}, shifted[15:0]};
      3'd4:    rdata_o = {24'b0, shifted[7:0]};
      3'd5:    rdata_o = {16'b0, shifted[15:0]};
      default: rdata_o = word;
    endcase
  end

  assign stall_o = op_valid_i && ((state_q == IDLE) ? (store_i || !cacheable || !hit)
                                                    : (state_q != DONE));
  assign fault_o = (state_q == DONE) && err_q;

  assign want_o       = (state_q == REQ);
  assign want_we_o    = store_i;
  assign want_line_o  = !store_i && cacheable;
  assign want_addr_o  = (!store_i && cacheable) ? {addr_i[31:4], 4'b0} : addr_i;
  assign want_wdata_o = store_data;
  assign want_wstrb_o = store_strb;
  assign filling_o    = (state_q == FILL) || (state_q == DONE);

endmodule
