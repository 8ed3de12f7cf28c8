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
//
// A testbench plants a stuck bit at run time through the package below. It sets path
// to the end of one instance's name (u_slice2.g_bank[1].u_sram.u_macro), the word, bit
// and value, and adds 1 to serial. At its next clock every instance drops the faults
// it had, those of the plusargs included, and the named one takes the new fault and
// counts itself in taken. An empty path leaves every instance without a fault.
package fakeram_256x128_stuck;
  string path = "";
  int    word = 0;
  int    bit_index = 0;
  bit    value = 1'b0;
  int    serial = 0;
  int    taken = 0;
endpackage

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
  integer     stuck_serial;
  string      own_name;

  function automatic bit path_has(input string path, input string part);
    for (int i = 0; i + part.len() <= path.len(); i++)
      if (path.substr(i, i + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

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
    stuck_serial = fakeram_256x128_stuck::serial;
    fault_enable = 1'b0;
    if (named(plain_name(fakeram_256x128_stuck::path))) begin
      fault_enable = 1'b1;
      fault_addr = 8'(fakeram_256x128_stuck::word);
      fault_mask = 128'd1 << fakeram_256x128_stuck::bit_index;
      fault_value = {128{fakeram_256x128_stuck::value}};
      fakeram_256x128_stuck::taken++;
      $display("STUCK %s word %0d bit %0d at %0d", own_name, fault_addr, fakeram_256x128_stuck::bit_index,
               fakeram_256x128_stuck::value);
    end
  endtask

  initial begin
    own_name = plain_name($sformatf("%m"));
    stuck_serial = 0;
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
    if (stuck_serial != fakeram_256x128_stuck::serial) take_stuck();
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
