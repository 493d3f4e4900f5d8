// ----------------------------------------------------------------------------
// chip_tb.sv : whole-chip testbench with protocol and reset checks
// ----------------------------------------------------------------------------

module chip_tb;

  import cluster_pkg::*;

`ifdef CLUSTER_R
  localparam int CORES  = 1;
  localparam int SLICES = 1;
`else
  localparam int CORES  = 4;
  localparam int SLICES = 4;
`endif

  localparam int PERIOD = 10;

  // ==========================================================================
  // Chip and models
  // ==========================================================================

  logic         clk_core = 1'b0;
  logic         rst_core_ni = 1'b1;
  logic         rst_uncore_ni = 1'b1;
  logic         half_sel = 1'b0;
  logic         uc_phase_o;

  logic         mem_req_valid_o, mem_req_ready_i, mem_req_we_o;
  logic [31:0]  mem_req_addr_o, mem_req_wdata_o;
  logic [3:0]   mem_req_wstrb_o;
  logic         mem_rsp_valid_i;
  logic [127:0] mem_rsp_data_i;

  logic         io_req_valid_o, io_req_ready_i, io_req_we_o;
  logic [31:0]  io_req_addr_o, io_req_wdata_o;
  logic [3:0]   io_req_wstrb_o;
  logic         io_rsp_valid_i;
  logic [31:0]  io_rsp_data_i;

`ifdef CLUSTER_R
  cluster_r dut (.*);
`else
  cluster_a2 dut (.*);
`endif

  always #(PERIOD / 2) clk_core = ~clk_core;

  chip_mem_model u_mem (
    .clk       (clk_core),
    .phase     (uc_phase_o),
    .rst_ni    (rst_uncore_ni),
    .req_valid (mem_req_valid_o),
    .req_ready (mem_req_ready_i),
    .req_we    (mem_req_we_o),
    .req_addr  (mem_req_addr_o),
    .req_wdata (mem_req_wdata_o),
    .req_wstrb (mem_req_wstrb_o),
    .rsp_valid (mem_rsp_valid_i),
    .rsp_data  (mem_rsp_data_i)
  );

  logic io_stall = 1'b0;

  chip_io_model #(
    .CORES (CORES)
  ) u_io (
    .clk       (clk_core),
    .phase     (uc_phase_o),
    .rst_ni    (rst_uncore_ni),
    .stall     (io_stall),
    .req_valid (io_req_valid_o),
    .req_ready (io_req_ready_i),
    .req_we    (io_req_we_o),
    .req_addr  (io_req_addr_o),
    .req_wdata (io_req_wdata_o),
    .req_wstrb (io_req_wstrb_o),
    .rsp_valid (io_rsp_valid_i),
    .rsp_data  (io_rsp_data_i)
  );

  // ==========================================================================
  // Settings and expectations
  // ==========================================================================

  string       test_name;
  string       reset_kind;
  int          timeout_cycles;
  int          reset_after;
  int          errors;
  longint      cycle;

  logic [31:0] expect_io [CORES][$];
  logic [31:0] expect_tohost [CORES];
  int          expect_cross;
  logic [31:0] cross_base;

  // State before the first reset edge is undefined, so checks wait for it
  logic armed = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR: %0d ns: %s", $time, message);
  endtask

  initial begin
    string path, kind;
    int    fd, hart;
    logic [31:0] value;
    int    half;

    if (!$value$plusargs("test=%s", test_name))          test_name      = "chip";
    if (!$value$plusargs("reset=%s", reset_kind))        reset_kind     = "none";
    if (!$value$plusargs("timeout=%d", timeout_cycles))  timeout_cycles = 100000;
    if (!$value$plusargs("reset_after=%d", reset_after)) reset_after    = 300;
    if (!$value$plusargs("half=%d", half))               half           = 0;
    half_sel = half[0];
    if (!(reset_kind inside {"none", "core", "uncore"})) begin
      $display("ERROR: unknown +reset=%s", reset_kind);
      $fatal(1);
    end

    expect_cross = 0;
    for (int c = 0; c < CORES; c++) expect_tohost[c] = 32'hx;
    if (!$value$plusargs("expect=%s", path)) begin
      $display("ERROR: no +expect file given");
      $fatal(1);
    end
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("ERROR: expect file %s not found", path);
      $fatal(1);
    end
    while ($fscanf(fd, "%s %d %h", kind, hart, value) == 3) begin
      if (kind == "cross") begin
        expect_cross = hart;
        cross_base   = value;
      end else if (hart < CORES && kind == "io") begin
        expect_io[hart].push_back(value);
      end else if (hart < CORES && kind == "tohost") begin
        expect_tohost[hart] = value;
      end
    end
    if (!$feof(fd)) begin
      $display("ERROR: unparsed line in %s", path);
      $fatal(1);
    end
    $fclose(fd);
  end

  // ==========================================================================
  // Reset views
  // ==========================================================================

  // Each side of a port is in reset while its own synchronized reset is low.
  // A core port also counts the other domain's reset as seen by either side.
  wire core_in_reset   = !dut.core_rst_n || !dut.uncore_rst_core_n ||
                         !dut.uncore_rst_n || !dut.core_rst_uc_n;
  wire uncore_in_reset = !dut.uncore_rst_n;
  wire chip_in_reset   = !dut.uncore_rst_n || !rst_uncore_ni;

  // ==========================================================================
  // Core ports, seen at core edges
  // ==========================================================================

  logic        outstanding [CORES];
  logic        pend_we [CORES], pend_line [CORES];
  logic [31:0] pend_addr [CORES], pend_wdata [CORES];
  logic [3:0]  pend_wstrb [CORES];
  longint      pend_time [CORES];
  int          core_takes [CORES], core_rsps [CORES];

  // Reset bookkeeping for the outcome checks
  longint      core_release_time, uncore_release_time, last_release_time;
  longint      core_assert_time, uncore_assert_time;
  logic        hit_by_uncore_reset [CORES];
  logic        await_first [CORES];
  logic        await_first_rsp [CORES];
  longint      first_request_delay [CORES];
  logic        core_reset_done, uncore_reset_done;

  // Refill times by line, cleared by an uncore reset
  longint      refill_time [int unsigned];

  // Mutual cross misses in flight
  int          cross_seen;
  logic        cross_counted [CORES];

  // Loads from the program's cross area only
  function automatic logic cross_read(input int c);
    return expect_cross > 0 && outstanding[c] && !pend_we[c] &&
           pend_addr[c] >= cross_base && pend_addr[c] < cross_base + 32'h100 &&
           int'(owner(pend_addr[c], SLICES)) == (c ^ 1);
  endfunction

  logic uc_reset_seen = 1'b0;

  always @(posedge clk_core) if (armed) begin
    cycle <= cycle + 1;
    uc_reset_seen <= !dut.uncore_rst_core_n;
    for (int c = 0; c < CORES; c++) begin
      logic take, answer;
      take   = dut.core_req_valid[c] && dut.core_req_ready[c] && dut.uc_phase;
      answer = dut.core_rsp_valid[c] && dut.uc_phase;

      // A request already presented may stay valid until the first edge at
      // which the core sees uc_rst_ni low, because the reset falls mid-cycle.
      if (dut.core_req_valid[c] && !dut.uncore_rst_core_n && uc_reset_seen)
        fail($sformatf("core %0d presents a request while uc_rst_ni is low", c));

      if (take) begin
        core_takes[c]++;
        if (core_in_reset)
          fail($sformatf("core %0d request taken in reset", c));
        if (outstanding[c])
          fail($sformatf("core %0d second request taken before a response", c));
        outstanding[c] = 1'b1;
        pend_we[c]     = dut.core_req_we[c];
        pend_line[c]   = dut.core_req_line[c];
        pend_addr[c]   = dut.core_req_addr[c];
        pend_wdata[c]  = dut.core_req_wdata[c];
        pend_wstrb[c]  = dut.core_req_wstrb[c];
        pend_time[c]   = $time;
        cross_counted[c] = 1'b0;
      end

      if (answer) begin
        core_rsps[c]++;
        if (core_in_reset)
          fail($sformatf("core %0d response delivered in reset", c));
        if (!outstanding[c] && !take)
          fail($sformatf("core %0d response without a request", c));
        else if (!dut.core_rsp_err[c])
          check_response(c);
        if (await_first_rsp[c]) begin
          await_first_rsp[c] = 1'b0;
          if (dut.core_rsp_err[c])
            fail($sformatf("core %0d first access after reset ended with an error", c));
        end
        outstanding[c] = 1'b0;
      end
    end

    // Cross misses: both partners waiting on each other's slice at once
    for (int c = 0; c + 1 < CORES; c += 2)
      if (cross_read(c) && cross_read(c + 1) && !cross_counted[c]) begin
        cross_seen++;
        cross_counted[c]     = 1'b1;
        cross_counted[c + 1] = 1'b1;
      end
  end

  task automatic check_response(input int c);
    logic [31:0] line_index;
    line_index = pend_addr[c] >> 4;
    if (!is_cacheable(pend_addr[c]))
      return;

    // A write is acknowledged only once memory holds it
    if (pend_we[c]) begin
      logic [31:0] word;
      word = u_mem.peek(pend_addr[c]);
      for (int b = 0; b < 4; b++)
        if (pend_wstrb[c][b] && word[b*8 +: 8] != pend_wdata[c][b*8 +: 8])
          fail($sformatf("core %0d write %08h acknowledged before memory took it",
                         c, pend_addr[c]));
      return;
    end

    // A read is served from a line refilled since the last uncore reset
    if (!refill_time.exists(line_index))
      fail($sformatf("core %0d read %08h served without a refill since reset", c, pend_addr[c]));
    else begin
      logic [127:0] expected;
      for (int w = 0; w < 4; w++)
        expected[w*32 +: 32] = u_mem.peek({pend_addr[c][31:4], 4'h0} + 32'(4 * w));
      if (pend_line[c] && dut.core_rsp_data[c] != expected)
        fail($sformatf("core %0d line %08h data %032h, memory holds %032h",
                       c, pend_addr[c], dut.core_rsp_data[c], expected));
    end

    if (cross_counted[c] && refill_time[line_index] < pend_time[c])
      fail($sformatf("core %0d cross read %08h did not miss", c, pend_addr[c]));
  endtask

  // Requests abandoned by a reset
  always @(negedge dut.core_rst_n)
    for (int c = 0; c < CORES; c++) begin
      owed_forward[c] = outstanding[c] && fwd_pending[c];
      outstanding[c]  = 1'b0;
    end

  always @(negedge dut.uncore_rst_core_n) begin
    for (int c = 0; c < CORES; c++) begin
      hit_by_uncore_reset[c] = outstanding[c] || dut.core_req_valid[c];
      outstanding[c] = 1'b0;
    end
  end

  // First access after each reset
  always @(posedge dut.core_rst_n) begin
    core_release_time = $time;
    for (int c = 0; c < CORES; c++) begin
      await_first[c]         = 1'b1;
      first_request_delay[c] = -1;
    end
  end

  always @(posedge dut.uncore_rst_core_n) begin
    uncore_release_time = $time;
    for (int c = 0; c < CORES; c++) begin
      await_first[c]         = 1'b1;
      first_request_delay[c] = -1;
    end
  end

  always @(posedge clk_core) begin
    for (int c = 0; c < CORES; c++)
      if (await_first[c] && dut.core_req_valid[c] && dut.core_rst_n && dut.uncore_rst_core_n) begin
        await_first[c] = 1'b0;
        first_request_delay[c] = ($time - (core_release_time > uncore_release_time ?
                                           core_release_time : uncore_release_time)) / PERIOD - 1;
        await_first_rsp[c] = 1'b1;
        if (core_release_time >= uncore_release_time &&
            (dut.core_req_addr[c] != 32'h0 || !dut.core_req_line[c] || dut.core_req_we[c]))
          fail($sformatf("core %0d restarted with a request to %08h, not the reset vector",
                         c, dut.core_req_addr[c]));
      end
  end

  // ==========================================================================
  // Uncore ports, seen at uncore edges
  // ==========================================================================

  int     slice_takes [CORES], slice_rsps [CORES];
  logic   owed_forward [CORES];
  logic   fwd_pending [SLICES];
  logic   in_pending [SLICES];
  int     in_served_in_core_reset;
  longint slice_core_release_time;
  longint owed_response_time;
  int     in_taken_in_core_reset;
  logic [31:0] tohost [CORES];
  longint tohost_time [CORES];
  longint io_fwd_time [CORES][$];

  always @(posedge dut.clk_uncore) if (armed) begin
    for (int c = 0; c < CORES; c++) begin
      if (dut.core_req_valid[c] && dut.core_req_ready[c]) slice_takes[c]++;
      if (dut.core_rsp_valid[c]) slice_rsps[c]++;

      // A discarded forwarded response blocks new requests until it passes
      if (owed_forward[c] && dut.core_req_valid[c] && dut.core_req_ready[c])
        fail($sformatf("slice %0d took a request before the discarded response passed", c));
      if (dut.fwd_rsp_valid[c]) owed_forward[c] = 1'b0;
    end

    for (int s = 0; s < SLICES; s++) begin
      if (dut.fwd_valid[s] && dut.fwd_ready[s]) begin
        if (uncore_in_reset) fail($sformatf("slice %0d forward request taken in reset", s));
        if (fwd_pending[s])  fail($sformatf("slice %0d second forward request", s));
        fwd_pending[s] = 1'b1;
        if (dut.fwd_we[s] && dut.fwd_addr[s] >= HUB_BASE &&
            dut.fwd_addr[s] < HUB_BASE + 32'(16 * CORES) && dut.fwd_addr[s][3:0] == 4'h0) begin
          tohost[dut.fwd_addr[s][7:4]]      = dut.fwd_wdata[s];
          tohost_time[dut.fwd_addr[s][7:4]] = $time;
        end
        for (int c = 0; c < CORES; c++)
          if (dut.fwd_we[s] && dut.fwd_addr[s] == IO_BASE + 32'(256 * c))
            io_fwd_time[c].push_back($time);
      end
      if (dut.fwd_rsp_valid[s]) begin
        if (s == 0 && owed_response_time < 0 && core_assert_time > 0)
          owed_response_time = $time;
        if (uncore_in_reset) fail($sformatf("slice %0d forward response in reset", s));
        if (!fwd_pending[s]) fail($sformatf("slice %0d forward response without a request", s));
        fwd_pending[s] = 1'b0;
      end

      if (dut.in_valid[s] && dut.in_ready[s]) begin
        if (uncore_in_reset) fail($sformatf("slice %0d incoming request taken in reset", s));
        if (in_pending[s])   fail($sformatf("slice %0d second incoming request", s));
        in_pending[s] = 1'b1;
        if (!dut.core_rst_uc_n) in_taken_in_core_reset++;
      end
      if (dut.in_rsp_valid[s]) begin
        if (uncore_in_reset) fail($sformatf("slice %0d incoming response in reset", s));
        if (!in_pending[s])  fail($sformatf("slice %0d incoming response without a request", s));
        in_pending[s] = 1'b0;
        if (!dut.core_rst_uc_n) in_served_in_core_reset++;
      end

      if (dut.mem_valid[s] && dut.mem_ready[s] && uncore_in_reset)
        fail($sformatf("slice %0d memory request taken in reset", s));
      if (dut.mem_rsp_valid[s] && uncore_in_reset)
        fail($sformatf("slice %0d memory response in reset", s));
    end
  end

  always @(posedge dut.core_rst_uc_n)
    slice_core_release_time = $time;

  always @(negedge dut.uncore_rst_n) begin
    for (int s = 0; s < SLICES; s++) begin
      fwd_pending[s] = 1'b0;
      in_pending[s]  = 1'b0;
    end
    for (int c = 0; c < CORES; c++) owed_forward[c] = 1'b0;
  end

  // ==========================================================================
  // Chip ports, seen at the models' edges
  // ==========================================================================

  int chip_mem_takes, chip_mem_rsps, hub_mem_takes, hub_mem_rsps;
  int chip_io_takes, chip_io_rsps, hub_io_takes, hub_io_rsps;

  always @(posedge clk_core) if (armed) begin
    if (!rst_uncore_ni)
      refill_time.delete();
    if (uc_phase_o) begin
      if (mem_req_valid_o && mem_req_ready_i) begin
        chip_mem_takes++;
        if (chip_in_reset) fail("memory port request taken in reset");
        if (!mem_req_we_o) refill_time[mem_req_addr_o >> 4] = $time;
      end
      if (mem_rsp_valid_i) begin
        chip_mem_rsps++;
        if (chip_in_reset) fail("memory port response in reset");
      end
      if (io_req_valid_o && io_req_ready_i) begin
        chip_io_takes++;
        if (chip_in_reset) fail("I/O port request taken in reset");
      end
      if (io_rsp_valid_i) begin
        chip_io_rsps++;
        if (chip_in_reset) fail("I/O port response in reset");
      end
    end
  end

  always @(posedge dut.clk_uncore) if (armed) begin
    if (mem_req_valid_o && mem_req_ready_i) hub_mem_takes++;
    if (mem_rsp_valid_i)                    hub_mem_rsps++;
    if (io_req_valid_o && io_req_ready_i)   hub_io_takes++;
    if (io_rsp_valid_i)                     hub_io_rsps++;
  end

  // ==========================================================================
  // Transfer counts on both sides of every clock boundary
  // ==========================================================================

  // A core or model edge without a matching uncore edge would take a request
  // twice or see a response twice, so the counts must agree after every edge.
  always @(negedge clk_core) if (armed) begin
    for (int c = 0; c < CORES; c++) begin
      if (core_takes[c] != slice_takes[c])
        fail($sformatf("core %0d requests taken %0d times by the core, %0d by the slice",
                       c, core_takes[c], slice_takes[c]));
      if (core_rsps[c] != slice_rsps[c])
        fail($sformatf("core %0d responses seen %0d times by the core, %0d sent",
                       c, core_rsps[c], slice_rsps[c]));
      core_takes[c] = slice_takes[c];
      core_rsps[c]  = slice_rsps[c];
    end
    if (chip_mem_takes != hub_mem_takes || chip_mem_rsps != hub_mem_rsps)
      fail("memory port transfers counted differently by the model and the hub");
    if (chip_io_takes != hub_io_takes || chip_io_rsps != hub_io_rsps)
      fail("I/O port transfers counted differently by the model and the hub");
    chip_mem_takes = hub_mem_takes;
    chip_mem_rsps  = hub_mem_rsps;
    chip_io_takes  = hub_io_takes;
    chip_io_rsps   = hub_io_rsps;
  end

  // ==========================================================================
  // Port levels in reset
  // ==========================================================================

  // A port whose logic is in reset drives its valid and ready low. Levels
  // are sampled mid-cycle, after the asynchronous reset edge has settled.
  always @(negedge clk_core) if (armed) begin
    for (int c = 0; c < CORES; c++) begin
      if (!dut.core_rst_n && dut.core_req_valid[c])
        fail($sformatf("core %0d request valid in core reset", c));
      if ((!dut.uncore_rst_n || !dut.core_rst_uc_n) && dut.core_req_ready[c])
        fail($sformatf("slice %0d ready to its core in reset", c));
      if ((!dut.uncore_rst_n || !dut.core_rst_uc_n) && dut.core_rsp_valid[c])
        fail($sformatf("slice %0d response to its core in reset", c));
    end
    if (!dut.uncore_rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        if (dut.fwd_valid[s] || dut.fwd_ready[s] || dut.fwd_rsp_valid[s])
          fail($sformatf("slice %0d forward channel active in uncore reset", s));
        if (dut.in_valid[s] || dut.in_ready[s] || dut.in_rsp_valid[s])
          fail($sformatf("slice %0d incoming channel active in uncore reset", s));
        if (dut.mem_valid[s] || dut.mem_ready[s] || dut.mem_rsp_valid[s])
          fail($sformatf("slice %0d memory channel active in uncore reset", s));
      end
      if (mem_req_valid_o || io_req_valid_o)
        fail("chip port request valid in uncore reset");
    end
    if (!rst_uncore_ni && (mem_req_ready_i || mem_rsp_valid_i || io_req_ready_i || io_rsp_valid_i))
      fail("chip port model active in uncore reset");
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  function automatic int busy_cores();
    int count = 0;
    for (int c = 0; c < CORES; c++) if (outstanding[c]) count++;
    return count;
  endfunction

  initial begin
    int hold;
    errors = 0;
    cycle  = 0;
    cross_seen = 0;
    in_taken_in_core_reset  = 0;
    in_served_in_core_reset = 0;
    {chip_mem_takes, chip_mem_rsps, hub_mem_takes, hub_mem_rsps} = '0;
    {chip_io_takes, chip_io_rsps, hub_io_takes, hub_io_rsps} = '0;
    for (int s = 0; s < SLICES; s++) begin
      fwd_pending[s] = 1'b0;
      in_pending[s]  = 1'b0;
    end
    core_reset_done   = 1'b0;
    uncore_reset_done = 1'b0;
    core_release_time = 0;
    core_assert_time = 0;
    owed_response_time = -1;
    slice_core_release_time = 0;
    uncore_release_time = 0;
    last_release_time = 0;
    for (int c = 0; c < CORES; c++) begin
      {core_takes[c], core_rsps[c], slice_takes[c], slice_rsps[c]} = '0;
      owed_forward[c] = 1'b0;
      cross_counted[c] = 1'b0;
      outstanding[c] = 1'b0;
      await_first[c] = 1'b0;
      await_first_rsp[c] = 1'b0;
      hit_by_uncore_reset[c] = 1'b0;
      tohost[c] = 32'h0;
      tohost_time[c] = -1;
    end

    // The asynchronous resets need a falling edge to act before the first
    // clock edge, so both pins start high for one nanosecond.
    #1;
    rst_core_ni   = 1'b0;
    rst_uncore_ni = 1'b0;
    armed         = 1'b1;
    repeat (6) @(posedge clk_core);
    #3 rst_uncore_ni = 1'b1;
    #4 rst_core_ni   = 1'b1;
    last_release_time = $time;

    // Core reset alone, with core 0 owed an I/O response. The response is
    // held back so that it reaches slice 0 in the first cycle after the
    // slice leaves core reset, which is when a slice that forgets the owed
    // response would pass it on.
    if (reset_kind == "core") begin
      wait (cycle >= reset_after);
      @(negedge clk_core);
      while (!(fwd_pending[0] && outstanding[0] && u_io.busy && !u_io.rsp_valid &&
               u_io.pending_addr == pend_addr[0]))
        @(negedge clk_core);
      rst_core_ni = 1'b0;
      io_stall    = 1'b1;
      core_assert_time = $time;
      hold = $urandom_range(12, 4);
      repeat (hold) @(posedge clk_core);
      @(negedge clk_core);
      while (!(uc_phase_o && u_io.countdown == 0)) @(negedge clk_core);
      rst_core_ni = 1'b1;
      io_stall    = 1'b0;
      last_release_time = $time;
      $display("core reset: asserted for %0d cycles at cycle %0d", hold, cycle);
      wait (dut.core_rst_n && dut.core_rst_uc_n);
      core_reset_done = 1'b1;
    end

    // Uncore reset alone, with core requests and a memory read in flight
    if (reset_kind == "uncore") begin
      wait (cycle >= reset_after);
      while (!(u_mem.busy && busy_cores() >= (CORES > 1 ? 2 : 1))) @(posedge clk_core);
      #3 rst_uncore_ni = 1'b0;
      uncore_assert_time = $time;
      hold = $urandom_range(12, 4);
      repeat (hold) @(posedge clk_core);
      #6 rst_uncore_ni = 1'b1;
      last_release_time = $time;
      $display("uncore reset: asserted for %0d cycles at cycle %0d", hold, cycle);
      wait (dut.uncore_rst_n && dut.uncore_rst_core_n);
      uncore_reset_done = 1'b1;
    end

    // Run until every hart has reported after the last reset
    forever begin
      logic all_done;
      @(posedge clk_core);
      all_done = 1'b1;
      for (int c = 0; c < CORES; c++)
        if (tohost_time[c] < last_release_time) all_done = 1'b0;
      if (all_done) break;
      if (cycle >= timeout_cycles) begin
        fail($sformatf("time-out after %0d cycles", cycle));
        break;
      end
    end
    repeat (200) @(posedge clk_core);
    finish_checks();
  end

  // Watchdog over every phase of the stimulus
  initial begin
    wait (cycle >= timeout_cycles + 1000);
    fail($sformatf("time-out after %0d cycles", cycle));
    finish_checks();
  end

  // ==========================================================================
  // Final checks
  // ==========================================================================

  task automatic finish_checks();
    for (int c = 0; c < CORES; c++) begin
      if (tohost[c] !== expect_tohost[c])
        fail($sformatf("hart %0d tohost %08h, expected %08h", c, tohost[c], expect_tohost[c]));
      check_trace(c);
    end

    if (reset_kind == "core") begin
      if (!core_reset_done) fail("core reset never happened");
      for (int c = 0; c < CORES; c++)
        $display("core reset: hart %0d first request in cycle %0d after the reset ended", c,
                 first_request_delay[c]);
      check_first_cycle("core");
      $display("core reset: %0d incoming requests taken and %0d served during the core reset",
               in_taken_in_core_reset, in_served_in_core_reset);

      // The slice samples core_rst_ni high for the first time one uncore
      // edge after it rises, and the owed response must be there then.
      if (owed_response_time < 0)
        fail("core reset: the owed response never reached slice 0");
      else if (owed_response_time != slice_core_release_time +
                                     (half_sel ? 2 * PERIOD : PERIOD))
        fail($sformatf("core reset: owed response at %0d ns, slice left core reset at %0d ns",
                       owed_response_time, slice_core_release_time));
      else
        $display("core reset: owed response reached slice 0 in its first cycle after core reset");
    end
    if (reset_kind == "uncore") begin
      if (!uncore_reset_done) fail("uncore reset never happened");
      for (int c = 0; c < CORES; c++)
        if (hit_by_uncore_reset[c])
          $display("uncore reset: hart %0d had a request pending, next request in cycle %0d after the reset ended",
                   c, first_request_delay[c]);
        else
          $display("uncore reset: hart %0d was idle, next request in cycle %0d after the reset ended",
                   c, first_request_delay[c]);
      check_first_cycle("uncore");
    end
    if (expect_cross > 0) begin
      if (CORES < 2)
        $display("cross: one core, no partner slice to miss on");
      else if (cross_seen < expect_cross * (CORES / 2))
        fail($sformatf("cross: %0d mutual misses in flight, expected %0d", cross_seen,
                       expect_cross * (CORES / 2)));
      else
        $display("cross: %0d mutual misses in flight at once", cross_seen);
    end
    if (u_mem.errors != 0) fail("memory model saw bad requests");

    $display("%s: %0d cycles, %0d memory reads, %0d memory writes, %0d I/O writes",
             test_name, cycle, u_mem.reads, u_mem.writes, u_io.trace_data.size());
    if (errors == 0) begin
      $display("TEST %s PASSED", test_name);
      $finish;
    end else begin
      $display("TEST %s FAILED (%0d errors)", test_name, errors);
      $fatal(1);
    end
  endtask

  // The synchronized reset rises just after a core edge, the logic sees it
  // high at the next edge, and a registered request made there is cycle 1.
  task automatic check_first_cycle(input string kind);
    longint earliest = -1;
    for (int c = 0; c < CORES; c++)
      if (first_request_delay[c] >= 0 && (earliest < 0 || first_request_delay[c] < earliest))
        earliest = first_request_delay[c];
    if (earliest != 1)
      fail($sformatf("%s reset: no request in the first cycle after the reset ended", kind));
  endtask

  // A trap record splits the trace: what came before must be a prefix of the
  // expected values and what follows must be all of them. A core reset splits
  // it the same way at the time the core issued each write.
  task automatic check_trace(input int c);
    logic [31:0] earlier [$];
    logic [31:0] later [$];
    int traps = 0;
    int values = 0;
    for (int i = 0; i < u_io.trace_data.size(); i++) begin
      logic [31:0] addr;
      addr = u_io.trace_addr[i];
      if (addr[31:8] != 24'(IO_BASE[31:8] + 32'(c))) continue;
      if (addr[7:0] == 8'h04) begin
        traps++;
        if (!(u_io.trace_data[i] inside {32'd1, 32'd5, 32'd7}))
          fail($sformatf("hart %0d trapped with cause %0d", c, u_io.trace_data[i]));
        if (reset_kind != "uncore")
          fail($sformatf("hart %0d trapped without an uncore reset", c));
        earlier = later;
        later.delete();
      end else if (addr[7:0] == 8'h00) begin
        if (reset_kind == "core" && values < io_fwd_time[c].size() &&
            io_fwd_time[c][values] < core_assert_time)
          earlier.push_back(u_io.trace_data[i]);
        else
          later.push_back(u_io.trace_data[i]);
        values++;
      end else begin
        fail($sformatf("hart %0d wrote I/O address %08h", c, addr));
      end
    end

    if (reset_kind == "uncore" && hit_by_uncore_reset[c] && traps != 1)
      fail($sformatf("hart %0d had a request pending at the uncore reset but logged %0d traps",
                     c, traps));
    if (reset_kind == "uncore" && !hit_by_uncore_reset[c] && traps != 0)
      fail($sformatf("hart %0d was idle at the uncore reset but logged %0d traps", c, traps));

    if (earlier.size() > expect_io[c].size())
      fail($sformatf("hart %0d logged %0d values before the reset", c, earlier.size()));
    else
      for (int i = 0; i < earlier.size(); i++)
        if (earlier[i] != expect_io[c][i])
          fail($sformatf("hart %0d value %0d before the reset %08h, expected %08h", c, i,
                         earlier[i], expect_io[c][i]));

    if (later.size() != expect_io[c].size())
      fail($sformatf("hart %0d logged %0d values, expected %0d", c, later.size(),
                     expect_io[c].size()));
    else
      for (int i = 0; i < later.size(); i++)
        if (later[i] != expect_io[c][i])
          fail($sformatf("hart %0d value %0d is %08h, expected %08h", c, i, later[i],
                         expect_io[c][i]));
  endtask

endmodule
