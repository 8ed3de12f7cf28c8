// Four-state reset check of the top: every control output must be known from the release of reset on
module reset_check_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import bsar_pkg::*;

  localparam int RESET_CYCLES = 64;
  localparam int CHECK_CYCLES = CREDIT_INIT_CYCLES + 200;
  localparam int CONTROLS = 15;

  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;

  initial begin
    core_clk = 1'b0;
    forever #0.470 core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    forever #4 ring_clk = ~ring_clk;
  end

  // Idle stimulus
  // Every valid and control input is held low, and every data input is left unknown, so that an
  // unknown control output can also come from data that leaks into a control path.
  logic [LANES*CLIENT_W-1:0] grant_client = 'x;
  logic [LANES-1:0]          block_valid [SLICES];
  logic                      credit_valid;
  logic                      credit_buf;
  logic                      credit_init;
  logic                      ring_in_ready;
  logic                      ring_out_valid;
  logic                      bist_done;
  logic                      bist_fail;

  // Data outputs, not judged here
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES*BLOCK_W-1:0]  block_data [SLICES];
  logic [GCLIENT_W-1:0]      credit_client;
  logic [CREDIT_COUNT_W-1:0] credit_count;
  logic [RING_W-1:0]         ring_out_data;
  logic [SLICE_CHAINS-1:0]   scan_out_slice;
  logic [INGRESS_CHAINS-1:0] scan_out_ingress;
  logic [TOP_CHAINS-1:0]     scan_out_top;
  /* verilator lint_on UNUSEDSIGNAL */

  bsar_top dut (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .core_rst_n       (core_rst_n),
    .ring_rst_n       (ring_rst_n),
    .cell_valid       (1'b0),
    .cell_header      ({HEADER_W{1'bx}}),
    .cell_data        ({CELL_W{1'bx}}),
    .credit_valid     (credit_valid),
    .credit_client    (credit_client),
    .credit_count     (credit_count),
    .credit_buf       (credit_buf),
    .credit_init      (credit_init),
    .grant0_valid     ('0),
    .grant0_client    (grant_client),
    .grant1_valid     ('0),
    .grant1_client    (grant_client),
    .grant2_valid     ('0),
    .grant2_client    (grant_client),
    .grant3_valid     ('0),
    .grant3_client    (grant_client),
    .block0_valid     (block_valid[0]),
    .block0_data      (block_data[0]),
    .block1_valid     (block_valid[1]),
    .block1_data      (block_data[1]),
    .block2_valid     (block_valid[2]),
    .block2_data      (block_data[2]),
    .block3_valid     (block_valid[3]),
    .block3_data      (block_data[3]),
    .ring_in_valid    (1'b0),
    .ring_in_data     ({RING_W{1'bx}}),
    .ring_in_ready    (ring_in_ready),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .ring_out_ready   (1'b1),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_sel         ('0),
    .scan_in_slice    ({SLICE_CHAINS{1'bx}}),
    .scan_out_slice   (scan_out_slice),
    .scan_in_ingress  ({INGRESS_CHAINS{1'bx}}),
    .scan_out_ingress (scan_out_ingress),
    .scan_in_top      ({TOP_CHAINS{1'bx}}),
    .scan_out_top     (scan_out_top),
    .bist_start       (1'b0),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail)
  );

  // Control outputs
  logic [CONTROLS-1:0] controls;
  string names [CONTROLS] = '{
    "credit_valid", "credit_buf", "credit_init",
    "block0_valid[0]", "block0_valid[1]", "block1_valid[0]", "block1_valid[1]",
    "block2_valid[0]", "block2_valid[1]", "block3_valid[0]", "block3_valid[1]",
    "bist_done", "bist_fail", "ring_in_ready", "ring_out_valid"
  };
  assign controls = {ring_out_valid, ring_in_ready, bist_fail, bist_done,
                     block_valid[3], block_valid[2], block_valid[1], block_valid[0],
                     credit_init, credit_buf, credit_valid};

  int unknown_cycles [CONTROLS];
  int credit_messages;
  int failures;

  initial begin
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // Sample between edges
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge core_clk);
      for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
        if ($isunknown(controls[bit_index])) begin
          if (unknown_cycles[bit_index] == 0)
            $display("RESET_CHECK %s unknown at cycle %0d after release (%0t)", names[bit_index], cycle, $time);
          unknown_cycles[bit_index]++;
        end
      end
      if (credit_valid === 1'b1)
        credit_messages++;
    end

    // Results
    for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
      $display("RESET_CHECK %s unknown in %0d of %0d cycles", names[bit_index], unknown_cycles[bit_index], CHECK_CYCLES);
      if (unknown_cycles[bit_index] != 0)
        failures++;
    end

    // The credits after the init window show that the check ran past it
    $display("RESET_CHECK credit messages after the init window: %0d", credit_messages);
    if (credit_messages == 0) begin
      $error("RESET_CHECK no credit message after the init window");
      failures++;
    end

    if (failures == 0)
      $display("RESET_CHECK PASS");
    else
      $error("RESET_CHECK FAIL: %0d outputs unknown after reset", failures);
    $finish;
  end

endmodule
