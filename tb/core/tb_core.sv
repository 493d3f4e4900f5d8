// ----------------------------------------------------------------------------
// tb_core.sv : core testbench with slice and memory model
// ----------------------------------------------------------------------------

module tb_core;

  // Bench registers and address map
  localparam logic [31:0] TOHOST     = 32'h8000_0000;
  localparam logic [31:0] ARM_RESET  = 32'h8000_0008;
  localparam logic [31:0] FLAG_NOMUL = 32'h8000_0010;
  localparam logic [31:0] HANG_ADDR  = 32'h9000_0100;
  localparam logic [31:0] STALL_ADDR = 32'h9000_0104;
  localparam int          RAM_WORDS  = 65536;
  localparam int          TIMEOUT    = 200000;


  parameter int MUL = 1;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         bench_uc_rst_n = 1'b0;
  logic         hang_rst_n;
  logic         uc_rst_n;
  logic         uc_phase = 1'b1;
  logic         half = 1'b0;

  logic         req_valid, req_ready, req_we, req_line;
  logic [31:0]  req_addr, req_wdata;
  logic [3:0]   req_wstrb;
  logic         rsp_valid, rsp_err;
  logic [127:0] rsp_data;
  logic [7:0]   sb_status;

  core #(.MUL(MUL)) u_dut (
    .clk         (clk),
    .rst_ni      (rst_n),
    .uc_rst_ni   (uc_rst_n),
    .uc_phase_i  (uc_phase),
    .hart_id_i   (2'd2),
    .req_valid_o (req_valid),
    .req_ready_i (req_ready),
    .req_we_o    (req_we),
    .req_line_o  (req_line),
    .req_addr_o  (req_addr),
    .req_wdata_o (req_wdata),
    .req_wstrb_o (req_wstrb),
    .rsp_valid_i (rsp_valid),
    .rsp_err_i   (rsp_err),
    .rsp_data_i  (rsp_data),
    .sb_irq_i    (sb_status[0]),
    .sb_status_o (sb_status)
  );

  always #5 clk = !clk;

  assign uc_rst_n = bench_uc_rst_n && hang_rst_n;

  // --------------------------------------------------------------------------
  // Memory and registers
  // --------------------------------------------------------------------------

  logic [31:0] ram [0:RAM_WORDS-1];
  logic [31:0] hub_regs [0:1023];
  logic [31:0] io_regs [0:255];

  function automatic logic in_ram(input logic [31:0] addr);
    return addr < RAM_WORDS * 4;
  endfunction

  function automatic logic decode_ok(input logic [31:0] addr);
    return in_ram(addr) || (addr >= 32'h8000_0000 && addr <= 32'h8000_0FFF) ||
           (addr >= 32'h9000_0000 && addr <= 32'h9FFF_FFFF);
  endfunction

  function automatic logic [31:0] read_word(input logic [31:0] addr);
    if (in_ram(addr))              return ram[addr[17:2]];
    else if (addr[31:28] == 4'h8)  return hub_regs[addr[11:2]];
    else                           return io_regs[addr[9:2]];
  endfunction

  task automatic write_word(input logic [31:0] addr, input logic [31:0] data,
                            input logic [3:0] strb);
    logic [31:0] word;
    word = read_word(addr);
    for (int i = 0; i < 4; i++)
      if (strb[i]) word[i*8 +: 8] = data[i*8 +: 8];
    if (in_ram(addr))             ram[addr[17:2]] = word;
    else if (addr[31:28] == 4'h8) hub_regs[addr[11:2]] = word;
    else                          io_regs[addr[9:2]] = word;
  endtask

  // --------------------------------------------------------------------------
  // Reset views and ages, counted in core cycles
  // --------------------------------------------------------------------------

  // The core's reset registers clear at the first rising edge that sees
  // their pins low and rise at the next uncore edge. The slice model keeps
  // the same view, as a slice sees a reset from the same edge on.
  logic rst_seen = 1'b0, uc_seen = 1'b0;
  logic views_set = 1'b0;

  always @(posedge clk)
    if (!rst_n)        rst_seen <= 1'b0;
    else if (uc_phase) rst_seen <= 1'b1;

  always @(posedge clk)
    if (!uc_rst_n)     uc_seen <= 1'b0;
    else if (uc_phase) uc_seen <= 1'b1;

  always @(posedge clk) begin
    if (views_set && (u_dut.run_q !== rst_seen || u_dut.uc_run_q !== uc_seen)) begin
      $display("ERROR: reset registers %b%b, expected %b%b",
               u_dut.run_q, u_dut.uc_run_q, rst_seen, uc_seen);
      errors++;
    end
    if (uc_phase) views_set <= 1'b1;
  end

  // A pin seen low at one rising edge has cleared its register by the next.
  // The pins change at falling edges, so the levels are compared at rising
  // ones.
  logic rst_low_q = 1'b0, uc_low_q = 1'b0;

  always @(posedge clk) begin
    if ((rst_low_q && u_dut.run_q !== 1'b0) || (uc_low_q && u_dut.uc_run_q !== 1'b0)) begin
      $display("ERROR: reset registers %b%b not cleared one edge after their pins",
               u_dut.run_q, u_dut.uc_run_q);
      errors++;
    end
    rst_low_q <= !rst_n;
    uc_low_q  <= !uc_rst_n;
  end

  int uc_age, rst_age;

  always @(posedge clk) begin
    uc_age  <= uc_seen ? uc_age + 1 : 0;
    rst_age <= rst_seen ? rst_age + 1 : 0;
  end

  // --------------------------------------------------------------------------
  // Slice model, acting at uncore edges
  // --------------------------------------------------------------------------

  int           errors;
  int           ready_percent;
  int           max_latency;
  logic         busy, hang, stray_due, stray_pending, stray_sent;
  int           delay;
  logic [127:0] pending_data;
  logic         pending_err;
  logic [31:0]  tohost;
  logic         done;
  int           arm_requests;
  int           uc_resets, first_takes;
  int           hang_wait, uc_hold;
  logic         verbose;

  // The slice outputs matter only at uncore edges, so the bench drives junk
  // on them in every core cycle that ends without one.
  logic         model_ready, model_valid, model_err;
  logic [127:0] model_data;
  logic         junk_ready, junk_valid, junk_err;
  logic [127:0] junk_data;

  always @(negedge clk) begin
    junk_ready = $urandom_range(1, 0);
    junk_valid = $urandom_range(1, 0);
    junk_err   = $urandom_range(1, 0);
    junk_data  = {$urandom, $urandom, $urandom, $urandom};
  end

  assign req_ready = uc_phase ? model_ready && !(req_valid && req_addr == STALL_ADDR)
                              : junk_ready;
  assign rsp_valid = uc_phase ? model_valid : junk_valid;
  assign rsp_err   = uc_phase ? model_err   : junk_err;
  assign rsp_data  = uc_phase ? model_data  : junk_data;

  always @(posedge clk) begin
    if (uc_phase) begin
      if (!uc_seen) begin
        model_ready <= 1'b0;
        model_valid <= 1'b0;
        busy      <= 1'b0;
        hang      <= 1'b0;
        stray_due     <= 1'b0;
        stray_pending <= 1'b0;
        stray_sent    <= 1'b0;
      end else if (!rst_seen) begin
        // The response owed to a core in reset is sent as a stray afterwards
        model_ready <= 1'b0;
        model_valid <= 1'b0;
        if (busy) begin
          stray_due     <= 1'b1;
          stray_pending <= 1'b1;
        end
        busy      <= 1'b0;
        hang      <= 1'b0;
      end else begin
        model_valid <= 1'b0;
        model_err   <= 1'b0;
        model_data  <= {4{32'hBAD0_BAD0}};

        // Strays go out in the first cycle after the core reset and again
        // while the first new request waits for ready.
        if (stray_due) begin
          model_valid <= 1'b1;
          model_data  <= {4{32'hDEAD_BEEF}};
          stray_due   <= 1'b0;
        end else if (stray_pending && req_valid) begin
          model_valid   <= 1'b1;
          model_data    <= {4{32'hFEED_FACE}};
          stray_pending <= 1'b0;
          stray_sent    <= 1'b1;
        end else if (busy && !hang) begin
          if (delay == 0) begin
            model_valid <= 1'b1;
            model_err   <= pending_err;
            model_data  <= pending_data;
            busy      <= 1'b0;
          end else begin
            delay <= delay - 1;
          end
        end

        if (req_valid && req_ready) begin
          if (uc_age <= 12 || rst_age <= 12) begin
            first_takes <= first_takes + 1;
            if (verbose) $display("  take at %08x, %0d cycles after uncore and %0d after core reset", req_addr, uc_age, rst_age);
          end
          if (busy) begin
            $display("ERROR: second request taken while one is outstanding");
            errors++;
          end
          busy         <= 1'b1;
          hang         <= 1'b0;
          delay        <= $urandom_range(max_latency, 0);
          pending_err  <= !decode_ok(req_addr) || (req_line && !in_ram(req_addr));
          pending_data <= {4{32'hBAD0_BAD0}};
          if (req_line && req_we) begin
            $display("ERROR: line write at %08x", req_addr);
            errors++;
          end
          if (req_addr == HANG_ADDR) begin
            hang <= 1'b1;
          end else if (req_we) begin
            if (decode_ok(req_addr)) write_word(req_addr, req_wdata, req_wstrb);
            if (req_addr == TOHOST) begin
              tohost = req_wdata;
              done   = 1'b1;
            end
            if (req_addr == ARM_RESET) arm_requests++;
          end else if (req_line) begin
            for (int i = 0; i < 4; i++)
              pending_data[i*32 +: 32] <= read_word({req_addr[31:4], 2'(i), 2'b00});
          end else begin
            for (int i = 0; i < 4; i++)
              pending_data[i*32 +: 32] <= (i == int'(req_addr[3:2])) ? read_word(req_addr)
                                                                      : 32'hBAD0_BAD0;
          end
        end

        // Ready early after either reset and after a stray, random otherwise
        if (stray_pending) begin
          model_ready <= 1'b0;
        end else if (uc_age <= 2 || rst_age <= 2 || stray_sent) begin
          model_ready <= 1'b1;
          stray_sent  <= 1'b0;
        end else begin
          model_ready <= ($urandom_range(99, 0) < ready_percent);
        end
      end
    end
  end

  // Uncore reset: a request to the hang address is never answered, one to
  // the stall address is never taken, and the uncore is reset under either
  // for twelve uncore cycles.
  always @(posedge clk) begin
    if (!bench_uc_rst_n) begin
      hang_rst_n <= 1'b1;
      hang_wait  <= 0;
      uc_hold    <= 0;
    end else if (uc_phase) begin
      if (!hang_rst_n) begin
        uc_hold <= uc_hold + 1;
        if (uc_hold == 11) hang_rst_n <= 1'b1;
      end else if (hang || (req_valid && req_addr == STALL_ADDR)) begin
        hang_wait <= hang_wait + 1;
        if (hang_wait == 6) begin
          hang_rst_n <= 1'b0;
          uc_resets  <= uc_resets + 1;
          hang_wait  <= 0;
          uc_hold    <= 0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Clock phase and protocol checks
  // --------------------------------------------------------------------------

  logic        held_valid;
  logic [69:0] held_fields;

  always @(posedge clk) begin
    uc_phase <= half ? !uc_phase : 1'b1;

    if (!rst_seen && req_valid) begin
      $display("ERROR: request offered during core reset");
      errors++;
    end
    if (!uc_seen && req_valid) begin
      $display("ERROR: request offered during uncore reset");
      errors++;
    end
    if (held_valid && rst_seen && uc_seen &&
        (!req_valid || held_fields != {req_we, req_line, req_addr, req_wdata, req_wstrb})) begin
      $display("ERROR: request changed before it was taken at %08x", req_addr);
      errors++;
    end
    held_valid  <= req_valid && !(req_ready && uc_phase);
    held_fields <= {req_we, req_line, req_addr, req_wdata, req_wstrb};
  end

  // --------------------------------------------------------------------------
  // Program runs
  // --------------------------------------------------------------------------

  task automatic reset_all(input logic use_half);
    @(negedge clk);
    half           = use_half;
    rst_n          = 1'b0;
    bench_uc_rst_n = 1'b0;
    repeat (4) @(negedge clk);
    bench_uc_rst_n = 1'b1;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
  endtask

  logic last_passed;

  task automatic run_program(input string name, input string hex, input logic use_half);
    logic passed;
    int start_errors, start_uc, start_first, handled, core_resets;
    int limit;
    for (int i = 0; i < RAM_WORDS; i++) ram[i] = 32'h0000_0000;
    for (int i = 0; i < 1024; i++) hub_regs[i] = 32'h0;
    for (int i = 0; i < 256; i++) io_regs[i] = 32'h1000_0000 + i;
    $readmemh(hex, ram);
    done         = 1'b0;
    tohost       = 32'h0;
    arm_requests = 0;
    handled      = 0;
    core_resets  = 0;
    start_errors = errors;
    start_uc     = uc_resets;
    start_first  = first_takes;
    reset_all(use_half);

    limit = 0;
    while (!done && limit < TIMEOUT) begin
      @(negedge clk);
      limit++;

      // Core reset in mid-traffic, while a response is owed
      if (arm_requests > handled && busy && !hang) begin
        handled++;
        rst_n = 1'b0;
        core_resets++;
        repeat (5) @(negedge clk);
        rst_n = 1'b1;
      end
    end

    passed = 1'b1;
    if (!done) begin
      $display("FAIL %s: time-out after %0d cycles, pc %08x", name, limit, u_dut.pc_f);
      passed = 1'b0;
    end else if (tohost != 32'd1) begin
      $display("FAIL %s: program reported %0d (check %0d)", name, tohost, tohost >> 1);
      passed = 1'b0;
    end
    if (errors != start_errors) begin
      $display("FAIL %s: %0d protocol errors", name, errors - start_errors);
      passed = 1'b0;
    end
    if (sb_status != 8'hA5) begin
      $display("FAIL %s: sb_status_o is %02x, expected a5", name, sb_status);
      passed = 1'b0;
    end
    if (name.substr(0, 10) == "core_muldiv" &&
        (hub_regs[FLAG_NOMUL[11:2]] == 32'h4D) != (MUL == 0)) begin
      $display("FAIL %s: multiply trap flag %0x with MUL=%0d", name,
               hub_regs[FLAG_NOMUL[11:2]], MUL);
      passed = 1'b0;
    end
    if (name.substr(0, 11) == "core_ucreset") begin
      if (uc_resets == start_uc) begin
        $display("FAIL %s: no uncore reset happened", name);
        passed = 1'b0;
      end
    end
    if (name.substr(0, 9) == "core_reset") begin
      if (core_resets == 0) begin
        $display("FAIL %s: no core reset happened", name);
        passed = 1'b0;
      end
    end
    if (first_takes - start_first < 1 + core_resets + uc_resets - start_uc) begin
      $display("FAIL %s: a reset was not followed by a request within twelve cycles", name);
      passed = 1'b0;
    end
    $display("%s %s (%s, %0d cycles, %0d core resets, %0d uncore resets, %0d takes right after a reset)",
             passed ? "PASS" : "FAIL", name, use_half ? "half" : "func", limit,
             core_resets, uc_resets - start_uc, first_takes - start_first);
    last_passed = passed;
  endtask

  initial begin
    string list_file, line, name, hex;
    string names[$], hexes[$];
    int    fd, seed, passes, fails;

    errors        = 0;
    uc_resets     = 0;
    first_takes   = 0;
    model_ready   = 1'b0;
    model_valid   = 1'b0;
    model_err     = 1'b0;
    model_data    = '0;
    ready_percent = 60;
    max_latency   = 5;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 60;
    if (!$value$plusargs("latency=%d", max_latency)) max_latency = 5;
    if (!$value$plusargs("list=%s", list_file)) begin
      $display("ERROR: no +list=FILE given");
      $display("0 passed, 1 failed");
      $fatal(1);
    end

    fd = $fopen(list_file, "r");
    if (fd == 0) begin
      $display("ERROR: cannot open %s", list_file);
      $display("0 passed, 1 failed");
      $fatal(1);
    end

    passes = 0;
    fails  = 0;
    while ($fgets(line, fd) != 0) begin
      if ($sscanf(line, "%s %s", name, hex) == 2) begin
        names.push_back(name);
        hexes.push_back(hex);
      end else begin
        $display("ERROR: unparsed list line: %s", line);
        fails = fails + 1;
      end
    end
    $fclose(fd);

    foreach (names[i]) begin
      run_program(names[i], hexes[i], 1'b0);
      if (last_passed) passes = passes + 1;
      else             fails = fails + 1;
      run_program(names[i], hexes[i], 1'b1);
      if (last_passed) passes = passes + 1;
      else             fails = fails + 1;
    end

    if (passes + fails == 0) fails = 1;
    $display("%0d passed, %0d failed", passes, fails);
    if (fails != 0) $fatal(1);
    $finish;
  end

endmodule
