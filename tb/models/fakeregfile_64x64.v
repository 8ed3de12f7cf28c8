// Behavioural model of the fakeregfile_64x64 two-port register file macro
//
// A read with ren_in loads rdata_out at rclk, which holds otherwise. A write with
// wen_in stores the bits of wdata_in whose wmask_in bit is 1. A read and a write
// of one address at the same edge return the old word. The fault_* variables
// hold the bits named by fault_mask of word fault_addr at fault_value, for
// testbenches that inject a stuck-at fault.
//
// +fault_buffer adds a coupling fault: the first write that takes bit 0 of word 5
// from 0 to 1 also sets bit 0 of word 20. It acts once, so a later BIST run finds
// the macro good again. March C- finds it in its first ascending read-write
// element, where word 5 rises before word 20 is read.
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

  localparam [5:0] COUPLING_AGGRESSOR = 6'd5;
  localparam [5:0] COUPLING_VICTIM = 6'd20;

  reg [63:0] mem [0:63];

  reg        fault_enable;
  reg [5:0]  fault_addr;
  reg [63:0] fault_mask;
  reg [63:0] fault_value;
  reg        coupling_armed;

  wire [63:0] merged;

  initial begin
    fault_enable = 1'b0;
    fault_addr = 6'd0;
    fault_mask = 64'd0;
    fault_value = 64'd0;
    coupling_armed = $test$plusargs("fault_buffer");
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
    if (wen_in && coupling_armed && waddr_in == COUPLING_AGGRESSOR && mem[waddr_in][0] === 1'b0
        && merged[0] === 1'b1) begin
      mem[COUPLING_VICTIM][0] <= 1'b1;
      coupling_armed <= 1'b0;
    end
  end

endmodule
