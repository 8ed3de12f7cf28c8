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
//
// A testbench plants a stuck bit at run time through the package below. It sets path
// to the end of one instance's name (u_ingress.u_ebuf.g_bank[3].u_bank.u_macro), the
// word, bit and value, and adds 1 to serial. At its next clock every instance drops
// the faults it had, those of the plusargs included, and the named one takes the new
// fault and counts itself in taken. An empty path leaves every instance without a
// fault.
package fakeregfile_64x64_stuck;
  string path = "";
  int    word = 0;
  int    bit_index = 0;
  bit    value = 1'b0;
  int    serial = 0;
  int    taken = 0;
endpackage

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
  integer    stuck_serial;
  string     own_name;

  wire [63:0] merged;

  // Names from a netlist may carry escapes and a slash before the macro
  function automatic string plain_name(input string name);
    string plain;
    plain = "";
    for (int index = 0; index < name.len(); index++)
      if (name[index] == "/") plain = {plain, "."};
      else if (name[index] != "\\" && name[index] != " ") plain = {plain, name.substr(index, index)};
    return plain;
  endfunction

  function automatic void split_name(input string name, output string parts[$]);
    int start;
    parts = {};
    start = 0;
    for (int index = 0; index <= name.len(); index++)
      if (index == name.len() || name[index] == ".") begin
        parts.push_back(index > start ? name.substr(start, index - 1) : "");
        start = index + 1;
      end
  endfunction

  // A flattened netlist may put u_ in front of each name it joins
  function automatic bit named(input string target);
    string own_parts[$];
    string target_parts[$];
    int offset;
    if (target.len() == 0) return 1'b0;
    split_name(own_name, own_parts);
    split_name(target, target_parts);
    offset = own_parts.size() - target_parts.size();
    if (offset < 0) return 1'b0;
    foreach (target_parts[index])
      if (own_parts[offset + index] != target_parts[index]
          && own_parts[offset + index] != {"u_", target_parts[index]}) return 1'b0;
    return 1'b1;
  endfunction

  task automatic take_stuck();
    stuck_serial = fakeregfile_64x64_stuck::serial;
    fault_enable = 1'b0;
    coupling_armed = 1'b0;
    if (named(plain_name(fakeregfile_64x64_stuck::path))) begin
      fault_enable = 1'b1;
      fault_addr = 6'(fakeregfile_64x64_stuck::word);
      fault_mask = 64'd1 << fakeregfile_64x64_stuck::bit_index;
      fault_value = {64{fakeregfile_64x64_stuck::value}};
      fakeregfile_64x64_stuck::taken++;
      $display("STUCK %s word %0d bit %0d at %0d", own_name, fault_addr, fakeregfile_64x64_stuck::bit_index,
               fakeregfile_64x64_stuck::value);
    end
  endtask

  initial begin
    own_name = plain_name($sformatf("%m"));
    stuck_serial = 0;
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
    if (stuck_serial != fakeregfile_64x64_stuck::serial) take_stuck();
    if (wen_in && fault_enable && waddr_in == fault_addr) begin
      mem[waddr_in] <= (merged & ~fault_mask) | (fault_value & fault_mask);
    end else if (wen_in) begin
      mem[waddr_in] <= merged;
    end
    if (wen_in && coupling_armed && waddr_in == COUPLING_AGGRESSOR && mem[waddr_in][0] === 1'b0
        && merged[0] === 1'b1) begin
      mem[COUPLING_VICTIM][0] <= 1'b1;
      coupling_armed = 1'b0;
    end
  end

endmodule
