// ----------------------------------------------------------------------------
// tb_l2slice.sv : self-checking testbench of the L2 slice
// ----------------------------------------------------------------------------

module tb_l2slice;
  import cluster_pkg::*;

  parameter int N = 4;
  parameter int SLICE = 1;

  localparam logic [2:0] ID = 3'(SLICE);

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic         rst_ni, core_rst_ni;
  logic         req_valid_i, req_we_i, req_line_i, req_ready_o;
  logic [31:0]  req_addr_i, req_wdata_i;
  logic [3:0]   req_wstrb_i;
  logic         rsp_valid_o, rsp_err_o;
  logic [127:0] rsp_data_o;
  logic         fwd_valid_o, fwd_we_o, fwd_line_o, fwd_ready_i;
  logic [31:0]  fwd_addr_o, fwd_wdata_o;
  logic [3:0]   fwd_wstrb_o;
  logic         fwd_rsp_valid_i, fwd_rsp_err_i;
  logic [127:0] fwd_rsp_data_i;
  logic         in_valid_i, in_we_i, in_line_i, in_ready_o;
  logic [31:0]  in_addr_i, in_wdata_i;
  logic [3:0]   in_wstrb_i;
  logic         in_rsp_valid_o, in_rsp_err_o;
  logic [127:0] in_rsp_data_o;
  logic         mem_valid_o, mem_we_o, mem_line_o, mem_ready_i;
  logic [31:0]  mem_addr_o, mem_wdata_o;
  logic [3:0]   mem_wstrb_o;
  logic         mem_rsp_valid_i, mem_rsp_err_i;
  logic [127:0] mem_rsp_data_i;

  l2slice #(.N(N)) dut (
    .slice_id_i (ID),
    .*
  );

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
  // the next, so the sample sees this cycle's combinational outputs.
  event drive_ev, sample_ev;

  always begin
    @(posedge clk);
    cycle++;
    #1 -> drive_ev;
    #7 -> sample_ev;
  end

  // The slice registers both reset pins. A register follows its pin one edge
  // later, both ways. The bench keeps the same view and checks the
  // registers against it.
  logic rst_seen = 1'b0, core_rst_seen = 1'b0;

  always @(posedge clk)
    rst_seen <= rst_ni;

  always @(posedge clk)
    core_rst_seen <= core_rst_ni;

  always @(sample_ev)
    check(dut.run_q === rst_seen && dut.core_run_q === core_rst_seen,
          "reset registers do not follow the pins one edge later");

  // --------------------------------------------------------------------------
  // Memory contents
  // --------------------------------------------------------------------------

  // mem is what the memory and the far side hold. expect_word is what the
  // requesters have been told, and mem_acked the last value that memory
  // acknowledged for each word.
  logic [31:0] mem         [int unsigned];
  logic [31:0] expect_word [int unsigned];
  logic [31:0] mem_acked   [int unsigned];

  function automatic logic [31:0] initial_word(input int unsigned word);
    return (word * 32'h9E37_79B1) ^ 32'h1357_9BDF;
  endfunction

  function automatic logic [31:0] mem_word(input int unsigned word);
    return mem.exists(word) ? mem[word] : initial_word(word);
  endfunction

  function automatic logic [31:0] expected(input int unsigned word);
    return expect_word.exists(word) ? expect_word[word] : initial_word(word);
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

  function automatic bit is_local(input logic [31:0] addr);
    return is_cacheable(addr) && owner(addr, N) == ID;
  endfunction

  // Lines of this slice: a small tag pool per set makes hits and evictions.
  function automatic logic [31:0] local_addr(input int tag, input int set, input int word);
    logic [19:0] line = 20'((tag * 64 + set) * N + SLICE);
    return {8'd0, line, 2'(word), 2'b00};
  endfunction

  // With one slice nothing is remote, so an I/O address stands in.
  function automatic logic [31:0] remote_addr();
    int other = (SLICE + 1 + $urandom_range(N > 1 ? N - 2 : 0)) % N;
    logic [19:0] line = 20'($urandom_range(15) * N + other);
    if (N == 1)
      return 32'h9000_1000 | ($urandom_range(255) << 2);
    return {8'd0, line, 2'($urandom_range(3)), 2'b00};
  endfunction

  // --------------------------------------------------------------------------
  // Memory channel model
  // --------------------------------------------------------------------------

  int          mem_ready_pct = 60, mem_latency_min = 1, mem_latency_max = 6;
  bit          mem_pending = 0;
  int          mem_due, mem_answer_cycle = 0;
  logic        mem_pending_we;
  logic [31:0] mem_pending_addr, mem_pending_wdata;
  logic [3:0]  mem_pending_wstrb;
  int          mem_reads = 0, mem_writes = 0;

  always @(drive_ev) begin
    mem_rsp_valid_i = 1'b0;
    mem_rsp_err_i   = 1'b0;
    mem_rsp_data_i  = {$urandom, $urandom, $urandom, $urandom};
    if (rst_seen && mem_pending && cycle >= mem_due) begin
      mem_rsp_valid_i = 1'b1;
      if (mem_pending_we) begin
        int unsigned word;
        word = mem_pending_addr[31:2];
        mem[word]       = merge(mem_word(word), mem_pending_wdata, mem_pending_wstrb);
        mem_acked[word] = mem[word];
      end else begin
        mem_rsp_data_i = mem_line(mem_pending_addr);
      end
      mem_pending      = 1'b0;
      mem_answer_cycle = cycle;
    end
    mem_ready_i = $urandom_range(99) < mem_ready_pct;
  end

  always @(sample_ev) begin
    if (!rst_seen) begin
      mem_pending = 1'b0;
    end else if (mem_valid_o && mem_ready_i) begin
      check(!mem_pending, "one memory request at a time");
      check(is_local(mem_addr_o), $sformatf("memory address %h owned", mem_addr_o));
      check(mem_we_o ? !mem_line_o : mem_line_o && mem_addr_o[3:0] == 0, "memory request kind");
      mem_pending       = 1'b1;
      mem_due           = cycle + $urandom_range(mem_latency_max, mem_latency_min);
      mem_pending_we    = mem_we_o;
      mem_pending_addr  = mem_addr_o;
      mem_pending_wdata = mem_wdata_o;
      mem_pending_wstrb = mem_wstrb_o;
      if (mem_we_o)
        mem_writes++;
      else
        mem_reads++;
    end
  end

  // --------------------------------------------------------------------------
  // Forward channel model
  // --------------------------------------------------------------------------

  int          fwd_ready_pct = 70, fwd_latency_min = 1, fwd_latency_max = 6;
  bit          fwd_pending = 0;
  int          fwd_due, fwd_answer_cycle = 0;
  logic        fwd_pending_we;
  logic [31:0] fwd_pending_addr, fwd_pending_wdata;
  logic [3:0]  fwd_pending_wstrb;

  always @(drive_ev) begin
    fwd_rsp_valid_i = 1'b0;
    fwd_rsp_err_i   = 1'b0;
    fwd_rsp_data_i  = {$urandom, $urandom, $urandom, $urandom};
    if (rst_seen && fwd_pending && cycle >= fwd_due) begin
      int unsigned word;
      word = fwd_pending_addr[31:2];
      fwd_rsp_valid_i = 1'b1;
      if (!is_cacheable(fwd_pending_addr) && fwd_pending_addr[31:28] != 4'h9)
        fwd_rsp_err_i = 1'b1;
      else if (fwd_pending_we)
        mem[word] = merge(mem_word(word), fwd_pending_wdata, fwd_pending_wstrb);
      else
        fwd_rsp_data_i = mem_line(fwd_pending_addr);
      fwd_pending      = 1'b0;
      fwd_answer_cycle = cycle;
    end
    fwd_ready_i = $urandom_range(99) < fwd_ready_pct;
  end

  always @(sample_ev) begin
    if (!rst_seen) begin
      fwd_pending = 1'b0;
    end else if (fwd_valid_o && fwd_ready_i) begin
      check(!fwd_pending, "one forwarded request at a time");
      fwd_pending       = 1'b1;
      fwd_due           = cycle + $urandom_range(fwd_latency_max, fwd_latency_min);
      fwd_pending_we    = fwd_we_o;
      fwd_pending_addr  = fwd_addr_o;
      fwd_pending_wdata = fwd_wdata_o;
      fwd_pending_wstrb = fwd_wstrb_o;
    end
  end

  // --------------------------------------------------------------------------
  // Requesters: home core and incoming channel
  // --------------------------------------------------------------------------

  // Index 0 is the home core, 1 the incoming channel.
  bit          waiting [2] = '{0, 0};
  bit          answered [2] = '{0, 0};
  logic        want_we [2];
  logic [31:0] want_addr [2], want_wdata [2];
  logic [3:0]  want_wstrb [2];
  int          reset_epoch = 0;
  int          home_local_reads = 0, home_local_writes = 0, home_forwarded = 0;
  int          in_reads = 0, in_writes = 0;

  function automatic void take_response(input int who, input logic valid, input logic err,
                                        input logic [127:0] data);
    int unsigned word;
    if (!valid)
      return;
    check(waiting[who], $sformatf("response to requester %0d expected", who));
    if (!waiting[who])
      return;
    word = want_addr[who][31:2];
    if (!is_cacheable(want_addr[who]) && want_addr[who][31:28] != 4'h9) begin
      check(err, "error for a bad address");
    end else if (want_we[who]) begin
      check(!err, "write acknowledged without error");
      expect_word[word] = merge(expected(word), want_wdata[who], want_wstrb[who]);
      if (is_local(want_addr[who])) begin
        check(mem_acked.exists(word) && mem_acked[word] == expect_word[word],
              $sformatf("write to %h acknowledged after memory", want_addr[who]));
        mem_acked.delete(word);
      end
    end else begin
      check(!err, "read without error");
      check(lane(data, want_addr[who]) == expected(word),
            $sformatf("read %h gave %h, expected %h", want_addr[who],
                      lane(data, want_addr[who]), expected(word)));
      if (want_addr[who][3:0] == 0 && is_cacheable(want_addr[who]))
        for (int k = 1; k < 4; k++)
          check(data[32 * k +: 32] == expected(word + k), "rest of the line");
    end
    waiting[who]  = 0;
    answered[who] = 1;
  endfunction

  always @(sample_ev) begin
    take_response(0, rsp_valid_o, rsp_err_o, rsp_data_o);
    take_response(1, in_rsp_valid_o, in_rsp_err_o, in_rsp_data_o);
  end

  // Issue one request and wait for its response. A reset drops it.
  task automatic access(input int who, input logic [31:0] addr, input logic we,
                        input logic [31:0] wdata, input logic [3:0] wstrb, input logic line);
    int epoch = reset_epoch;
    bit taken = 0;
    @(drive_ev);
    if (who == 0) begin
      {req_valid_i, req_we_i, req_line_i, req_addr_i, req_wdata_i, req_wstrb_i} =
        {1'b1, we, line, addr, wdata, wstrb};
    end else begin
      {in_valid_i, in_we_i, in_line_i, in_addr_i, in_wdata_i, in_wstrb_i} =
        {1'b1, we, line, addr, wdata, wstrb};
    end
    want_we[who] = we;
    want_addr[who] = addr;
    want_wdata[who] = wdata;
    want_wstrb[who] = wstrb;
    answered[who] = 0;
    while (!taken && epoch == reset_epoch) begin
      @(sample_ev);
      if (rst_seen && (who == 0 ? core_rst_seen && req_ready_o : in_ready_o)) begin
        taken = 1;
        waiting[who] = 1;
      end
      @(drive_ev);
    end
    if (who == 0)
      req_valid_i = 1'b0;
    else
      in_valid_i = 1'b0;
    while (epoch == reset_epoch && !answered[who])
      @(drive_ev);
  endtask

  // --------------------------------------------------------------------------
  // Port checks every cycle
  // --------------------------------------------------------------------------

  always @(sample_ev) begin
    if (!rst_seen) begin
      check({req_ready_o, rsp_valid_o, fwd_valid_o, in_ready_o, in_rsp_valid_o, mem_valid_o} == 0,
            "valid and ready outputs low in reset");
    end else begin
      if (fwd_valid_o)
        check(req_valid_i && !is_local(req_addr_i), "forward only a non-local request");
      check({fwd_we_o, fwd_line_o, fwd_addr_o, fwd_wdata_o, fwd_wstrb_o} ==
            {req_we_i, req_line_i, req_addr_i, req_wdata_i, req_wstrb_i},
            "forward fields follow the request");
      if (req_valid_i && !is_local(req_addr_i))
        check(req_ready_o == (fwd_valid_o && fwd_ready_i), "forward ready follows the hub");
      if (!core_rst_seen)
        check(!req_ready_o && !fwd_valid_o && !rsp_valid_o, "home port closed in core reset");
      if (fwd_rsp_valid_i && waiting[0])
        check(rsp_valid_o && rsp_err_o == fwd_rsp_err_i && rsp_data_o == fwd_rsp_data_i,
              "forward response passes through");
    end
  end

  // --------------------------------------------------------------------------
  // Random traffic
  // --------------------------------------------------------------------------

  task automatic home_traffic(input int count);
    repeat (count) begin
      int          kind = $urandom_range(99);
      logic [31:0] addr;
      logic        we = $urandom_range(1);
      logic        line = 0;
      if (kind < 65) begin
        addr = local_addr($urandom_range(2), $urandom_range(3), $urandom_range(3));
        if (we) home_local_writes++; else home_local_reads++;
      end else begin
        home_forwarded++;
        if (kind < 85)
          addr = remote_addr();
        else if (kind < 95)
          addr = 32'h9000_0000 | ($urandom_range(255) << 2);
        else
          addr = 32'h4000_0000;
      end
      if (!we && $urandom_range(3) == 0) begin
        addr[3:0] = 0;
        line = 1;
      end
      access(0, addr, we, $urandom, we ? 4'($urandom_range(15, 1)) : 4'd0, line);
      repeat ($urandom_range(3)) @(drive_ev);
    end
  endtask

  task automatic incoming_traffic(input int count);
    repeat (count) begin
      logic [31:0] addr = local_addr(3 + $urandom_range(2), $urandom_range(3), $urandom_range(3));
      logic        we = $urandom_range(1);
      if (we) in_writes++; else in_reads++;
      access(1, addr, we, $urandom, we ? 4'($urandom_range(15, 1)) : 4'd0, 1'b0);
      repeat ($urandom_range(4)) @(drive_ev);
    end
  endtask

  // --------------------------------------------------------------------------
  // Directed cases
  // --------------------------------------------------------------------------

  // The slice works on for one cycle after the pin falls, and requests and
  // responses of that cycle still count.
  task automatic uncore_reset(input int cycles);
    @(drive_ev);
    rst_ni = 1'b0;
    @(drive_ev);
    reset_epoch++;
    req_valid_i = 1'b0;
    in_valid_i  = 1'b0;
    waiting     = '{0, 0};
    repeat (cycles - 1) @(drive_ev);
    expect_word = mem;
    mem_acked.delete();
    rst_ni = 1'b1;
  endtask

  task automatic hit_and_miss();
    int reads;
    logic [31:0] addr = local_addr(9, 5, 2);
    reads = mem_reads;
    access(0, addr, 0, 0, 0, 0);
    check(mem_reads == reads + 1, "first read of a line misses");
    access(0, addr + 4, 0, 0, 0, 0);
    check(mem_reads == reads + 1, "second read of the line hits");
    access(0, addr, 1, 32'hCAFE_F00D, 4'b0110, 0);
    access(1, addr, 0, 0, 0, 0);
    check(mem_reads == reads + 1, "read after write hits with new data");
  endtask

  task automatic through_paths();
    logic [31:0] addr = remote_addr();
    @(drive_ev);
    #1;
    {req_valid_i, req_we_i, req_line_i, req_addr_i, req_wdata_i, req_wstrb_i} =
      {1'b1, 1'b0, 1'b0, addr, 32'h0, 4'h0};
    fwd_ready_i = 1'b0;
    #1;
    check(fwd_valid_o && fwd_addr_o == addr && !req_ready_o, "forward valid in the same cycle");
    req_addr_i = addr ^ 32'h100;
    #1;
    check(fwd_addr_o == (addr ^ 32'h100), "forward address follows without an edge");
    fwd_ready_i = 1'b1;
    #1;
    check(req_ready_o, "ready follows the hub without an edge");
    req_valid_i = 1'b0;
    fwd_ready_i = 1'b0;
    #1;
    check(!fwd_valid_o && !req_ready_o, "forward valid drops without an edge");
  endtask

  // A core reset while a request is owed: the response must be dropped and
  // req_ready_o held low until it has passed.
  task automatic core_reset_owed(input bit forwarded);
    logic [31:0] addr = forwarded ? remote_addr() : local_addr(12, 7, 1);
    logic [31:0] next = local_addr(13, 7, 0);
    int answer_before = forwarded ? fwd_answer_cycle : mem_answer_cycle;
    int answer_cycle, taken_cycle = 0;
    mem_latency_min = 12;
    mem_latency_max = 12;
    fwd_latency_min = 12;
    fwd_latency_max = 12;
    fork
      access(0, addr, 0, 0, 0, 0);
      begin
        while (!waiting[0]) @(drive_ev);
        repeat (2) @(drive_ev);
        core_rst_ni = 1'b0;
        waiting[0]  = 0;
        answered[0] = 1;
      end
    join
    repeat (3) @(drive_ev);
    core_rst_ni = 1'b1;
    mem_latency_min = 1;
    mem_latency_max = 6;
    fwd_latency_min = 1;
    fwd_latency_max = 6;

    // First cycle after the reset: present the next request at once.
    {req_valid_i, req_we_i, req_line_i, req_addr_i, req_wdata_i, req_wstrb_i} =
      {1'b1, 1'b0, 1'b0, next, 32'h0, 4'h0};
    want_we[0] = 0;
    want_addr[0] = next;
    answered[0] = 0;
    while (!taken_cycle) begin
      @(sample_ev);
      answer_cycle = forwarded ? fwd_answer_cycle : mem_answer_cycle;
      if (req_ready_o) begin
        taken_cycle = cycle;
        waiting[0] = 1;
      end
      @(drive_ev);
    end
    req_valid_i = 1'b0;
    while (!answered[0]) @(drive_ev);
    check(answer_cycle != answer_before && taken_cycle > answer_cycle,
          $sformatf("request after core reset taken at %0d, after the owed answer at %0d",
                    taken_cycle, answer_cycle));
  endtask

  task automatic first_cycle_after_uncore_reset();
    int reads;
    logic [31:0] addr = local_addr(9, 5, 1);
    access(0, addr, 0, 0, 0, 0);
    reads = mem_reads;
    access(0, addr, 0, 0, 0, 0);
    check(mem_reads == reads, "line cached before the reset");
    reads = mem_reads;
    fork
      uncore_reset(4);
      begin
        repeat (2) @(drive_ev);
        fork
          access(0, addr, 0, 0, 0, 0);
          access(1, local_addr(10, 5, 3), 0, 0, 0, 0);
        join
      end
    join
    check(mem_reads == reads + 2, "cache empty after the uncore reset");
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    rst_ni = 1'b0;
    core_rst_ni = 1'b0;
    req_valid_i = 1'b0;
    in_valid_i = 1'b0;
    repeat (4) @(drive_ev);
    rst_ni = 1'b1;
    core_rst_ni = 1'b1;

    hit_and_miss();
    through_paths();

    fork
      home_traffic(400);
      incoming_traffic(400);
    join

    // Uncore reset in the middle of traffic
    fork
      home_traffic(150);
      incoming_traffic(150);
      begin
        repeat (300) @(drive_ev);
        uncore_reset(5);
      end
    join

    core_reset_owed(0);
    core_reset_owed(1);
    first_cycle_after_uncore_reset();

    fork
      home_traffic(200);
      incoming_traffic(200);
    join

    repeat (20) @(drive_ev);
    foreach (expect_word[word])
      check(mem_word(word) == expect_word[word], $sformatf("memory word %h", word << 2));
    check(home_local_reads > 100 && home_local_writes > 100 && home_forwarded > 100 &&
          in_reads > 100 && in_writes > 100, "traffic mix");
    check(mem_reads < home_local_reads + in_reads, "some reads hit");

    $display("local reads %0d, local writes %0d, forwarded %0d, incoming %0d/%0d, refills %0d",
             home_local_reads, home_local_writes, home_forwarded, in_reads, in_writes, mem_reads);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1);
    $finish;
  end

  initial begin
    #2_000_000;
    check(0, "time-out");
    $display("%0d passed, %0d failed", passed, failed);
    $fatal(1);
  end

endmodule
