// ----------------------------------------------------------------------------
// chip_mem_model.sv : sparse memory behind the chip memory port
// ----------------------------------------------------------------------------

module chip_mem_model #(
  parameter int READY_PERCENT = 60,
  parameter int MAX_LATENCY   = 6
) (
  input  logic         clk,
  input  logic         rst_ni,
  input  logic         ready_reset,
  input  logic         stall,

  input  logic         req_valid,
  output logic         req_ready = 1'b0,
  input  logic         req_we,
  input  logic [31:0]  req_addr,
  input  logic [31:0]  req_wdata,
  input  logic [3:0]   req_wstrb,
  output logic         rsp_valid = 1'b0,
  output logic [127:0] rsp_data
);

  localparam logic [31:0] SIZE = 32'h0100_0000;

  // Words by word index, absent words read as zero
  logic [31:0] words [int unsigned];

  logic         busy = 1'b0;
  int           countdown;
  logic [127:0] pending;

  int reads;
  int writes;
  int errors;

  function automatic logic [31:0] peek(input logic [31:0] addr);
    return words.exists(addr >> 2) ? words[addr >> 2] : 32'h0;
  endfunction

  function automatic void poke(input logic [31:0] addr, input logic [31:0] data,
                               input logic [3:0] strb);
    logic [31:0] word;
    word = peek(addr);
    for (int b = 0; b < 4; b++)
      if (strb[b]) word[b*8 +: 8] = data[b*8 +: 8];
    words[addr >> 2] = word;
  endfunction

  // Image load
  initial begin
    string path;
    int    fd, count;
    logic [31:0] value;
    if ($value$plusargs("hex=%s", path)) begin
      fd = $fopen(path, "r");
      if (fd == 0) begin
        $display("ERROR: memory image %s not found", path);
        $fatal(1);
      end
      count = 0;
      while ($fscanf(fd, "%h", value) == 1) begin
        words[count] = value;
        count++;
      end
      $fclose(fd);
      $display("memory: %0d words loaded from %s", count, path);
    end
  end

  // The model runs on the forwarded uncore clock. It takes one request at a
  // time and raises req_ready no earlier than the reply to the last one.
  always @(posedge clk or negedge rst_ni) begin
    if (!rst_ni) begin
      busy      <= 1'b0;
      req_ready <= ready_reset;
      rsp_valid <= 1'b0;
    end else begin
      logic busy_next;
      busy_next = busy;
      rsp_valid <= 1'b0;

      // A stall holds a reply that is due until the stall ends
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
        if (req_addr >= SIZE) begin
          $display("ERROR: memory request at %08h outside the memory", req_addr);
          errors++;
        end
        if (req_we) begin
          poke(req_addr, req_wdata, req_wstrb);
          pending = '0;
          writes++;
        end else begin
          for (int w = 0; w < 4; w++)
            pending[w*32 +: 32] = peek({req_addr[31:4], 4'h0} + 32'(4 * w));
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
