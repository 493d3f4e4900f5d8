// ----------------------------------------------------------------------------
// chip_io_model.sv : I/O device that records writes
// ----------------------------------------------------------------------------

module chip_io_model #(
  parameter int CORES         = 4,
  parameter int READY_PERCENT = 50,
  parameter int MAX_LATENCY   = 8
) (
  input  logic        clk,
  input  logic        rst_ni,
  input  logic        ready_reset,
  input  logic        stall,

  input  logic        req_valid,
  output logic        req_ready = 1'b0,
  input  logic        req_we,
  input  logic [31:0] req_addr,
  input  logic [31:0] req_wdata,
  input  logic [3:0]  req_wstrb,
  output logic        rsp_valid = 1'b0,
  output logic [31:0] rsp_data
);

  // Read-only words; every other address reads as its own complement
  localparam logic [31:0] CORE_COUNT = 32'h9000_0FF0;

  // Write trace
  logic [31:0] trace_addr [$];
  logic [31:0] trace_data [$];
  logic [3:0]  trace_strb [$];
  longint      trace_time [$];

  logic        busy = 1'b0;
  int          countdown;
  logic [31:0] pending;
  logic [31:0] pending_addr;
  int          reads = 0;

  // Forwarded uncore clock, one request at a time
  always @(posedge clk or negedge rst_ni) begin
    if (!rst_ni) begin
      busy      <= 1'b0;
      req_ready <= ready_reset;
      rsp_valid <= 1'b0;
    end else begin
      logic busy_next;
      busy_next = busy;
      rsp_valid <= 1'b0;

      // A stall holds a response that is due until the stall ends
      if (busy) begin
        if (countdown == 0 && !stall) begin
          rsp_valid <= 1'b1;
          rsp_data  <= pending;
          busy_next = 1'b0;
        end else if (countdown != 0) begin
          countdown <= countdown - 1;
        end
      end

      if (req_valid && req_ready) begin
        pending_addr <= req_addr;
        if (req_we) begin
          trace_addr.push_back(req_addr);
          trace_data.push_back(req_wdata);
          trace_strb.push_back(req_wstrb);
          trace_time.push_back($time);
          pending = '0;
        end else begin
          pending = (req_addr == CORE_COUNT) ? 32'(CORES) : ~req_addr;
          reads++;
        end
        busy_next = 1'b1;
        countdown <= $urandom_range(MAX_LATENCY, 0);
      end

      busy      <= busy_next;
      req_ready <= !busy_next && ($urandom_range(99, 0) < READY_PERCENT);
    end
  end

endmodule
