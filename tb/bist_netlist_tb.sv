// March C- on the routed netlists, started and read back over the ring, with every macro's
// operations and mismatches counted at its pins and its engine's compare flop, and its own fail bit
// read from its partition's BIST_MACRO_FAIL (bist_macros.svh)
module bist_netlist_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import bsar_pkg::*;

  localparam real CORE_HALF_NS = 0.4705;
  localparam real RING_HALF_NS = 4.0;
  localparam int RESET_RING_CYCLES = 10;
  localparam int INIT_TIMEOUT = 2000;
  localparam int RING_TIMEOUT = 400;
  localparam int BUSY_CHECK_CYCLES = 2000;
  localparam int CYCLE_LIMIT = 20000;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int PROGRESS_CYCLES = 500;
  localparam logic [31:0] ID_VALUE = 32'h4253_4152;

  // Register map
  localparam int TOP_ID = 'h000;
  localparam int TOP_CONTROL = 'h001;
  localparam int TOP_STATUS = 'h002;
  localparam int INGRESS_STATUS = 'h104;
  localparam int INGRESS_MACRO_FAIL = 'h105;
  localparam int SLICE_STATUS = 'h060;
  localparam int SLICE_MACRO_FAIL = 'h061;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  initial forever #(CORE_HALF_NS) core_clk = ~core_clk;

  initial begin
    #1.3;
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  // Pins
  // Traffic, grants and the scan pins are held at 0 for the whole run.
  logic credit_valid;
  logic [GCLIENT_W-1:0] credit_client;
  logic [CREDIT_COUNT_W-1:0] credit_count;
  logic credit_buf;
  logic credit_init;
  logic [LANES-1:0] block_valid [SLICES];
  logic [LANES*BLOCK_W-1:0] block_data [SLICES];
  logic ring_in_valid = 1'b0;
  logic [RING_W-1:0] ring_in_data = '0;
  logic ring_in_ready;
  logic ring_out_valid;
  logic [RING_W-1:0] ring_out_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SLICE_CHAINS-1:0] scan_out_slice;
  logic [INGRESS_CHAINS-1:0] scan_out_ingress;
  logic [TOP_CHAINS-1:0] scan_out_top;
  logic bist_done;
  logic bist_fail;

  bsar_top dut (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .core_rst_n       (core_rst_n),
    .ring_rst_n       (ring_rst_n),
    .cell_valid       (1'b0),
    .cell_header      ({HEADER_W{1'b0}}),
    .cell_data        ({CELL_W{1'b0}}),
    .credit_valid     (credit_valid),
    .credit_client    (credit_client),
    .credit_count     (credit_count),
    .credit_buf       (credit_buf),
    .credit_init      (credit_init),
    .grant0_valid     ({LANES{1'b0}}),
    .grant0_client    ({LANES*CLIENT_W{1'b0}}),
    .grant1_valid     ({LANES{1'b0}}),
    .grant1_client    ({LANES*CLIENT_W{1'b0}}),
    .grant2_valid     ({LANES{1'b0}}),
    .grant2_client    ({LANES*CLIENT_W{1'b0}}),
    .grant3_valid     ({LANES{1'b0}}),
    .grant3_client    ({LANES*CLIENT_W{1'b0}}),
    .block0_valid     (block_valid[0]),
    .block0_data      (block_data[0]),
    .block1_valid     (block_valid[1]),
    .block1_data      (block_data[1]),
    .block2_valid     (block_valid[2]),
    .block2_data      (block_data[2]),
    .block3_valid     (block_valid[3]),
    .block3_data      (block_data[3]),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_in_ready    (ring_in_ready),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .ring_out_ready   (1'b1),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_sel         (2'b00),
    .scan_in_slice    ({SLICE_CHAINS{1'b0}}),
    .scan_out_slice   (scan_out_slice),
    .scan_in_ingress  ({INGRESS_CHAINS{1'b0}}),
    .scan_out_ingress (scan_out_ingress),
    .scan_in_top      ({TOP_CHAINS{1'b0}}),
    .scan_out_top     (scan_out_top),
    .bist_start       (1'b0),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail)
  );

  // Macro pins, compare flops and the partitions' bist_mode
  `include "bist_macros.svh"

  // Core cycles
  int cycle = 0;
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  always @(posedge core_clk) begin
    cycle++;
    if (cycle % PROGRESS_CYCLES == 0) $display("[%0d] %0t", cycle, $time);
    if (cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: no result after %0d core cycles", WATCHDOG_CYCLES));
      report();
    end
  end

  // Per-macro counts while the macro's partition is in BIST mode
  // Sampled on the falling edge, when the zero-delay cell models have settled.
  int macro_ops [MACROS];
  int macro_writes [MACROS];
  int macro_mismatches [MACROS];
  int macro_unknown [MACROS];
  int mode_cycles [SLICES+1];
  bit counting = 0;

  initial
    for (int m = 0; m < MACROS; m++) begin
      macro_ops[m] = 0;
      macro_writes[m] = 0;
      macro_mismatches[m] = 0;
      macro_unknown[m] = 0;
    end

  always @(negedge core_clk) begin
    if (counting) begin
      for (int p = 0; p <= SLICES; p++)
        if (partition_mode[p] === 1'b1) mode_cycles[p]++;
      for (int m = 0; m < MACROS; m++) begin
        if (partition_mode[macro_partition[m]] === 1'b1) begin
          if ($isunknown({macro_op[m], macro_write[m], macro_mismatch[m]})) macro_unknown[m]++;
          if (macro_op[m] === 1'b1) macro_ops[m]++;
          if (macro_write[m] === 1'b1) macro_writes[m]++;
        end
        if (macro_mismatch[m] === 1'b1) macro_mismatches[m]++;
      end
    end
  end

  // bist_done pin
  int start_cycle = 0;
  int status_cycle = -1;
  int done_pin_cycle = -1;

  always @(negedge core_clk)
    if (counting && done_pin_cycle < 0 && bist_done === 1'b1) done_pin_cycle = cycle;

  // Ring master
  // Inputs change on the falling ring edge and outputs are read there, half a cycle from any edge
  // of the netlist's flops.
  int ring_tag = 0;
  int accept_cycle = 0;
  int response_cycle = 0;
  logic [31:0] ring_data;
  bit ring_error;

  task automatic register_access(input bit write, input int node, input int offset, input logic [31:0] wdata);
    logic [RING_W-1:0] response;
    int waited;
    int tag;
    tag = ring_tag;
    ring_tag = (ring_tag + 1) % 256;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {8'(tag), 7'b0, write, 4'(node), 12'(offset), wdata};
    #1;
    waited = 0;
    while (ring_in_ready !== 1'b1) begin
      @(negedge ring_clk);
      #1;
      if (++waited > RING_TIMEOUT) begin
        fail($sformatf("ring_in_ready %b for %0d ring cycles (node %0d offset %h)", ring_in_ready, waited, node,
                       offset));
        ring_in_valid = 1'b0;
        ring_error = 1;
        ring_data = 'x;
        return;
      end
    end
    @(posedge ring_clk);
    accept_cycle = cycle;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    waited = 0;
    while (ring_out_valid !== 1'b1) begin
      @(negedge ring_clk);
      if (++waited > RING_TIMEOUT) begin
        fail($sformatf("no ring response after %0d ring cycles (node %0d offset %h)", waited, node, offset));
        ring_error = 1;
        ring_data = 'x;
        return;
      end
    end
    response = ring_out_data;
    @(posedge ring_clk);
    response_cycle = cycle;
    ring_data = response[31:0];
    ring_error = response[49];
    if ($isunknown(response) || int'(response[63:56]) != tag || int'(response[47:44]) != node
        || int'(response[43:32]) != offset || response[48] != write || response[55:50] != 0)
      fail($sformatf("ring response %h does not answer tag %0d node %0d offset %h write %0d", response, tag, node,
                     offset, write));
    if (ring_error) fail($sformatf("ring response %h has error set", response));
  endtask

  task automatic register_read(input int node, input int offset, output logic [31:0] data);
    register_access(1'b0, node, offset, '0);
    data = ring_data;
  endtask

  function automatic string partition_name(int p);
    return p == 0 ? "ingress" : $sformatf("slice%0d", p - 1);
  endfunction

  task automatic read_macro_fail(input int p, output logic [31:0] data);
    if (p == 0) register_read(CFG_NODE_INGRESS, INGRESS_MACRO_FAIL, data);
    else register_read(CFG_NODE_SLICE0 + p - 1, SLICE_MACRO_FAIL, data);
  endtask

  // Result
  logic [31:0] top_status = 'x;
  logic [31:0] slice_status [SLICES];
  logic [31:0] ingress_status = 'x;
  logic [31:0] macro_fail [SLICES+1];
  bit reported = 0;

  function automatic void report();
    int expected_ops;
    int named;
    int ring_named;
    logic ring_bit;
    logic [31:0] listed [SLICES+1];
    if (reported) return;
    reported = 1;
    counting = 0;
    $display("FIGURE bist_cycles_status %0d", status_cycle < 0 ? -1 : status_cycle - start_cycle);
    $display("FIGURE bist_cycles_done_pin %0d", done_pin_cycle < 0 ? -1 : done_pin_cycle - start_cycle);
    for (int p = 0; p <= SLICES; p++)
      $display("FIGURE bist_mode_cycles %s %0d", partition_name(p), mode_cycles[p]);
    $display("READBACK top STATUS %h: busy %b done %b fail %b refused %b fail_by_partition %b", top_status,
             top_status[0], top_status[1], top_status[2], top_status[3], top_status[9:5]);
    for (int s = 0; s < SLICES; s++)
      $display("READBACK slice%0d STATUS %h: engine busy %b done %b fail %b", s, slice_status[s],
               slice_status[s][1], slice_status[s][2], slice_status[s][3]);
    $display("READBACK ingress STATUS %h", ingress_status);
    $display("PINS bist_done %b bist_fail %b", bist_done, bist_fail);

    // The ring names the partition: top STATUS bits 9:5, and a slice's own fail bit
    for (int p = 0; p <= SLICES; p++) begin
      if (top_status[5 + p] === 1'b1) $display("RING_FAIL %s (top STATUS bit %0d)", partition_name(p), 5 + p);
      if (p > 0 && slice_status[p - 1][3] === 1'b1)
        $display("RING_FAIL %s (slice STATUS bit 3)", partition_name(p));
    end

    // Each macro's operations and mismatches
    named = 0;
    for (int m = 0; m < MACROS; m++) begin
      expected_ops = 10 * macro_words[m];
      $display("MACRO %s words %0d ops %0d writes %0d mismatches %0d unknown %0d", macro_name[m], macro_words[m],
               macro_ops[m], macro_writes[m], macro_mismatches[m], macro_unknown[m]);
      if (macro_mismatches[m] != 0) begin
        $display("MACRO_FAIL %s mismatches %0d", macro_name[m], macro_mismatches[m]);
        named++;
      end
      if (macro_ops[m] != expected_ops || macro_writes[m] != expected_ops / 2)
        fail($sformatf("%s saw %0d operations and %0d writes in BIST mode, expected %0d and %0d", macro_name[m],
                       macro_ops[m], macro_writes[m], expected_ops, expected_ops / 2));
      if (macro_unknown[m] != 0)
        fail($sformatf("%s had unknown pins or compare flop in %0d BIST cycles", macro_name[m], macro_unknown[m]));
    end

    // The ring names the macro: each partition's BIST_MACRO_FAIL, against the compare flops and STATUS
    for (int p = 0; p <= SLICES; p++) begin
      $display("READBACK %s BIST_MACRO_FAIL %h", partition_name(p), macro_fail[p]);
      listed[p] = '0;
    end
    ring_named = 0;
    for (int m = 0; m < MACROS; m++) begin
      listed[macro_partition[m]][macro_ring_bit[m]] = 1'b1;
      ring_bit = macro_fail[macro_partition[m]][macro_ring_bit[m]];
      if (ring_bit === 1'b1) begin
        $display("RING_MACRO_FAIL %s (%s BIST_MACRO_FAIL bit %0d)", macro_name[m], partition_name(macro_partition[m]),
                 macro_ring_bit[m]);
        ring_named++;
      end
      if (ring_bit !== (macro_mismatches[m] != 0))
        fail($sformatf("%s: bit %0d of %s BIST_MACRO_FAIL reads %b, its compare flop saw %0d mismatches",
                       macro_name[m], macro_ring_bit[m], partition_name(macro_partition[m]), ring_bit,
                       macro_mismatches[m]));
    end
    for (int p = 0; p <= SLICES; p++) begin
      if ((macro_fail[p] & ~listed[p]) !== 32'b0)
        fail($sformatf("%s BIST_MACRO_FAIL reads %h, set or unknown outside its macros' bits %h", partition_name(p),
                       macro_fail[p], listed[p]));
      if (top_status[5 + p] !== (macro_fail[p] != 0))
        fail($sformatf("top STATUS bit %0d is %b, %s BIST_MACRO_FAIL reads %h", 5 + p, top_status[5 + p],
                       partition_name(p), macro_fail[p]));
      if (p > 0 && slice_status[p - 1][3] !== (macro_fail[p] != 0))
        fail($sformatf("%s STATUS bit 3 is %b, its BIST_MACRO_FAIL reads %h", partition_name(p),
                       slice_status[p - 1][3], macro_fail[p]));
    end
    $display("FIGURE ring_macros_named %0d", ring_named);

    // Verdict
    if (status_cycle < 0 || status_cycle - start_cycle >= CYCLE_LIMIT)
      fail($sformatf("BIST took %0d core cycles to the STATUS read showing done, limit %0d",
                     status_cycle < 0 ? -1 : status_cycle - start_cycle, CYCLE_LIMIT));
    if (top_status[3:0] !== 4'b0010 || top_status[9:5] !== 5'b0)
      fail($sformatf("top STATUS %h after BIST, expected done without fail or refusal", top_status));
    for (int s = 0; s < SLICES; s++)
      if (slice_status[s][3:1] !== 3'b010)
        fail($sformatf("slice %0d STATUS %h after BIST, expected the engine done without fail", s, slice_status[s]));
    if (bist_done !== 1'b1 || bist_fail !== 1'b0)
      fail($sformatf("pins after BIST: bist_done %b bist_fail %b", bist_done, bist_fail));
    if (named != 0) fail($sformatf("%0d macros mismatched", named));
    if (ring_named != 0) fail($sformatf("%0d macros named over the ring", ring_named));
    if (failures == 0) $display("BIST_NETLIST PASS");
    else $error("BIST_NETLIST FAIL: %0d failures", failures);
    $finish;
  endfunction

  // Sequence
  initial begin
    logic [31:0] data;
    int waited;
    for (int s = 0; s < SLICES; s++) slice_status[s] = 'x;
    for (int p = 0; p <= SLICES; p++) macro_fail[p] = 'x;
    for (int p = 0; p <= SLICES; p++) mode_cycles[p] = 0;

    // Both resets together with both clocks running, then the ring and the core released
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    $display("[%0d] resets released", cycle);

    // Initialization window after reset
    waited = 0;
    while (credit_init !== 1'b0 && waited < INIT_TIMEOUT) begin
      @(negedge core_clk);
      waited++;
    end
    if (credit_init !== 1'b0) begin
      fail($sformatf("credit_init %b %0d cycles after the core reset", credit_init, waited));
      report();
    end
    $display("[%0d] credit_init fell", cycle);

    register_read(CFG_NODE_TOP, TOP_ID, data);
    if (data !== ID_VALUE) fail($sformatf("ID reads %h", data));
    register_read(CFG_NODE_TOP, TOP_STATUS, data);
    $display("[%0d] top STATUS before BIST %h", cycle, data);
    if (data[3:0] !== 4'b0000) fail($sformatf("top STATUS %h before BIST, expected idle", data));

    // Start from the ring
    counting = 1;
    register_access(1'b1, CFG_NODE_TOP, TOP_CONTROL, 32'h1);
    start_cycle = accept_cycle;
    $display("[%0d] CONTROL write taken by the ring at cycle %0d, answered at cycle %0d", cycle, accept_cycle,
             response_cycle);
    register_read(CFG_NODE_TOP, TOP_STATUS, data);
    $display("[%0d] top STATUS %h", cycle, data);
    if (data[1:0] !== 2'b01) fail($sformatf("top STATUS %h after the start, expected busy", data));

    // Engines busy partway through
    while (cycle - start_cycle < BUSY_CHECK_CYCLES) @(posedge core_clk);
    for (int s = 0; s < SLICES; s++) begin
      register_read(CFG_NODE_SLICE0 + s, SLICE_STATUS, data);
      $display("[%0d] slice%0d STATUS %h", cycle, s, data);
      if (data[3:1] !== 3'b001) fail($sformatf("slice %0d STATUS %h during BIST, expected the engine busy", s, data));
    end
    register_read(CFG_NODE_INGRESS, INGRESS_STATUS, data);
    $display("[%0d] ingress STATUS %h", cycle, data);

    // Poll until done
    top_status = '0;
    while (top_status[1] !== 1'b1 && cycle - start_cycle < WATCHDOG_CYCLES) begin
      register_read(CFG_NODE_TOP, TOP_STATUS, top_status);
      if ($isunknown(top_status)) fail($sformatf("top STATUS %h", top_status));
    end
    if (top_status[1] === 1'b1) status_cycle = response_cycle;
    $display("[%0d] top STATUS %h, done %0d cycles after the start", cycle, top_status, response_cycle - start_cycle);

    // Read back
    for (int s = 0; s < SLICES; s++)
      register_read(CFG_NODE_SLICE0 + s, SLICE_STATUS, slice_status[s]);
    register_read(CFG_NODE_INGRESS, INGRESS_STATUS, ingress_status);

    // Per-macro result
    // Read last, so that the start and the polling keep the ring phase they had in release 1.0 and
    // bist_cycles stays comparable. Three passes, a ring cycle further apart each time, must agree,
    // because a flag that toggles instead of holding can otherwise pass on one lucky read.
    for (int pass = 0; pass < 3; pass++) begin
      repeat (pass) @(posedge ring_clk);
      for (int p = 0; p <= SLICES; p++) begin
        read_macro_fail(p, data);
        if (pass == 0) macro_fail[p] = data;
        else if (data !== macro_fail[p])
          fail($sformatf("%s BIST_MACRO_FAIL read %h after the run, then %h in pass %0d", partition_name(p),
                         macro_fail[p], data, pass));
      end
    end
    report();
  end

endmodule
