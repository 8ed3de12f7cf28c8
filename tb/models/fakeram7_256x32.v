// Behavioural model of the fakeram7_256x32 SRAM macro
//
// A cycle with ce_in reads the addressed word into rd_out and, with we_in, writes
// wd_in after the read, so a write returns the old word. rd_out holds on other
// cycles. fault_enable, fault_addr, fault_mask and fault_value hold the bits
// named by fault_mask of word fault_addr at fault_value, for testbenches that
// inject a stuck-at fault.
//
// +fault_map prepares a stuck-at-0 at bit 31 of word 200 (a reserved bit of a
// queue map entry). It takes effect once word 254 is written with FAULT_KEY, so a
// testbench can run BIST first with a good map and then with a faulty one.
module fakeram7_256x32 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [31:0]  wd_in,
  output reg  [31:0]  rd_out
);

  localparam [31:0] FAULT_KEY = 32'h5A17_0C8E;

  reg [31:0] mem [0:255];

  reg         fault_enable;
  reg [7:0]   fault_addr;
  reg [31:0]  fault_mask;
  reg [31:0]  fault_value;
  reg         fault_armed;

  initial begin
    fault_enable = 1'b0;
    fault_addr = {8{1'b0}};
    fault_mask = {32{1'b0}};
    fault_value = {32{1'b0}};
    fault_armed = $test$plusargs("fault_map");
  end

  always @(posedge clk) begin
    if (ce_in === 1'bx) begin
      rd_out <= {32{1'bx}};
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in && fault_enable && addr_in == fault_addr) begin
        mem[addr_in] <= (wd_in & ~fault_mask) | (fault_value & fault_mask);
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      if (we_in && fault_armed && addr_in == 8'd254 && wd_in == FAULT_KEY) begin
        fault_enable = 1'b1;
        fault_addr = 8'd200;
        fault_mask = 32'h8000_0000;
        fault_value = 32'h0000_0000;
      end
    end
  end

endmodule
