// Behavioural model of the fakeregfile_64x64 two-port register file macro
//
// A read with ren_in loads rdata_out at rclk, which holds otherwise. A write with
// wen_in stores the bits of wdata_in whose wmask_in bit is 1. A read and a write
// of one address at the same edge return the old word. The fault_* variables
// hold the bits named by fault_mask of word fault_addr at fault_value, for
// testbenches that inject a stuck-at fault.
module fakeregfile_64x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [5:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] mem [0:63];

  reg        fault_enable;
  reg [5:0]  fault_addr;
  reg [63:0] fault_mask;
  reg [63:0] fault_value;

  wire [63:0] merged;

  initial begin
    fault_enable = 1'b0;
    fault_addr = 6'd0;
    fault_mask = 64'd0;
    fault_value = 64'd0;
  end

  assign merged = (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  always @(posedge rclk) begin
    if (ren_in === 1'bx) begin
      rdata_out <= {64{1'bx}};
    end else if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

  always @(posedge wclk) begin
    if (wen_in && fault_enable && waddr_in == fault_addr) begin
      mem[waddr_in] <= (merged & ~fault_mask) | (fault_value & fault_mask);
    end else if (wen_in) begin
      mem[waddr_in] <= merged;
    end
  end

endmodule
