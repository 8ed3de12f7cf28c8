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
//
// A testbench plants a stuck bit at run time through the package below. It sets path
// to the end of one instance's name (u_ingress.u_map.u_map.u_macro), the word, bit and
// value, and adds 1 to serial. At its next clock every instance drops the faults it
// had, those of the plusargs included, and the named one takes the new fault and
// counts itself in taken. An empty path leaves every instance without a fault.
package fakeram7_256x32_stuck;
  string path = "";
  int    word = 0;
  int    bit_index = 0;
  bit    value = 1'b0;
  int    serial = 0;
  int    taken = 0;
endpackage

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
  integer     stuck_serial;
  string      own_name;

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
    stuck_serial = fakeram7_256x32_stuck::serial;
    fault_enable = 1'b0;
    fault_armed = 1'b0;
    if (named(plain_name(fakeram7_256x32_stuck::path))) begin
      fault_enable = 1'b1;
      fault_addr = 8'(fakeram7_256x32_stuck::word);
      fault_mask = 32'd1 << fakeram7_256x32_stuck::bit_index;
      fault_value = {32{fakeram7_256x32_stuck::value}};
      fakeram7_256x32_stuck::taken++;
      $display("STUCK %s word %0d bit %0d at %0d", own_name, fault_addr, fakeram7_256x32_stuck::bit_index,
               fakeram7_256x32_stuck::value);
    end
  endtask

  initial begin
    own_name = plain_name($sformatf("%m"));
    stuck_serial = 0;
    fault_enable = 1'b0;
    fault_addr = {8{1'b0}};
    fault_mask = {32{1'b0}};
    fault_value = {32{1'b0}};
    fault_armed = $test$plusargs("fault_map");
  end

  always @(posedge clk) begin
    if (stuck_serial != fakeram7_256x32_stuck::serial) take_stuck();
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
