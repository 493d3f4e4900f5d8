// ----------------------------------------------------------------------------
// l2slice_5f50e5e.sv : l2slice of commit 5f50e5e, ports gated by the reset pins
// ----------------------------------------------------------------------------

module l2slice
  import cluster_pkg::*;
#(
  parameter int N = 4
) (
  input  logic         clk,
  input  logic         rst_ni,
  input  logic         core_rst_ni,
  input  logic [2:0]   slice_id_i,

  // Home core
  input  logic         req_valid_i,
  input  logic         req_we_i,
  input  logic         req_line_i,
  input  logic [31:0]  req_addr_i,
  input  logic [31:0]  req_wdata_i,
  input  logic [3:0]   req_wstrb_i,
  output logic         req_ready_o,
  output logic         rsp_valid_o,
  output logic         rsp_err_o,
  output logic [127:0] rsp_data_o,

  // Forward channel to the hub
  output logic         fwd_valid_o,
  output logic         fwd_we_o,
  output logic         fwd_line_o,
  output logic [31:0]  fwd_addr_o,
  output logic [31:0]  fwd_wdata_o,
  output logic [3:0]   fwd_wstrb_o,
  input  logic         fwd_ready_i,
  input  logic         fwd_rsp_valid_i,
  input  logic         fwd_rsp_err_i,
  input  logic [127:0] fwd_rsp_data_i,

  // Incoming channel from the hub
  input  logic         in_valid_i,
  input  logic         in_we_i,
  input  logic         in_line_i,
  input  logic [31:0]  in_addr_i,
  input  logic [31:0]  in_wdata_i,
  input  logic [3:0]   in_wstrb_i,
  output logic         in_ready_o,
  output logic         in_rsp_valid_o,
  output logic         in_rsp_err_o,
  output logic [127:0] in_rsp_data_o,

  // Memory channel
  output logic         mem_valid_o,
  output logic         mem_we_o,
  output logic         mem_line_o,
  output logic [31:0]  mem_addr_o,
  output logic [31:0]  mem_wdata_o,
  output logic [3:0]   mem_wstrb_o,
  input  logic         mem_ready_i,
  input  logic         mem_rsp_valid_i,
  input  logic         mem_rsp_err_i,
  input  logic [127:0] mem_rsp_data_i
);

  // Set index sits above the owner bits of the line number.
  localparam int SHIFT = (N > 1) ? $clog2(N) : 0;

  localparam logic HOME = 1'b0;
  localparam logic INCOMING = 1'b1;

  typedef enum logic [2:0] {
    IDLE, LOAD, TAG, DATA, MEM_REQ, MEM_WAIT, RESP
  } state_t;

  state_t state_q;

  // --------------------------------------------------------------------------
  // Reset registers
  // --------------------------------------------------------------------------

  // Each reset pin has one register here, and the logic and the port gates
  // take the AND of pin and register. Assertion follows the pin, which
  // changes at a clock edge or, in a chip reset, at once, and the release
  // waits one edge.
  logic run_q, core_run_q;
  logic run, core_run;

  always_ff @(posedge clk) begin
    run_q      <= rst_ni;
    core_run_q <= core_rst_ni;
  end

  assign run      = rst_ni & run_q;
  assign core_run = core_rst_ni & core_run_q;

  // --------------------------------------------------------------------------
  // Home port and forward bypass
  // --------------------------------------------------------------------------

  logic home_local, home_open, home_take, home_done;
  logic home_pending_q, discard_q;
  logic home_slot_q, in_slot_q, turn_q, src_q;
  logic start, home_room, local_rsp;

  assign home_local = is_cacheable(req_addr_i) && owner(req_addr_i, N) == slice_id_i;
  assign home_open  = run & core_run & ~discard_q;

  assign fwd_valid_o = home_open & req_valid_i & ~home_local;
  assign fwd_we_o    = req_we_i;
  assign fwd_line_o  = req_line_i;
  assign fwd_addr_o  = req_addr_i;
  assign fwd_wdata_o = req_wdata_i;
  assign fwd_wstrb_o = req_wstrb_i;

  assign home_room   = ~home_slot_q & ~start & ~turn_q;
  assign req_ready_o = home_open & (home_local ? home_room : fwd_ready_i);
  assign home_take   = req_valid_i & req_ready_o;

  // Local responses come from line_q, so the select is a register and the
  // forward response keeps a plain mux path to the core.
  assign local_rsp   = state_q == RESP && src_q == HOME;
  assign home_done   = fwd_rsp_valid_i | local_rsp;
  assign rsp_valid_o = run & core_run & ~discard_q & (fwd_rsp_valid_i | local_rsp);

  logic         err_q;
  logic [127:0] line_q;

  assign rsp_err_o  = local_rsp ? err_q  : fwd_rsp_err_i;
  assign rsp_data_o = local_rsp ? line_q : fwd_rsp_data_i;

  // A core reset with a response owed marks that response to be dropped.
  always_ff @(posedge clk) begin
    if (!run) begin
      home_pending_q <= 1'b0;
      discard_q      <= 1'b0;
    end else begin
      if (home_take)
        home_pending_q <= 1'b1;
      else if (home_done)
        home_pending_q <= 1'b0;

      if (home_done)
        discard_q <= 1'b0;
      else if (!core_run && home_pending_q)
        discard_q <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Miss buffer
  // --------------------------------------------------------------------------

  // Every local read returns the whole line, so the line flag is not kept.

  // One entry per source. The array is single-ported, so a write is allowed
  // only when the control is not reading it, and the two sources take turns
  // to keep in_ready_o free of any path from the home port.
  logic home_accept, in_accept, pick;
  logic [27:0] mb_ctl_wd, mb_ctl_rd;
  logic [31:0] mb_data_wd, mb_data_rd;
  logic [5:0]  mb_addr;

  assign start       = state_q == IDLE && (home_slot_q || in_slot_q);
  assign pick        = (home_slot_q && in_slot_q) ? ~src_q : in_slot_q;
  assign in_ready_o  = run & ~in_slot_q & ~start & turn_q;
  assign in_accept   = in_valid_i & in_ready_o;
  assign home_accept = home_take & home_local;

  assign mb_addr    = {5'd0, start ? pick : in_accept};
  assign mb_ctl_wd  = in_accept ? {1'b0, in_we_i, in_wstrb_i, in_addr_i[23:2]}
                                : {1'b0, req_we_i, req_wstrb_i, req_addr_i[23:2]};
  assign mb_data_wd = in_accept ? in_wdata_i : req_wdata_i;

  fakeram7_64x28 mb_ctl (
    .clk     (clk),
    .ce_in   (start | home_accept | in_accept),
    .we_in   (home_accept | in_accept),
    .addr_in (mb_addr),
    .wd_in   (mb_ctl_wd),
    .rd_out  (mb_ctl_rd)
  );

  fakeram7_256x32 mb_data (
    .clk     (clk),
    .ce_in   (start | home_accept | in_accept),
    .we_in   (home_accept | in_accept),
    .addr_in ({2'd0, mb_addr}),
    .wd_in   (mb_data_wd),
    .rd_out  (mb_data_rd)
  );

  always_ff @(posedge clk) begin
    if (!run) begin
      home_slot_q <= 1'b0;
      in_slot_q   <= 1'b0;
      turn_q      <= 1'b0;
    end else begin
      turn_q <= ~turn_q;
      if (home_accept)
        home_slot_q <= 1'b1;
      else if (state_q == RESP && src_q == HOME)
        home_slot_q <= 1'b0;
      if (in_accept)
        in_slot_q <= 1'b1;
      else if (state_q == RESP && src_q == INCOMING)
        in_slot_q <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Tag and data arrays
  // --------------------------------------------------------------------------

  logic        cur_we;
  logic [3:0]  cur_wstrb;
  logic [21:0] cur_word;
  logic [31:0] cur_wdata;
  logic [19:0] cur_tag;
  logic [5:0]  cur_set, load_set;

  logic [63:0] valid_q [2];
  logic [63:0] lru_q;
  logic        hit_q, way_q;

  logic [20:0] tag_rd [2];
  logic [63:0] data_lo_rd, data_hi_rd;
  logic        tag_ce, tag_we [2];
  logic        data_ce, data_we;
  logic [6:0]  data_addr;
  logic [127:0] data_wd;

  assign load_set = mb_ctl_rd[SHIFT+2 +: 6];
  assign cur_tag  = cur_word[21:2];
  assign cur_set  = cur_word[SHIFT+2 +: 6];

  for (genvar w = 0; w < 2; w++) begin : g_tag
    fakeram7_64x21 tag (
      .clk     (clk),
      .ce_in   (tag_ce | tag_we[w]),
      .we_in   (tag_we[w]),
      .addr_in (state_q == LOAD ? load_set : cur_set),
      .wd_in   ({1'b0, cur_tag}),
      .rd_out  (tag_rd[w])
    );
  end

  fakeram7_128x64 data_lo (
    .clk     (clk),
    .ce_in   (data_ce | data_we),
    .we_in   (data_we),
    .addr_in (data_addr),
    .wd_in   (data_wd[63:0]),
    .rd_out  (data_lo_rd)
  );

  fakeram7_128x64 data_hi (
    .clk     (clk),
    .ce_in   (data_ce | data_we),
    .we_in   (data_we),
    .addr_in (data_addr),
    .wd_in   (data_wd[127:64]),
    .rd_out  (data_hi_rd)
  );

  // Hit detection
  logic hit0, hit1, hit, victim;

  assign hit0   = valid_q[0][cur_set] && tag_rd[0][19:0] == cur_tag;
  assign hit1   = valid_q[1][cur_set] && tag_rd[1][19:0] == cur_tag;
  assign hit    = hit0 | hit1;
  assign victim = !valid_q[0][cur_set] ? 1'b0 :
                  !valid_q[1][cur_set] ? 1'b1 : lru_q[cur_set];

  // Write merge into the held line
  logic [127:0] merged;

  always_comb begin
    merged = line_q;
    for (int b = 0; b < 4; b++)
      if (cur_wstrb[b])
        merged[32 * int'(cur_word[1:0]) + 8 * b +: 8] = cur_wdata[8 * b +: 8];
  end

  logic fill, update;

  assign fill   = state_q == MEM_WAIT && mem_rsp_valid_i && !mem_rsp_err_i && !cur_we;
  assign update = state_q == MEM_WAIT && mem_rsp_valid_i && !mem_rsp_err_i && cur_we && hit_q;

  assign tag_ce    = state_q == LOAD;
  assign tag_we[0] = fill && way_q == 1'b0;
  assign tag_we[1] = fill && way_q == 1'b1;
  assign data_ce   = state_q == TAG && hit;
  assign data_we   = fill | update;
  assign data_addr = {state_q == TAG ? hit1 : way_q, cur_set};
  assign data_wd   = fill ? mem_rsp_data_i : merged;

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!run) begin
      state_q    <= IDLE;
      src_q <= HOME;
      valid_q[0] <= '0;
      valid_q[1] <= '0;
      lru_q      <= '0;
      hit_q      <= 1'b0;
      way_q      <= 1'b0;
      err_q      <= 1'b0;
    end else begin
      case (state_q)
        IDLE:
          if (start) begin
            src_q <= pick;
            state_q    <= LOAD;
          end

        LOAD:
          state_q <= TAG;

        TAG: begin
          hit_q <= hit;
          way_q <= hit ? hit1 : victim;
          err_q <= 1'b0;
          if (hit)
            state_q <= DATA;
          else
            state_q <= MEM_REQ;
        end

        DATA: begin
          lru_q[cur_set] <= ~way_q;
          state_q        <= cur_we ? MEM_REQ : RESP;
        end

        MEM_REQ:
          if (mem_ready_i)
            state_q <= MEM_WAIT;

        MEM_WAIT:
          if (mem_rsp_valid_i) begin
            err_q <= mem_rsp_err_i;
            if (fill) begin
              valid_q[way_q][cur_set] <= 1'b1;
              lru_q[cur_set]          <= ~way_q;
            end
            state_q <= RESP;
          end

        RESP:
          state_q <= IDLE;

        default:
          state_q <= IDLE;
      endcase
    end
  end

  // Current request and line register
  always_ff @(posedge clk) begin
    if (state_q == LOAD) begin
      {cur_we, cur_wstrb, cur_word} <= mb_ctl_rd[26:0];
      cur_wdata <= mb_data_rd;
    end

    if (state_q == DATA)
      line_q <= {data_hi_rd, data_lo_rd};
    else if (state_q == MEM_WAIT && mem_rsp_valid_i)
      line_q <= cur_we ? merged : mem_rsp_data_i;
  end

  // --------------------------------------------------------------------------
  // Memory and incoming responses
  // --------------------------------------------------------------------------

  assign mem_valid_o = run & (state_q == MEM_REQ);
  assign mem_we_o    = cur_we;
  assign mem_line_o  = ~cur_we;
  assign mem_addr_o  = cur_we ? {8'd0, cur_word, 2'd0} : {8'd0, cur_word[21:2], 4'd0};
  assign mem_wdata_o = cur_wdata;
  assign mem_wstrb_o = cur_we ? cur_wstrb : 4'd0;

  assign in_rsp_valid_o = run & (state_q == RESP) & (src_q == INCOMING);
  assign in_rsp_err_o   = err_q;
  assign in_rsp_data_o  = line_q;

endmodule
