// Behavioural model of the fakeram_256x128 SRAM macro
//
// A cycle with ce_in reads the addressed word into rd_out and, with we_in, writes
// wd_in after the read, so a write returns the old word. rd_out holds on other
// cycles. fault_enable, fault_addr, fault_mask and fault_value hold the bits
// named by fault_mask of word fault_addr at fault_value, for testbenches that
// inject a stuck-at fault.
//
// +fault_slice=S gives every macro of slice S a stuck-at-1 bit in slot 253, which
// no default region uses, so that a BIST run of that slice fails.
module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output reg  [127:0] rd_out
);

  reg [127:0] mem [0:255];

  reg         fault_enable;
  reg [7:0]   fault_addr;
  reg [127:0] fault_mask;
  reg [127:0] fault_value;

  integer     fault_slice;

  function automatic bit path_has(input string path, input string part);
    for (int i = 0; i + part.len() <= path.len(); i++)
      if (path.substr(i, i + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    fault_enable = 1'b0;
    fault_addr = {8{1'b0}};
    fault_mask = {128{1'b0}};
    fault_value = {128{1'b0}};
    if ($value$plusargs("fault_slice=%d", fault_slice)
        && path_has($sformatf("%m"), $sformatf("u_slice%0d.", fault_slice))) begin
      fault_enable = 1'b1;
      fault_addr = 8'd253;
      fault_mask = 128'd1 << 9;
      fault_value = {128{1'b1}};
    end
  end

  always @(posedge clk) begin
    if (ce_in === 1'bx) begin
      rd_out <= {128{1'bx}};
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in && fault_enable && addr_in == fault_addr) begin
        mem[addr_in] <= (wd_in & ~fault_mask) | (fault_value & fault_mask);
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
