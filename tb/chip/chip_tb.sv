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
  logic         uc_clk_o;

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

  // The outside memory is reset with the uncore, except in the late reply
  // test, where it keeps its reply across the uncore reset.
  logic mem_rst_n;
  logic mem_stall = 1'b0;
  logic late_reply;

  assign mem_rst_n = late_reply ? 1'b1 : rst_uncore_ni;

  // In the chip reset test both devices come out of reset ready, so a stale
  // valid at the first uncore edge after the reset would be taken.
  logic ready_reset;

  chip_mem_model u_mem (
    .clk         (uc_clk_o),
    .rst_ni      (mem_rst_n),
    .ready_reset (ready_reset),
    .stall       (mem_stall),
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
    .clk         (uc_clk_o),
    .rst_ni      (rst_uncore_ni),
    .ready_reset (ready_reset),
    .stall       (io_stall),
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

  // In half mode the first uncore edge comes only after a reset pin rises,
  // because the divider is held while both are low. Edge checks wait for it.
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
    late_reply  = $test$plusargs("late_reply");
    ready_reset = reset_kind == "chip";
    half_sel    = half[0];
    if (!(reset_kind inside {"none", "core", "uncore", "chip"})) begin
      $display("ERROR: unknown +reset=%s", reset_kind);
      $fatal(1);
    end
    if (late_reply && reset_kind != "uncore") begin
      $display("ERROR: +late_reply needs +reset=uncore");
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

  // Every master registers its reset pins once more. A register clears at
  // the first edge that sees its synchronizer output low and rises at the
  // next loading edge that sees it high, and a core loads 1 only at uncore
  // edges. The views below are these registers, checked against the
  // synchronizers at every edge and mid-cycle.
  wire core_rst_seen   = dut.u_core0.run_q;
  wire core_uc_seen    = dut.u_core0.uc_run_q;
  wire slice_rst_seen  = dut.u_slice0.run_q;
  wire slice_core_seen = dut.u_slice0.core_run_q;
  wire hub_rst_seen    = dut.u_hub.run_q;

  // Each side of a port is in reset while its own view is low. A core port
  // also counts the other domain's reset as seen by either side.
  wire core_in_reset   = !core_rst_seen || !core_uc_seen || !slice_rst_seen || !slice_core_seen;
  wire uncore_in_reset = !slice_rst_seen || !hub_rst_seen;

  // Reset registers of the other instances
`ifdef CLUSTER_R
  wire views_agree = 1'b1;
`else
  wire views_agree =
    {dut.u_core1.run_q, dut.u_core2.run_q, dut.u_core3.run_q} == {3{core_rst_seen}} &&
    {dut.u_core1.uc_run_q, dut.u_core2.uc_run_q, dut.u_core3.uc_run_q} == {3{core_uc_seen}} &&
    {dut.u_slice1.run_q, dut.u_slice2.run_q, dut.u_slice3.run_q} == {3{slice_rst_seen}} &&
    {dut.u_slice1.core_run_q, dut.u_slice2.core_run_q, dut.u_slice3.core_run_q} ==
      {3{slice_core_seen}};
`endif

  // Request register of each core's port, before its reset gating
  logic [CORES-1:0] bus_valid_q;

  assign bus_valid_q[0] = dut.u_core0.u_bus.valid_q;
`ifndef CLUSTER_R
  assign bus_valid_q[1] = dut.u_core1.u_bus.valid_q;
  assign bus_valid_q[2] = dut.u_core2.u_bus.valid_q;
  assign bus_valid_q[3] = dut.u_core3.u_bus.valid_q;
`endif

  // Expected register contents, from the synchronizer outputs seen at the
  // master's previous edge
  logic [1:0] core_expect, uncore_expect;
  logic       core_expect_set = 1'b0, uncore_expect_set = 1'b0;
  int         latency_checks = 0;

  always @(posedge clk_core) if (armed) begin
    logic [1:0] sync;
    sync = {dut.core_rst_n, dut.uncore_rst_core_n};
    if (core_expect_set) begin
      latency_checks++;
      if ({core_rst_seen, core_uc_seen} !== core_expect)
        fail($sformatf("core reset registers %b%b, expected %b",
                       core_rst_seen, core_uc_seen, core_expect));
    end
    if (dut.uc_phase) begin
      core_expect     = sync;
      core_expect_set = 1'b1;
    end else begin
      core_expect     = core_expect & sync;
    end
  end

  always @(posedge dut.clk_uncore) if (armed) begin
    if (uncore_expect_set) begin
      latency_checks++;
      if ({slice_rst_seen, slice_core_seen} !== uncore_expect || hub_rst_seen !== uncore_expect[1])
        fail($sformatf("slice and hub reset registers %b%b%b, expected %b",
                       slice_rst_seen, slice_core_seen, hub_rst_seen, uncore_expect));
    end
    uncore_expect     = {dut.uncore_rst_n, dut.core_rst_uc_n};
    uncore_expect_set = 1'b1;
  end

  always @(negedge clk_core) if (armed && !views_agree)
    fail("reset registers differ between instances of a master");

  // ==========================================================================
  // Core ports, seen at core edges
  // ==========================================================================

  logic        outstanding [CORES];
  logic        pend_we [CORES], pend_line [CORES];
  logic [31:0] pend_addr [CORES], pend_wdata [CORES];
  logic [3:0]  pend_wstrb [CORES];
  longint      pend_time [CORES];
  int          core_takes [CORES], core_rsps [CORES], core_dropped [CORES];

  // Reset bookkeeping for the outcome checks
  longint      core_release_time, uncore_release_time, last_release_time;
  longint      core_assert_time, uncore_assert_time, core_entry_time;
  logic        hit_by_uncore_reset [CORES];
  logic        await_first [CORES];
  logic        await_first_rsp [CORES];
  longint      first_request_delay [CORES];
  logic        core_reset_done, uncore_reset_done, chip_reset_done;
  longint      chip_assert_time;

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

  always @(posedge clk_core) if (armed) begin
    cycle <= cycle + 1;
    for (int c = 0; c < CORES; c++) begin
      logic take, answer;
      take   = dut.core_req_valid[c] && dut.core_req_ready[c] && dut.uc_phase;
      answer = dut.core_rsp_valid[c] && dut.uc_phase;

      if (dut.core_req_valid[c] && !core_uc_seen)
        fail($sformatf("core %0d presents a request while it sees the uncore in reset", c));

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

      // A reset of one domain reaches the core and its slice through their
      // own synchronizers, which can assert up to an uncore cycle apart. A
      // response that the slice sends after the core's view fell is dropped
      // by the core's logic.
      if (answer) begin
        core_rsps[c]++;
        if (!slice_rst_seen || !slice_core_seen)
          fail($sformatf("core %0d response delivered in reset", c));
        else if (!core_rst_seen || !core_uc_seen)
          core_dropped[c]++;
        else if (!outstanding[c] && !take)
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

  // Requests abandoned by a reset. A transfer at the edge where the views
  // fall still counts, so the views, not the synchronizers, end them.
  always @(negedge core_rst_seen) begin
    core_entry_time = $time;
    for (int c = 0; c < CORES; c++) begin
      owed_forward[c] = outstanding[c] && fwd_pending[c];
      outstanding[c]  = 1'b0;
    end
  end

  // A core that started a request at that edge ends it with an error too
  always @(negedge core_uc_seen) begin
    for (int c = 0; c < CORES; c++) begin
      hit_by_uncore_reset[c] = outstanding[c] || bus_valid_q[c];
      outstanding[c] = 1'b0;
    end
  end

  // First access after each reset
  always @(posedge core_rst_seen) begin
    core_release_time = $time;
    for (int c = 0; c < CORES; c++) begin
      await_first[c]         = 1'b1;
      first_request_delay[c] = -1;
    end
  end

  always @(posedge core_uc_seen) begin
    uncore_release_time = $time;
    for (int c = 0; c < CORES; c++) begin
      await_first[c]         = 1'b1;
      first_request_delay[c] = -1;
    end
  end

  always @(posedge clk_core) begin
    for (int c = 0; c < CORES; c++)
      if (await_first[c] && dut.core_req_valid[c] && core_rst_seen && core_uc_seen) begin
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
        if (!slice_core_seen) in_taken_in_core_reset++;
      end
      if (dut.in_rsp_valid[s]) begin
        if (uncore_in_reset) fail($sformatf("slice %0d incoming response in reset", s));
        if (!in_pending[s])  fail($sformatf("slice %0d incoming response without a request", s));
        in_pending[s] = 1'b0;
        if (!slice_core_seen) in_served_in_core_reset++;
      end

      if (dut.mem_valid[s] && dut.mem_ready[s] && uncore_in_reset)
        fail($sformatf("slice %0d memory request taken in reset", s));
      if (dut.mem_rsp_valid[s] && uncore_in_reset)
        fail($sformatf("slice %0d memory response in reset", s));
    end
  end

  always @(posedge slice_core_seen)
    slice_core_release_time = $time;

  always @(negedge hub_rst_seen) begin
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

  // Requests held by the outside devices. Those held when the hub entered
  // reset were cancelled, and their replies must be dropped.
  logic   mem_held [$];
  int     io_held;
  logic   reply_due, reply_cancelled;
  logic [127:0] reply_data;
  int     late_replies, late_replies_waiting;

  always @(negedge hub_rst_seen)
    foreach (mem_held[i]) mem_held[i] = 1'b1;

  always @(negedge mem_rst_n)
    mem_held.delete();

  always @(negedge rst_uncore_ni)
    io_held = 0;

  always @(posedge uc_clk_o) if (armed) begin
    if (!slice_rst_seen)
      refill_time.delete();

    // A device takes a new request no earlier than its last reply
    if (mem_req_ready_i && mem_held.size() > 0 && !mem_rsp_valid_i)
      fail("memory port ready while a reply is owed");
    if (io_req_ready_i && io_held > 0 && !io_rsp_valid_i)
      fail("I/O port ready while a reply is owed");

    // What the hub passes on belongs to the memory reply of the last edge
    if (reply_due) begin
      int passed;
      passed = 0;
      for (int s = 0; s < SLICES; s++)
        if (dut.mem_rsp_valid[s]) begin
          passed++;
          if (reply_cancelled)
            fail($sformatf("slice %0d given the reply to a request cancelled by reset", s));
          else if (dut.mem_rsp_data[s] != reply_data)
            fail($sformatf("slice %0d memory response %032h, the memory replied %032h",
                           s, dut.mem_rsp_data[s], reply_data));
        end
      if (!reply_cancelled && hub_rst_seen && passed != 1)
        fail($sformatf("memory reply passed to %0d slices", passed));
      reply_due = 1'b0;
    end else begin
      for (int s = 0; s < SLICES; s++)
        if (dut.mem_rsp_valid[s])
          fail($sformatf("slice %0d memory response without a memory reply", s));
    end

    if (mem_rsp_valid_i) begin
      chip_mem_rsps++;
      if (!mem_rst_n) fail("memory port response in reset");
      if (mem_held.size() == 0) begin
        fail("memory reply without a request");
      end else begin
        reply_due       = 1'b1;
        reply_cancelled = mem_held.pop_front();
        reply_data      = mem_rsp_data_i;
        if (reply_cancelled) begin
          late_replies++;
          if (hub_rst_seen && mem_req_valid_o) late_replies_waiting++;
        end else if (!hub_rst_seen) begin
          fail("memory reply to a live request while the hub is in reset");
        end
      end
    end
    if (mem_req_valid_o && mem_req_ready_i) begin
      chip_mem_takes++;
      if (!hub_rst_seen || !dut.uncore_rst_n || !mem_rst_n)
        fail("memory port request taken in reset");
      if (!mem_req_we_o) refill_time[mem_req_addr_o >> 4] = $time;
      mem_held.push_back(1'b0);
    end

    if (io_rsp_valid_i) begin
      chip_io_rsps++;
      if (!hub_rst_seen || !rst_uncore_ni) fail("I/O port response in reset");
      io_held--;
    end
    if (io_req_valid_o && io_req_ready_i) begin
      chip_io_takes++;
      if (!hub_rst_seen || !dut.uncore_rst_n || !rst_uncore_ni)
        fail("I/O port request taken in reset");
      io_held++;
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
      if ((!core_rst_seen || !core_uc_seen) && dut.core_req_valid[c])
        fail($sformatf("core %0d request valid in reset", c));
      if ((!slice_rst_seen || !slice_core_seen) && dut.core_req_ready[c])
        fail($sformatf("slice %0d ready to its core in reset", c));
      if ((!slice_rst_seen || !slice_core_seen) && dut.core_rsp_valid[c])
        fail($sformatf("slice %0d response to its core in reset", c));
    end
    if (!hub_rst_seen) begin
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
    if (!mem_rst_n && ((mem_req_ready_i && !ready_reset) || mem_rsp_valid_i))
      fail("memory model active in reset");
    if (!rst_uncore_ni && ((io_req_ready_i && !ready_reset) || io_rsp_valid_i))
      fail("I/O model active in uncore reset");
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
    io_held   = 0;
    reply_due = 1'b0;
    late_replies         = 0;
    late_replies_waiting = 0;
    for (int s = 0; s < SLICES; s++) begin
      fwd_pending[s] = 1'b0;
      in_pending[s]  = 1'b0;
    end
    core_reset_done   = 1'b0;
    uncore_reset_done = 1'b0;
    chip_reset_done   = 1'b0;
    chip_assert_time  = -1;
    core_release_time = 0;
    core_assert_time = 0;
    core_entry_time = 0;
    owed_response_time = -1;
    slice_core_release_time = 0;
    uncore_release_time = 0;
    last_release_time = 0;
    for (int c = 0; c < CORES; c++) begin
      {core_takes[c], core_rsps[c], core_dropped[c], slice_takes[c], slice_rsps[c]} = '0;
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
    fork
      begin
        @(posedge dut.clk_uncore);
        @(negedge clk_core);
        armed = 1'b1;
      end
    join_none
    repeat (6) @(posedge clk_core);
    #3 rst_uncore_ni = 1'b1;
    #4 rst_core_ni   = 1'b1;
    last_release_time = $time;

    // Core reset alone, with core 0 owed an I/O response. The response is
    // held back so that it reaches slice 0 in the first cycle after the
    // slice's logic leaves core reset, which is when a slice that forgets
    // the owed response would pass it on. The slice's reset register adds
    // one uncore cycle, so the response is let go one uncore edge after the
    // pin.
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
      last_release_time = $time;
      @(posedge dut.clk_uncore);
      @(negedge clk_core);
      while (!uc_phase_o) @(negedge clk_core);
      io_stall = 1'b0;
      $display("core reset: asserted for %0d cycles at cycle %0d", hold, cycle);
      wait (core_rst_seen && slice_core_seen);
      core_reset_done = 1'b1;
    end

    // Uncore reset alone, with core requests and a memory access in flight.
    // In the late reply test the memory is not reset and holds its reply
    // until the hub, out of reset, waits with a new request.
    if (reset_kind == "uncore") begin
      wait (cycle >= reset_after);
      do begin
        @(posedge clk_core);
        #3;
      end while (!(u_mem.busy && busy_cores() >= (CORES > 1 ? 2 : 1)));
      rst_uncore_ni = 1'b0;
      mem_stall     = late_reply;
      uncore_assert_time = $time;
      hold = $urandom_range(12, 4);
      repeat (hold) @(posedge clk_core);
      #6 rst_uncore_ni = 1'b1;
      last_release_time = $time;
      $display("uncore reset: asserted for %0d cycles at cycle %0d", hold, cycle);
      wait (slice_rst_seen && hub_rst_seen && core_uc_seen);
      uncore_reset_done = 1'b1;
      if (late_reply) begin
        while (!mem_req_valid_o) @(negedge clk_core);
        mem_stall = 1'b0;
      end
    end

    // Both pins together while the hub holds a memory request that the
    // device has not yet taken. In half mode the uncore clock stops, and at
    // its first edge after the reset both devices are ready, so they would
    // take a valid that the hub's reset register failed to clear.
    if (reset_kind == "chip") begin
      logic stale;
      wait (cycle >= reset_after);
      @(negedge clk_core);
      while (!(mem_req_valid_o && !mem_req_ready_i)) @(negedge clk_core);
      rst_core_ni   = 1'b0;
      rst_uncore_ni = 1'b0;
      chip_assert_time = $time;
      hold = $urandom_range(12, 4);
      repeat (hold) @(posedge clk_core);
      #3 rst_uncore_ni = 1'b1;
      #4 rst_core_ni   = 1'b1;
      last_release_time = $time;
      $display("chip reset: asserted for %0d cycles at cycle %0d", hold, cycle);

      @(posedge uc_clk_o);
      stale = (mem_req_valid_o && mem_req_ready_i) || (io_req_valid_o && io_req_ready_i);
      $display("chip reset: devices ready %b%b, chip port transfer %b at the first uncore edge after the reset",
               mem_req_ready_i, io_req_ready_i, stale);
      if (!mem_req_ready_i || !io_req_ready_i)
        fail("chip reset: devices not ready at the first uncore edge after the reset");
      if (stale)
        fail("chip reset: chip port transfer at the first uncore edge after the reset");
      wait (core_rst_seen && core_uc_seen && slice_rst_seen && slice_core_seen && hub_rst_seen);
      chip_reset_done = 1'b1;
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

      // The slice's logic sees its core reset register high for the first
      // time one uncore edge after it rises, and the owed response must be
      // there then.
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
      if (late_reply && (late_replies != 1 || late_replies_waiting != 1))
        fail($sformatf("late reply: %0d replies to cancelled requests, %0d while a new request waited",
                       late_replies, late_replies_waiting));
      else if (late_reply)
        $display("late reply: reply to the cancelled request dropped while a new request waited");
    end
    if (reset_kind == "chip") begin
      if (!chip_reset_done) fail("chip reset never happened");
      check_first_cycle("chip");
    end
    if (latency_checks == 0)
      fail("reset registers never checked");
    else
      $display("reset registers: %0d checks, cleared at once and released one loading edge behind the synchronizers",
               latency_checks);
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

  // The core's reset register rises just after an uncore edge, the logic
  // sees it high at the next core edge, and a registered request made there
  // is cycle 1.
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
  // it the same way, by whether the slice forwarded each write before the
  // core's logic entered reset, and a chip reset by whether the device took
  // the write before the pins fell.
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
            io_fwd_time[c][values] <= core_entry_time)
          earlier.push_back(u_io.trace_data[i]);
        else if (reset_kind == "chip" && u_io.trace_time[i] < chip_assert_time)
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
