// The fakeram_256x128 model with bit 77 of word 0xA5 stuck at 0, in the one instance that
// +stuck_macro=PATH names (PATH is the end of its hierarchical name, such as
// dut.u_slice2.g_bank[1].u_sram/u_macro in a routed netlist and dut.u_slice2.g_bank[1].u_sram.u_macro in a
// synthesized one). Every other instance behaves as tb/models/fakeram_256x128.v.
module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output reg  [127:0] rd_out
);

  localparam [7:0]   STUCK_WORD = 8'hA5;
  localparam [127:0] STUCK_MASK = 128'd1 << 77;

  reg [127:0] mem [0:255];

  reg         fault_enable;
  reg [7:0]   fault_addr;
  reg [127:0] fault_mask;
  reg [127:0] fault_value;
  reg         stuck;
  string      name;
  string      own;
  string      target;

  wire [127:0] stored;

  // Stuck instance
  // Simulators differ in whether the name keeps the escape of an escaped instance name, so the
  // backslashes and spaces are taken out before the compare.
  initial begin
    name = $sformatf("%m");
    own = "";
    for (int index = 0; index < name.len(); index++)
      if (name[index] != "\\" && name[index] != " ") own = {own, name.substr(index, index)};
    stuck = 1'b0;
    if ($value$plusargs("stuck_macro=%s", target) && target.len() > 0 && own.len() >= target.len()
        && own.substr(own.len() - target.len(), own.len() - 1) == target) begin
      stuck = 1'b1;
      $display("STUCK %s word %h bit 77 at 0", own, STUCK_WORD);
    end
  end

  initial begin
    fault_enable = 1'b0;
    fault_addr = {8{1'b0}};
    fault_mask = {128{1'b0}};
    fault_value = {128{1'b0}};
  end

  assign stored = (stuck && addr_in == STUCK_WORD) ? wd_in & ~STUCK_MASK : wd_in;

  always @(posedge clk) begin
    if (ce_in === 1'bx) begin
      rd_out <= {128{1'bx}};
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in && fault_enable && addr_in == fault_addr) begin
        mem[addr_in] <= (stored & ~fault_mask) | (fault_value & fault_mask);
      end else if (we_in) begin
        mem[addr_in] <= stored;
      end
    end
  end

endmodule
