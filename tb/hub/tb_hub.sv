// ----------------------------------------------------------------------------
// tb_hub.sv : self-checking testbench of the hub
// ----------------------------------------------------------------------------

module tb_hub;
  import cluster_pkg::*;

  parameter int N = 4;
  parameter int C = 4;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic             rst_ni;
  logic [N-1:0]     fwd_valid_i, fwd_we_i, fwd_line_i, fwd_ready_o, fwd_rsp_valid_o, fwd_rsp_err_o;
  logic [N*32-1:0]  fwd_addr_i, fwd_wdata_i;
  logic [N*4-1:0]   fwd_wstrb_i;
  logic [N*128-1:0] fwd_rsp_data_o;
  logic [N-1:0]     in_valid_o, in_we_o, in_line_o, in_ready_i, in_rsp_valid_i, in_rsp_err_i;
  logic [N*32-1:0]  in_addr_o, in_wdata_o;
  logic [N*4-1:0]   in_wstrb_o;
  logic [N*128-1:0] in_rsp_data_i;
  logic [N-1:0]     mem_valid_i, mem_we_i, mem_line_i, mem_ready_o, mem_rsp_valid_o, mem_rsp_err_o;
  logic [N*32-1:0]  mem_addr_i, mem_wdata_i;
  logic [N*4-1:0]   mem_wstrb_i;
  logic [N*128-1:0] mem_rsp_data_o;
  logic [C-1:0]     sb_irq_o;
  logic [C*8-1:0]   sb_status_i;
  logic             mem_req_valid_o, mem_req_we_o, mem_req_ready_i, mem_rsp_valid_i;
  logic [31:0]      mem_req_addr_o, mem_req_wdata_o;
  logic [3:0]       mem_req_wstrb_o;
  logic [127:0]     mem_rsp_data_i;
  logic             io_req_valid_o, io_req_we_o, io_req_ready_i, io_rsp_valid_i;
  logic [31:0]      io_req_addr_o, io_req_wdata_o, io_rsp_data_i;
  logic [3:0]       io_req_wstrb_o;

  hub #(.N(N), .C(C)) dut (.*);

  // --------------------------------------------------------------------------
  // Checks and cycle phases
  // --------------------------------------------------------------------------

  int passed = 0, failed = 0;
  int cycle = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20)
        $display("FAIL cycle %0d: %s", cycle, what);
    end
  endfunction

  // Inputs change 1 ns after the rising edge and are sampled 2 ns before
  // the next.
  event drive_ev, sample_ev;

  always begin
    @(posedge clk);
    cycle++;
    #1 -> drive_ev;
    #7 -> sample_ev;
  end

  // The hub registers its reset pin. The register follows the pin one edge
  // later, both ways. The bench keeps the same view and checks the
  // register against it.
  logic rst_seen = 1'b0;

  always @(posedge clk)
    rst_seen <= rst_ni;

  always @(sample_ev)
    check(dut.run_q === rst_seen,
          "reset register does not follow the pin one edge later");

  // --------------------------------------------------------------------------
  // Reference contents
  // --------------------------------------------------------------------------

  // mem and io are what the far ends hold. Each requester keeps its own view
  // of what it has written, and address regions never overlap between
  // requesters, so every read has exactly one right answer.
  logic [31:0] mem [int unsigned];
  logic [31:0] io  [int unsigned];
  logic [31:0] view [int unsigned];
  logic [31:0] regs_view [int unsigned];
  logic [C-1:0] irq_view = '0;

  function automatic logic [31:0] initial_word(input int unsigned word);
    return (word * 32'h9E37_79B1) ^ 32'h2468_ACE0;
  endfunction

  function automatic logic [31:0] mem_word(input int unsigned word);
    return mem.exists(word) ? mem[word] : initial_word(word);
  endfunction

  function automatic logic [31:0] io_word(input int unsigned word);
    return io.exists(word) ? io[word] : ~initial_word(word);
  endfunction

  function automatic logic [127:0] mem_line(input logic [31:0] addr);
    int unsigned base = {addr[31:4], 2'b00};
    return {mem_word(base + 3), mem_word(base + 2), mem_word(base + 1), mem_word(base)};
  endfunction

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data,
                                        input logic [3:0] strb);
    logic [31:0] result = old;
    for (int b = 0; b < 4; b++)
      if (strb[b])
        result[8 * b +: 8] = data[8 * b +: 8];
    return result;
  endfunction

  function automatic logic [31:0] lane(input logic [127:0] data, input logic [31:0] addr);
    return data[32 * addr[3:2] +: 32];
  endfunction

  // --------------------------------------------------------------------------
  // Chip memory port model
  // --------------------------------------------------------------------------

  // The memory takes a request no earlier than its reply to the last one. In
  // the late reply case it keeps a request across the uncore reset and holds
  // the reply back.
  int          chip_ready_pct = 60, chip_latency_max = 8;
  bit          chip_pending = 0;
  bit          chip_keep = 0, chip_hold = 0;
  int          late_replies = 0;
  int          chip_due;
  logic        chip_pending_we;
  logic [31:0] chip_pending_addr;
  int          chip_reads = 0, chip_writes = 0;

  always @(drive_ev) begin
    mem_rsp_valid_i = 1'b0;
    mem_rsp_data_i  = {$urandom, $urandom, $urandom, $urandom};
    if ((rst_seen || chip_keep) && chip_pending && cycle >= chip_due && !chip_hold) begin
      mem_rsp_valid_i = 1'b1;
      if (!chip_pending_we)
        mem_rsp_data_i = mem_line(chip_pending_addr);
      chip_pending = 1'b0;
      if (chip_keep) begin
        chip_keep = 1'b0;
        late_replies++;
        check(rst_seen && mem_req_valid_o, "late reply while a new request waits");
      end
    end
    mem_req_ready_i = !chip_pending && $urandom_range(99) < chip_ready_pct;
  end

  // Writes land when the port takes them.
  always @(sample_ev) begin
    if (!rst_seen) begin
      if (!chip_keep)
        chip_pending = 1'b0;
    end else if (mem_req_valid_o && mem_req_ready_i) begin
      check(!chip_pending, "one request outstanding at the memory port");
      check(mem_req_we_o || mem_req_addr_o[3:0] == 0, "memory read is a whole line");
      chip_pending      = 1'b1;
      chip_due          = cycle + $urandom_range(chip_latency_max, 1);
      chip_pending_we   = mem_req_we_o;
      chip_pending_addr = mem_req_addr_o;
      if (mem_req_we_o) begin
        mem[mem_req_addr_o[31:2]] = merge(mem_word(mem_req_addr_o[31:2]), mem_req_wdata_o,
                                          mem_req_wstrb_o);
        chip_writes++;
      end else begin
        chip_reads++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Chip I/O port model
  // --------------------------------------------------------------------------

  int          io_ready_pct = 60;
  bit          io_pending = 0;
  int          io_due, io_taken = 0;
  logic        io_pending_we;
  logic [31:0] io_pending_addr;

  always @(drive_ev) begin
    io_rsp_valid_i = 1'b0;
    io_rsp_data_i  = $urandom;
    if (rst_seen && io_pending && cycle >= io_due) begin
      io_rsp_valid_i = 1'b1;
      if (!io_pending_we)
        io_rsp_data_i = io_word(io_pending_addr[31:2]);
      io_pending = 1'b0;
    end
    io_req_ready_i = !io_pending && $urandom_range(99) < io_ready_pct;
  end

  always @(sample_ev) begin
    if (!rst_seen) begin
      io_pending = 1'b0;
    end else if (io_req_valid_o && io_req_ready_i) begin
      check(!io_pending, "one request outstanding at the I/O port");
      check(io_req_addr_o >= IO_BASE && io_req_addr_o <= IO_LIMIT, "I/O address in range");
      io_pending      = 1'b1;
      io_due          = cycle + $urandom_range(6, 1);
      io_pending_we   = io_req_we_o;
      io_pending_addr = io_req_addr_o;
      io_taken++;
      if (io_req_we_o)
        io[io_req_addr_o[31:2]] = merge(io_word(io_req_addr_o[31:2]), io_req_wdata_o,
                                        io_req_wstrb_o);
    end
  end

  // --------------------------------------------------------------------------
  // Incoming channel models, one per owner slice
  // --------------------------------------------------------------------------

  int          in_ready_pct = 70;
  bit          in_pending [N];
  int          in_due [N];
  logic        in_pending_we [N];
  logic [31:0] in_pending_addr [N], in_pending_wdata [N];
  logic [3:0]  in_pending_wstrb [N];
  int          in_served [N];

  initial
    for (int j = 0; j < N; j++) begin
      in_pending[j] = 0;
      in_served[j] = 0;
    end

  always @(drive_ev) begin
    for (int j = 0; j < N; j++) begin
      in_rsp_valid_i[j] = 1'b0;
      in_rsp_err_i[j]   = 1'b0;
      in_rsp_data_i[j * 128 +: 128] = {$urandom, $urandom, $urandom, $urandom};
      if (rst_seen && in_pending[j] && cycle >= in_due[j]) begin
        int unsigned word;
        word = in_pending_addr[j][31:2];
        in_rsp_valid_i[j] = 1'b1;
        if (in_pending_we[j])
          mem[word] = merge(mem_word(word), in_pending_wdata[j], in_pending_wstrb[j]);
        else
          in_rsp_data_i[j * 128 +: 128] = mem_line(in_pending_addr[j]);
        in_pending[j] = 1'b0;
      end
      in_ready_i[j] = $urandom_range(99) < in_ready_pct;
    end
  end

  always @(sample_ev) begin
    for (int j = 0; j < N; j++) begin
      if (!rst_seen) begin
        in_pending[j] = 1'b0;
      end else if (in_valid_o[j] && in_ready_i[j]) begin
        logic [31:0] addr;
        addr = in_addr_o[j * 32 +: 32];
        check(!in_pending[j], "one incoming request at a time");
        check(is_cacheable(addr) && owner(addr, N) == j,
              $sformatf("incoming %h reaches its owner %0d", addr, j));
        in_pending[j]       = 1'b1;
        in_due[j]           = cycle + $urandom_range(6, 1);
        in_pending_we[j]    = in_we_o[j];
        in_pending_addr[j]  = addr;
        in_pending_wdata[j] = in_wdata_o[j * 32 +: 32];
        in_pending_wstrb[j] = in_wstrb_o[j * 4 +: 4];
        in_served[j]++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Requesters: forward and memory channel of every slice
  // --------------------------------------------------------------------------

  typedef enum int {MEMORY, IO, REGS, IRQ, STATUS, BOX, COUNT, BAD} kind_t;

  // Channel index: slice i forward is i, slice i memory is N + i.
  bit          waiting [2 * N];
  bit          answered [2 * N];
  logic [31:0] answer_word [2 * N];
  kind_t       want_kind [2 * N];
  logic        want_we [2 * N], want_line [2 * N];
  logic [31:0] want_addr [2 * N], want_wdata [2 * N];
  logic [3:0]  want_wstrb [2 * N];
  int          reset_epoch = 0;
  int          done [2 * N];
  int          box_expect [$];

  initial
    for (int k = 0; k < 2 * N; k++) begin
      waiting[k] = 0;
      answered[k] = 0;
      done[k] = 0;
    end

  function automatic logic [31:0] view_word(input int unsigned word);
    return view.exists(word) ? view[word] : initial_word(word);
  endfunction

  function automatic void take_response(input int k, input logic valid, input logic err,
                                        input logic [127:0] data);
    int unsigned word;
    logic [31:0] got;
    int          core;
    if (!valid)
      return;
    check(waiting[k], $sformatf("response on channel %0d expected", k));
    if (!waiting[k])
      return;
    word = want_addr[k][31:2];
    got  = lane(data, want_addr[k]);
    core = want_addr[k][7:4];
    case (want_kind[k])
      MEMORY:
        if (want_we[k]) begin
          view[word] = merge(view_word(word), want_wdata[k], want_wstrb[k]);
          check(!err && mem_word(word) == view[word],
                $sformatf("write %h in memory when acknowledged", want_addr[k]));
        end else begin
          check(!err && got == view_word(word),
                $sformatf("read %h gave %h, expected %h", want_addr[k], got, view_word(word)));
          if (want_line[k] || k >= N)
            for (int w = 0; w < 4; w++)
              check(data[32 * w +: 32] == view_word({word[29:2], 2'(w)}), "whole line");
        end
      IO:
        if (want_we[k])
          check(!err && io_word(word) == merge(io_word(word), want_wdata[k], want_wstrb[k]),
                "I/O write landed");
        else
          check(!err && got == io_word(word), $sformatf("I/O read %h", want_addr[k]));
      REGS:
        if (want_we[k])
          regs_view[word] = want_wdata[k];
        else if (regs_view.exists(word))
          check(!err && got == regs_view[word], $sformatf("register %h read", want_addr[k]));
      IRQ:
        if (want_we[k]) begin
          if (want_addr[k][2] == 1'b0)
            irq_view[core] = irq_view[core] | want_wdata[k][0];
          else if (want_wdata[k][0])
            irq_view[core] = 1'b0;
          check(!err && sb_irq_o == irq_view, "sideband interrupts follow set and clear");
        end else begin
          check(!err && got == 32'(irq_view[core]), "sideband interrupt readback");
        end
      STATUS:
        check(!err && got == 32'(sb_status_i[core * 8 +: 8]), "sideband status readback");
      BOX:
        if (want_we[k]) begin
          check(!err, "mailbox push");
        end else begin
          check(!err && box_expect.size() > 0 && got == box_expect[0], "mailbox pop in order");
          void'(box_expect.pop_front());
        end
      COUNT:
        check(!err && got == box_expect.size(), "mailbox count");
      default:
        check(err, $sformatf("bad address %h answered with an error", want_addr[k]));
    endcase
    answer_word[k] = got;
    waiting[k]     = 0;
    answered[k]    = 1;
    done[k]++;
  endfunction

  always @(sample_ev) begin
    for (int i = 0; i < N; i++) begin
      take_response(i, fwd_rsp_valid_o[i], fwd_rsp_err_o[i], fwd_rsp_data_o[i * 128 +: 128]);
      take_response(N + i, mem_rsp_valid_o[i], mem_rsp_err_o[i], mem_rsp_data_o[i * 128 +: 128]);
    end
  end

  task automatic drive(input int k, input logic valid);
    int i = k % N;
    if (k < N) begin
      fwd_valid_i[i] = valid;
      {fwd_we_i[i], fwd_line_i[i], fwd_addr_i[i * 32 +: 32], fwd_wdata_i[i * 32 +: 32],
       fwd_wstrb_i[i * 4 +: 4]} = {want_we[k], want_line[k], want_addr[k], want_wdata[k],
                                   want_wstrb[k]};
    end else begin
      mem_valid_i[i] = valid;
      {mem_we_i[i], mem_line_i[i], mem_addr_i[i * 32 +: 32], mem_wdata_i[i * 32 +: 32],
       mem_wstrb_i[i * 4 +: 4]} = {want_we[k], want_line[k], want_addr[k], want_wdata[k],
                                   want_wstrb[k]};
    end
  endtask

  // Issue one request on channel k and wait for its response. A reset drops
  // it.
  task automatic access(input int k, input kind_t kind, input logic [31:0] addr,
                        input logic we, input logic [31:0] wdata, input logic line);
    int epoch = reset_epoch;
    bit taken = 0;
    @(drive_ev);
    want_kind[k]  = kind;
    want_we[k]    = we;
    want_line[k]  = line;
    want_addr[k]  = addr;
    want_wdata[k] = wdata;
    want_wstrb[k] = we ? (kind == MEMORY || kind == IO ? 4'($urandom_range(15, 1)) : 4'hF) : 4'h0;
    answered[k]   = 0;
    drive(k, 1'b1);
    while (!taken && epoch == reset_epoch) begin
      @(sample_ev);
      if (rst_seen && (k < N ? fwd_ready_o[k] : mem_ready_o[k - N])) begin
        taken = 1;
        waiting[k] = 1;
      end
      @(drive_ev);
    end
    drive(k, 1'b0);
    while (epoch == reset_epoch && !answered[k])
      @(drive_ev);
  endtask

  // --------------------------------------------------------------------------
  // Address regions
  // --------------------------------------------------------------------------

  // Forward traffic of slice i uses lines 64i to 64i + 63 of every owner,
  // memory channel traffic of slice i the block at 0x80000 + 0x1000 i.
  function automatic logic [31:0] forward_line(input int i, input int owner_slice);
    int unsigned line = (i * 64 + $urandom_range(63)) * N + owner_slice;
    return {8'd0, 20'(line), 4'd0};
  endfunction

  task automatic forward_traffic(input int i, input int count, input bit use_io = 1);
    repeat (count) begin
      int          pick = $urandom_range(99);
      logic        we = $urandom_range(1);
      logic [31:0] addr;
      int          core = i;
      if (pick < 45) begin
        addr = forward_line(i, $urandom_range(N - 1)) | ($urandom_range(3) << 2);
        if (!we && $urandom_range(1))
          access(i, MEMORY, addr & ~32'hF, 0, 0, 1);
        else
          access(i, MEMORY, addr, we, $urandom, 0);
      end else if (pick < 65 && use_io) begin
        access(i, IO, 32'h9000_0000 + (i << 12) + ($urandom_range(63) << 2), we, $urandom, 0);
      end else if (pick < 80) begin
        access(i, REGS, 32'h8000_0100 + (i << 6) + ($urandom_range(15) << 2), we, $urandom, 0);
      end else if (pick < 95 && core < C) begin
        if ($urandom_range(2) == 0)
          access(i, STATUS, 32'h8000_0808 + (core << 4), 0, 0, 0);
        else
          access(i, IRQ, 32'h8000_0800 + (core << 4) + (we ? $urandom_range(1) << 2 : 0), we,
                 $urandom_range(1), 0);
      end else begin
        access(i, BAD, $urandom_range(1) ? 32'h4000_0000 : 32'h8000_0C00, we, 0, 0);
      end
      repeat ($urandom_range(2)) @(drive_ev);
    end
  endtask

  task automatic memory_traffic(input int i, input int count);
    repeat (count) begin
      logic [31:0] addr = 32'h0008_0000 + (i << 12) + ($urandom_range(63) << 4);
      if ($urandom_range(1))
        access(N + i, MEMORY, addr | ($urandom_range(3) << 2), 1, $urandom, 0);
      else
        access(N + i, MEMORY, addr, 0, 0, 1);
      repeat ($urandom_range(2)) @(drive_ev);
    end
  endtask

  // One driver process per slice and channel takes work from these counts.
  int forward_todo [N];
  int memory_todo [N];
  bit forward_io = 1;

  for (genvar g = 0; g < N; g++) begin : g_driver
    initial begin
      forward_todo[g] = 0;
      memory_todo[g] = 0;
      forever begin
        @(drive_ev);
        if (forward_todo[g] > 0) begin
          forward_traffic(g, 1, forward_io);
          forward_todo[g]--;
        end
      end
    end

    initial
      forever begin
        @(drive_ev);
        if (memory_todo[g] > 0) begin
          memory_traffic(g, 1);
          memory_todo[g]--;
        end
      end
  end

  function automatic int todo();
    int sum = 0;
    for (int i = 0; i < N; i++)
      sum += forward_todo[i] + memory_todo[i];
    return sum;
  endfunction

  task automatic all_traffic(input int count);
    for (int i = 0; i < N; i++) begin
      forward_todo[i] = count;
      memory_todo[i] = count;
    end
    while (todo() != 0)
      @(drive_ev);
  endtask

  // --------------------------------------------------------------------------
  // Port checks every cycle
  // --------------------------------------------------------------------------

  always @(sample_ev) begin
    if (!rst_seen)
      check({fwd_ready_o, fwd_rsp_valid_o, in_valid_o, mem_ready_o, mem_rsp_valid_o,
             mem_req_valid_o, io_req_valid_o} == 0, "valid and ready outputs low in reset");
  end

  // --------------------------------------------------------------------------
  // Directed cases
  // --------------------------------------------------------------------------

  // The hub works on for one cycle after the pin falls, and requests and
  // responses of that cycle still count.
  task automatic uncore_reset(input int cycles);
    @(drive_ev);
    rst_ni = 1'b0;
    @(drive_ev);
    reset_epoch++;
    fwd_valid_i = '0;
    mem_valid_i = '0;
    for (int k = 0; k < 2 * N; k++)
      waiting[k] = 0;
    repeat (cycles - 1) @(drive_ev);
    view = mem;
    regs_view.delete();
    irq_view = '0;
    box_expect.delete();
    rst_ni = 1'b1;
  endtask

  // The memory keeps a read across an uncore reset and replies only once
  // the hub waits with a new request. The hub must drop that reply and give
  // the new request its own.
  task automatic late_reply();
    chip_keep = 1'b1;
    chip_hold = 1'b1;
    fork
      access(N, MEMORY, 32'h0008_0000, 0, 0, 1);
      begin
        while (!chip_pending) @(drive_ev);
        uncore_reset(4);
      end
    join
    fork
      access(N, MEMORY, 32'h0008_0040, 0, 0, 1);
      begin
        while (!mem_req_valid_o) @(drive_ev);
        repeat (2) @(drive_ev);
        chip_hold = 1'b0;
      end
    join
    check(late_replies == 1 && answered[N], "late reply dropped and the next read answered");
  endtask

  task automatic mailbox();
    logic [31:0] word;
    int last = N - 1;
    access(0, BAD, 32'h8000_0400, 0, 0, 0);
    for (int k = 0; k < 5; k++) begin
      word = $urandom;
      box_expect.push_back(word);
      access(0, BOX, 32'h8000_0400, 1, word, 0);
    end
    access(last, COUNT, 32'h8000_0404, 0, 0, 0);
    repeat (5) access(last, BOX, 32'h8000_0400, 0, 0, 0);
    access(last, COUNT, 32'h8000_0404, 0, 0, 0);
  endtask

  task automatic tohost();
    for (int c = 0; c < C; c++) begin
      int i = c % N;
      access(i, REGS, 32'h8000_0000 + (c << 4), 1, 32'h1000 + c, 0);
    end
    for (int c = 0; c < C; c++)
      access(N - 1 - (c % N), REGS, 32'h8000_0000 + (c << 4), 0, 0, 0);
  endtask

  // A stalled forward target must not hold up memory or incoming traffic.
  task automatic stalled_forward();
    int before_memory = 0, before_incoming = 0, after_memory = 0, after_incoming = 0;
    io_ready_pct = 0;
    fork
      access(0, IO, 32'h9000_0F00, 0, 0, 0);
      begin
        repeat (5) @(drive_ev);
        for (int i = 0; i < N; i++) begin
          before_memory += done[N + i];
          before_incoming += in_served[i];
        end
        forward_io = 0;
        for (int i = 0; i < N; i++) begin
          forward_todo[i] = i > 0 ? 20 : 0;
          memory_todo[i] = 10;
        end
        while (todo() != 0)
          @(drive_ev);
        forward_io = 1;
        for (int i = 0; i < N; i++) begin
          after_memory += done[N + i];
          after_incoming += in_served[i];
        end
        check(waiting[0], "forwarded request still stalled");
        check(after_memory - before_memory == 10 * N, "memory traffic flows past a stall");
        check(N == 1 || after_incoming > before_incoming, "incoming traffic flows past a stall");
        io_ready_pct = 60;
      end
    join
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    rst_ni      = 1'b0;
    fwd_valid_i = '0;
    mem_valid_i = '0;
    for (int c = 0; c < C; c++)
      sb_status_i[c * 8 +: 8] = 8'($urandom);
    repeat (4) @(drive_ev);
    rst_ni = 1'b1;

    tohost();
    mailbox();
    all_traffic(300);
    stalled_forward();

    // Uncore reset in the middle of traffic
    fork
      all_traffic(100);
      begin
        repeat (200) @(drive_ev);
        uncore_reset(5);
      end
    join

    late_reply();

    // Requests present in the first cycle after the reset
    fork
      uncore_reset(3);
      begin
        repeat (2) @(drive_ev);
        fork
          access(0, MEMORY, forward_line(0, N - 1), 0, 0, 1);
          access(N, MEMORY, 32'h0008_0000, 0, 0, 1);
          begin
            if (N > 1)
              access(N - 1, STATUS, 32'h8000_0808, 0, 0, 0);
          end
        join
      end
    join
    check(answered[0] && answered[N] && answered[N - 1], "first accesses after reset answered");

    for (int c = 0; c < C; c++)
      sb_status_i[c * 8 +: 8] = 8'($urandom);
    all_traffic(200);

    repeat (20) @(drive_ev);
    foreach (view[word])
      check(mem_word(word) == view[word], $sformatf("memory word %h", word << 2));
    check(chip_reads > 100 * N && chip_writes > 100 * N, "memory port traffic");
    check(io_taken > 20 * N, "I/O port traffic");
    for (int j = 0; j < N; j++)
      check(in_served[j] > 20 * N, $sformatf("incoming traffic of slice %0d", j));

    $display("memory reads %0d, writes %0d, I/O %0d", chip_reads, chip_writes, io_taken);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1);
    $finish;
  end

  initial begin
    #5_000_000;
    check(0, "time-out");
    $display("%0d passed, %0d failed", passed, failed);
    $fatal(1);
  end

endmodule
