// ----------------------------------------------------------------------------
// hub_5f50e5e.sv : hub of commit 5f50e5e, ports gated by the reset pin
// ----------------------------------------------------------------------------

module hub
  import cluster_pkg::*;
#(
  parameter int N = 4,
  parameter int C = 4
) (
  input  logic             clk,
  input  logic             rst_ni,

  // Forward channels
  input  logic [N-1:0]     fwd_valid_i,
  input  logic [N-1:0]     fwd_we_i,
  input  logic [N-1:0]     fwd_line_i,
  input  logic [N*32-1:0]  fwd_addr_i,
  input  logic [N*32-1:0]  fwd_wdata_i,
  input  logic [N*4-1:0]   fwd_wstrb_i,
  output logic [N-1:0]     fwd_ready_o,
  output logic [N-1:0]     fwd_rsp_valid_o,
  output logic [N-1:0]     fwd_rsp_err_o,
  output logic [N*128-1:0] fwd_rsp_data_o,

  // Incoming channels
  output logic [N-1:0]     in_valid_o,
  output logic [N-1:0]     in_we_o,
  output logic [N-1:0]     in_line_o,
  output logic [N*32-1:0]  in_addr_o,
  output logic [N*32-1:0]  in_wdata_o,
  output logic [N*4-1:0]   in_wstrb_o,
  input  logic [N-1:0]     in_ready_i,
  input  logic [N-1:0]     in_rsp_valid_i,
  input  logic [N-1:0]     in_rsp_err_i,
  input  logic [N*128-1:0] in_rsp_data_i,

  // Memory channels
  input  logic [N-1:0]     mem_valid_i,
  input  logic [N-1:0]     mem_we_i,
  input  logic [N-1:0]     mem_line_i,
  input  logic [N*32-1:0]  mem_addr_i,
  input  logic [N*32-1:0]  mem_wdata_i,
  input  logic [N*4-1:0]   mem_wstrb_i,
  output logic [N-1:0]     mem_ready_o,
  output logic [N-1:0]     mem_rsp_valid_o,
  output logic [N-1:0]     mem_rsp_err_o,
  output logic [N*128-1:0] mem_rsp_data_o,

  // Sideband
  output logic [C-1:0]     sb_irq_o,
  input  logic [C*8-1:0]   sb_status_i,

  // Chip memory port
  output logic             mem_req_valid_o,
  output logic             mem_req_we_o,
  output logic [31:0]      mem_req_addr_o,
  output logic [31:0]      mem_req_wdata_o,
  output logic [3:0]       mem_req_wstrb_o,
  input  logic             mem_req_ready_i,
  input  logic             mem_rsp_valid_i,
  input  logic [127:0]     mem_rsp_data_i,

  // Chip I/O port
  output logic             io_req_valid_o,
  output logic             io_req_we_o,
  output logic [31:0]      io_req_addr_o,
  output logic [31:0]      io_req_wdata_o,
  output logic [3:0]       io_req_wstrb_o,
  input  logic             io_req_ready_i,
  input  logic             io_rsp_valid_i,
  input  logic [31:0]      io_rsp_data_i
);

  localparam int SW = (N > 1) ? $clog2(N) : 1;

  // Targets of a forward request: owner slices, registers, I/O, bad address
  localparam int T_REGS = N;
  localparam int T_IO   = N + 1;
  localparam int T_BAD  = N + 2;
  localparam int TW     = $clog2(N + 3);

  typedef struct packed {
    logic        we;
    logic        line;
    logic [31:0] addr;
    logic [31:0] wdata;
    logic [3:0]  wstrb;
  } req_t;

  typedef enum logic [1:0] {FREE, ISSUE, WAIT} port_t;

  // Round-robin pick: first requester after the last winner
  function automatic logic [SW-1:0] rr_pick(input logic [N-1:0] request,
                                            input logic [SW-1:0] last);
    int index;
    rr_pick = last;
    for (int k = N; k >= 1; k--) begin
      index = int'(last) + k;
      if (index >= N)
        index -= N;
      if (request[index])
        rr_pick = SW'(index);
    end
  endfunction

  function automatic logic [TW-1:0] target(input logic [31:0] addr);
    if (is_cacheable(addr))
      return TW'(owner(addr, N));
    else if (addr >= HUB_BASE && addr <= HUB_LIMIT)
      return TW'(T_REGS);
    else if (addr >= IO_BASE && addr <= IO_LIMIT)
      return TW'(T_IO);
    else
      return TW'(T_BAD);
  endfunction

  // --------------------------------------------------------------------------
  // Reset register
  // --------------------------------------------------------------------------

  // The reset pin has one register here, and the logic and every port valid
  // and ready take the AND of pin and register. Assertion follows the pin,
  // which changes at a clock edge or, in a chip reset, at once, and the
  // release waits one edge.
  logic run_q;
  logic run;

  always_ff @(posedge clk)
    run_q <= rst_ni;

  assign run = rst_ni & run_q;

  // --------------------------------------------------------------------------
  // Forward request registers
  // --------------------------------------------------------------------------

  // A slice has at most one forwarded request, held here until answered.
  // Taking it into a register keeps every hub output free of paths from
  // another slice.
  req_t            fwd_q       [N];
  logic [TW-1:0]   fwd_target_q[N];
  logic [N-1:0]    fwd_wait_q;
  logic [N-1:0]    fwd_busy_q;
  logic [N-1:0]    fwd_rsp_valid_q, fwd_rsp_err_q;
  logic [127:0]    fwd_rsp_data_q [N];

  // Grants and answers of the targets, collected for the request registers
  logic [N-1:0]    granted;
  logic [N-1:0]    answered;
  logic [N-1:0]    answer_err;
  logic [127:0]    answer_data [N];

  for (genvar i = 0; i < N; i++) begin : g_fwd
    assign fwd_ready_o[i]                 = run & ~fwd_busy_q[i];
    assign fwd_rsp_valid_o[i]             = run & fwd_rsp_valid_q[i];
    assign fwd_rsp_err_o[i]               = fwd_rsp_err_q[i];
    assign fwd_rsp_data_o[i*128 +: 128]   = fwd_rsp_data_q[i];

    always_ff @(posedge clk) begin
      if (!run) begin
        fwd_busy_q[i]      <= 1'b0;
        fwd_wait_q[i]      <= 1'b0;
        fwd_rsp_valid_q[i] <= 1'b0;
      end else begin
        fwd_rsp_valid_q[i] <= answered[i];
        if (fwd_valid_i[i] && fwd_ready_o[i]) begin
          fwd_busy_q[i] <= 1'b1;
          fwd_wait_q[i] <= 1'b1;
        end else begin
          if (granted[i])
            fwd_wait_q[i] <= 1'b0;
          if (answered[i])
            fwd_busy_q[i] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (fwd_valid_i[i] && fwd_ready_o[i]) begin
        fwd_q[i]        <= {fwd_we_i[i], fwd_line_i[i], fwd_addr_i[i*32 +: 32],
                            fwd_wdata_i[i*32 +: 32], fwd_wstrb_i[i*4 +: 4]};
        fwd_target_q[i] <= target(fwd_addr_i[i*32 +: 32]);
      end
      if (answered[i]) begin
        fwd_rsp_err_q[i]  <= answer_err[i];
        fwd_rsp_data_q[i] <= answer_data[i];
      end
    end
  end

  // Requests waiting for each target
  logic [N-1:0] wants [N + 3];

  always_comb begin
    for (int t = 0; t < N + 3; t++)
      for (int i = 0; i < N; i++)
        wants[t][i] = fwd_wait_q[i] && fwd_target_q[i] == TW'(t);
  end

  // --------------------------------------------------------------------------
  // Targets: owner slices and I/O port
  // --------------------------------------------------------------------------

  // Entries 0 to N-1 are the slices' incoming channels, entry N is the I/O
  // port. Each serves one request at a time.
  localparam int P = N + 1;

  port_t         port_q   [P];
  logic [SW-1:0] port_src_q[P];
  logic [P-1:0]  port_ready, port_rsp_valid, port_rsp_err;
  logic [127:0]  port_rsp_data [P];
  req_t          port_req [P];
  logic [N-1:0]  port_request [P];

  for (genvar p = 0; p < P; p++) begin : g_port
    localparam int T = (p == N) ? T_IO : p;

    logic [N-1:0] request;
    assign request         = wants[T];
    assign port_request[p] = request;
    assign port_req[p]     = fwd_q[port_src_q[p]];

    always_ff @(posedge clk) begin
      if (!run) begin
        port_q[p]     <= FREE;
        port_src_q[p] <= '0;
      end else begin
        case (port_q[p])
          FREE:
            if (|request) begin
              port_src_q[p] <= rr_pick(request, port_src_q[p]);
              port_q[p]     <= ISSUE;
            end
          ISSUE:
            if (port_ready[p])
              port_q[p] <= WAIT;
          WAIT:
            if (port_rsp_valid[p])
              port_q[p] <= FREE;
          default:
            port_q[p] <= FREE;
        endcase
      end
    end
  end

  for (genvar j = 0; j < N; j++) begin : g_in
    assign in_valid_o[j]             = run & (port_q[j] == ISSUE);
    assign in_we_o[j]                = port_req[j].we;
    assign in_line_o[j]              = port_req[j].line;
    assign in_addr_o[j*32 +: 32]     = port_req[j].addr;
    assign in_wdata_o[j*32 +: 32]    = port_req[j].wdata;
    assign in_wstrb_o[j*4 +: 4]      = port_req[j].wstrb;
    assign port_ready[j]             = in_ready_i[j];
    assign port_rsp_valid[j]         = in_rsp_valid_i[j];
    assign port_rsp_err[j]           = in_rsp_err_i[j];
    assign port_rsp_data[j]          = in_rsp_data_i[j*128 +: 128];
  end

  assign io_req_valid_o   = run & (port_q[N] == ISSUE);
  assign io_req_we_o      = port_req[N].we;
  assign io_req_addr_o    = port_req[N].addr;
  assign io_req_wdata_o   = port_req[N].wdata;
  assign io_req_wstrb_o   = port_req[N].wstrb;
  assign port_ready[N]    = io_req_ready_i;
  assign port_rsp_valid[N] = io_rsp_valid_i;
  assign port_rsp_err[N]   = 1'b0;
  assign port_rsp_data[N]  = {4{io_rsp_data_i}};

  // --------------------------------------------------------------------------
  // Hub registers
  // --------------------------------------------------------------------------

  // 0x000-0x3FF  register file words, word 4c is core c's tohost
  // 0x400        mailbox, a write pushes and a read pops
  // 0x404        mailbox count
  // 0x800 + 16c  sideband of core c: +0 set, +4 clear, +8 status
  typedef enum logic [1:0] {REG_FREE, REG_ACCESS, REG_REPLY} reg_state_t;

  reg_state_t    reg_q;
  logic [SW-1:0] reg_src_q;
  req_t          reg_req;
  logic [C-1:0]  irq_q;
  logic [7:0]    box_head_q, box_tail_q;
  logic [8:0]    box_count_q;
  logic          reg_err_q;
  logic [2:0]    reg_kind_q;
  logic [31:0]   reg_word_q;

  localparam logic [2:0] K_FILE = 3'd0, K_BOX = 3'd1, K_WORD = 3'd2;

  logic [31:0] file_rd;
  logic [33:0] box_rd;
  logic        file_ce, box_ce, box_we;
  logic [7:0]  box_addr;

  logic [11:0] offset;
  logic [3:0]  core;
  logic        core_ok, is_file, is_box, is_count, is_sb;

  assign reg_req  = fwd_q[reg_src_q];
  assign offset   = reg_req.addr[11:0];
  assign core     = offset[7:4];
  assign core_ok  = int'(core) < C;
  assign is_file  = offset[11:10] == 2'b00;
  assign is_box   = offset == 12'h400;
  assign is_count = offset == 12'h404;
  assign is_sb    = offset[11:8] == 4'h8 && core_ok && offset[3:2] != 2'd3;

  // Sideband of the addressed core
  logic [C-1:0] core_bit;
  logic [7:0]   core_status;

  always_comb begin
    core_bit    = '0;
    core_status = '0;
    for (int c = 0; c < C; c++)
      if (int'(core) == c) begin
        core_bit[c] = 1'b1;
        core_status = sb_status_i[c * 8 +: 8];
      end
  end

  assign file_ce  = reg_q == REG_ACCESS && is_file;
  assign box_ce   = reg_q == REG_ACCESS && is_box &&
                    (reg_req.we ? box_count_q != 9'd256 : box_count_q != 9'd0);
  assign box_we   = reg_req.we;
  assign box_addr = reg_req.we ? box_tail_q : box_head_q;

  // Register writes are whole words, as the arrays have no byte enables.
  fakeram7_256x32 regfile (
    .clk     (clk),
    .ce_in   (file_ce),
    .we_in   (reg_req.we),
    .addr_in (offset[9:2]),
    .wd_in   (reg_req.wdata),
    .rd_out  (file_rd)
  );

  fakeram7_256x34 mailbox (
    .clk     (clk),
    .ce_in   (box_ce),
    .we_in   (box_we),
    .addr_in (box_addr),
    .wd_in   ({2'b0, reg_req.wdata}),
    .rd_out  (box_rd)
  );

  always_ff @(posedge clk) begin
    if (!run) begin
      reg_q       <= REG_FREE;
      reg_src_q   <= '0;
      irq_q       <= '0;
      box_head_q  <= '0;
      box_tail_q  <= '0;
      box_count_q <= '0;
    end else begin
      case (reg_q)
        REG_FREE:
          if (|wants[T_REGS]) begin
            reg_src_q <= rr_pick(wants[T_REGS], reg_src_q);
            reg_q     <= REG_ACCESS;
          end

        REG_ACCESS: begin
          reg_err_q  <= 1'b0;
          reg_kind_q <= K_WORD;
          reg_word_q <= '0;
          if (is_file) begin
            reg_kind_q <= K_FILE;
          end else if (is_box) begin
            reg_kind_q <= K_BOX;
            reg_err_q  <= ~box_ce;
            if (box_ce && reg_req.we) begin
              box_tail_q  <= box_tail_q + 8'd1;
              box_count_q <= box_count_q + 9'd1;
            end else if (box_ce) begin
              box_head_q  <= box_head_q + 8'd1;
              box_count_q <= box_count_q - 9'd1;
            end
          end else if (is_count) begin
            reg_word_q <= 32'(box_count_q);
          end else if (is_sb) begin
            case (offset[3:2])
              2'd0: begin
                reg_word_q <= 32'(|(irq_q & core_bit));
                if (reg_req.we && reg_req.wdata[0])
                  irq_q <= irq_q | core_bit;
              end
              2'd1:
                if (reg_req.we && reg_req.wdata[0])
                  irq_q <= irq_q & ~core_bit;
              default:
                reg_word_q <= 32'(core_status);
            endcase
          end else begin
            reg_err_q <= 1'b1;
          end
          reg_q <= REG_REPLY;
        end

        default:
          reg_q <= REG_FREE;
      endcase
    end
  end

  assign sb_irq_o = {C{run}} & irq_q;

  logic [31:0] reg_rsp_word;

  assign reg_rsp_word = reg_kind_q == K_FILE ? file_rd :
                        reg_kind_q == K_BOX  ? box_rd[31:0] : reg_word_q;

  // --------------------------------------------------------------------------
  // Answers to the forward channels
  // --------------------------------------------------------------------------

  always_comb begin
    granted = '0;
    for (int p = 0; p < P; p++)
      if (port_q[p] == FREE && |port_request[p])
        granted[rr_pick(port_request[p], port_src_q[p])] = 1'b1;
    if (reg_q == REG_FREE && |wants[T_REGS])
      granted[rr_pick(wants[T_REGS], reg_src_q)] = 1'b1;
    granted |= wants[T_BAD];

    answered = '0;
    for (int i = 0; i < N; i++) begin
      answer_err[i]  = 1'b1;
      answer_data[i] = '0;
    end
    for (int i = 0; i < N; i++)
      if (wants[T_BAD][i])
        answered[i] = 1'b1;
    for (int p = 0; p < P; p++)
      if (port_q[p] == WAIT && port_rsp_valid[p]) begin
        answered[port_src_q[p]]    = 1'b1;
        answer_err[port_src_q[p]]  = port_rsp_err[p];
        answer_data[port_src_q[p]] = port_rsp_data[p];
      end
    if (reg_q == REG_REPLY) begin
      answered[reg_src_q]    = 1'b1;
      answer_err[reg_src_q]  = reg_err_q;
      answer_data[reg_src_q] = {4{reg_rsp_word}};
    end
  end

  // --------------------------------------------------------------------------
  // Memory channels and chip memory port
  // --------------------------------------------------------------------------

  req_t          mem_q [N];
  logic [N-1:0]  mem_wait_q, mem_busy_q, mem_rsp_valid_q;
  logic [127:0]  mem_rsp_data_q;
  port_t         chip_q;
  logic [SW-1:0] chip_src_q;
  req_t          chip_req;

  assign chip_req        = mem_q[chip_src_q];
  assign mem_req_valid_o = run & (chip_q == ISSUE);
  assign mem_req_we_o    = chip_req.we;
  assign mem_req_addr_o  = chip_req.addr;
  assign mem_req_wdata_o = chip_req.wdata;
  assign mem_req_wstrb_o = chip_req.wstrb;

  for (genvar i = 0; i < N; i++) begin : g_mem
    assign mem_ready_o[i]               = run & ~mem_busy_q[i];
    assign mem_rsp_valid_o[i]           = run & mem_rsp_valid_q[i];
    assign mem_rsp_err_o[i]             = 1'b0;
    assign mem_rsp_data_o[i*128 +: 128] = mem_rsp_data_q;

    always_ff @(posedge clk) begin
      if (mem_valid_i[i] && mem_ready_o[i])
        mem_q[i] <= {mem_we_i[i], mem_line_i[i], mem_addr_i[i*32 +: 32],
                     mem_wdata_i[i*32 +: 32], mem_wstrb_i[i*4 +: 4]};
    end
  end

  always_ff @(posedge clk) begin
    if (!run) begin
      mem_wait_q      <= '0;
      mem_busy_q      <= '0;
      mem_rsp_valid_q <= '0;
      chip_q          <= FREE;
      chip_src_q      <= '0;
    end else begin
      mem_rsp_valid_q <= '0;
      mem_wait_q      <= mem_wait_q | (mem_valid_i & mem_ready_o);
      mem_busy_q      <= mem_busy_q | (mem_valid_i & mem_ready_o);

      case (chip_q)
        FREE:
          if (|mem_wait_q) begin
            chip_src_q             <= rr_pick(mem_wait_q, chip_src_q);
            chip_q                 <= ISSUE;
            mem_wait_q[rr_pick(mem_wait_q, chip_src_q)] <= 1'b0;
          end
        ISSUE:
          if (mem_req_ready_i)
            chip_q <= WAIT;
        WAIT:
          if (mem_rsp_valid_i) begin
            mem_rsp_valid_q[chip_src_q] <= 1'b1;
            mem_busy_q[chip_src_q]      <= 1'b0;
            chip_q                      <= FREE;
          end
        default:
          chip_q <= FREE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (chip_q == WAIT && mem_rsp_valid_i)
      mem_rsp_data_q <= mem_rsp_data_i;
  end

endmodule
