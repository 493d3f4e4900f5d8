// ----------------------------------------------------------------------------
// cluster_pkg.sv : address map and shared helpers
// ----------------------------------------------------------------------------

package cluster_pkg;

  // Address map
  localparam logic [31:0] MEM_BASE   = 32'h0000_0000;
  localparam logic [31:0] MEM_LIMIT  = 32'h00FF_FFFF;
  localparam logic [31:0] HUB_BASE   = 32'h8000_0000;
  localparam logic [31:0] HUB_LIMIT  = 32'h8000_0FFF;
  localparam logic [31:0] IO_BASE    = 32'h9000_0000;
  localparam logic [31:0] IO_LIMIT   = 32'h9FFF_FFFF;

  localparam int LINE_BYTES = 16;
  localparam int LINE_BITS  = 128;

  function automatic logic is_cacheable(input logic [31:0] addr);
    return addr <= MEM_LIMIT;
  endfunction

  // Owner slice: line index modulo the slice count
  function automatic logic [2:0] owner(input logic [31:0] addr, input int slices);
    logic [19:0] line;
    line = addr[23:4];
    return 3'(line % slices);
  endfunction

endpackage
