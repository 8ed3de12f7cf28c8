// Unit testbench of the top's control: register node, BIST controller and initialization window
`timescale 1ns/1ps
module top_control_tb;
  import bsar_pkg::*;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  localparam int PARTITIONS = SLICES + 1;
  localparam int RUN_CYCLES = 60;
  localparam int PIN_SYNC_CYCLES = 2;

  logic                  rst_n;
  logic                  cfg_in_valid;
  logic [CFG_W-1:0]      cfg_in_data;
  logic                  cfg_out_valid;
  logic [CFG_W-1:0]      cfg_out_data;
  logic [5:0]            drop_count;
  logic                  bist_start;
  logic                  bist_start_sync;
  logic                  bist_request;
  logic                  reinit_request;
  logic                  bist_mode;
  logic                  bist_pulse;
  logic                  bist_hold;
  logic                  bist_busy;
  logic                  bist_done;
  logic                  bist_fail;
  logic                  bist_refused;
  logic [SLICES:0]       bist_fail_by_partition;
  logic                  window;
  logic [SLICES:0]       partition_done;
  logic [SLICES:0]       partition_fail;
  logic [SLICES:0]       partition_idle;

  bsar_top_regs u_regs (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .cfg_in_valid           (cfg_in_valid),
    .cfg_in_data            (cfg_in_data),
    .cfg_out_valid          (cfg_out_valid),
    .cfg_out_data           (cfg_out_data),
    .bist_busy              (bist_busy),
    .bist_done              (bist_done),
    .bist_fail              (bist_fail),
    .bist_refused           (bist_refused),
    .bist_fail_by_partition (bist_fail_by_partition),
    .credit_init            (window),
    .drop_count             (drop_count),
    .bist_request           (bist_request),
    .reinit_request         (reinit_request)
  );

  bsar_sync #(.WIDTH(1)) u_pin_sync (
    .clk (clk),
    .d   (bist_start),
    .q   (bist_start_sync)
  );

  bsar_bist_ctrl u_ctrl (
    .clk               (clk),
    .rst_n             (rst_n),
    .register_start    (bist_request),
    .pin_start         (bist_start_sync),
    .partition_done    (partition_done),
    .partition_fail    (partition_fail),
    .partition_idle    (partition_idle),
    .window            (window),
    .bist_mode         (bist_mode),
    .bist_start        (bist_pulse),
    .hold              (bist_hold),
    .busy              (bist_busy),
    .done              (bist_done),
    .fail              (bist_fail),
    .refused           (bist_refused),
    .fail_by_partition (bist_fail_by_partition)
  );

  bsar_top_init u_init (
    .clk     (clk),
    .rst_n   (rst_n),
    .hold    (bist_hold),
    .restart (reinit_request),
    .window  (window)
  );

  int cycle = 0;
  int errors = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Partitions: done drops a few cycles after the start pulse and rises RUN_CYCLES later
  int  pulses = 0;
  int  mode_rises = 0;
  int  done_at = -1;
  int  window_fall = -1;
  logic mode_last = 1'b0;
  logic window_last = 1'b1;

  always @(posedge clk) begin
    if (rst_n) begin
      if (bist_pulse) begin
        pulses++;
        done_at = cycle + RUN_CYCLES;
      end
      if (bist_mode && !mode_last) mode_rises++;
      if (!window && window_last) window_fall = cycle;
    end
    mode_last <= bist_mode;
    window_last <= window;
  end

  always @(negedge clk) begin
    if (done_at >= 0 && cycle >= done_at - RUN_CYCLES + 3 && cycle < done_at)
      partition_done = '0;
    else
      partition_done = '1;
  end

  // Register chain to node 0
  task automatic cfg_access(input bit write, input logic [11:0] offset, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    logic [31:0] header;
    int timeout;
    header = '0;
    header[CFG_OFFSET_LO +: 12] = offset;
    header[CFG_NODE_LO +: 4] = 4'(CFG_NODE_TOP);
    header[CFG_WRITE] = write;
    @(negedge clk);
    cfg_in_valid = 1'b1;
    cfg_in_data = header;
    @(negedge clk);
    cfg_in_data = wdata;
    @(negedge clk);
    cfg_in_valid = 1'b0;
    timeout = 0;
    while (!(cfg_out_valid && cfg_out_data[CFG_DONE])) begin
      @(negedge clk);
      timeout++;
      if (timeout > 50) begin
        $error("register access to %h timed out", offset);
        errors++;
        return;
      end
    end
    @(negedge clk);
    rdata = cfg_out_data;
  endtask

  task automatic cfg_write(input logic [11:0] offset, input logic [31:0] wdata);
    logic [31:0] unused;
    cfg_access(1'b1, offset, wdata, unused);
  endtask

  task automatic check_status(input logic [4:0] want, input string what);
    logic [31:0] got;
    cfg_access(1'b0, 12'h002, '0, got);
    if (got[4:0] !== want) begin
      $error("%s: STATUS %b, expected %b", what, got[4:0], want);
      errors++;
    end
  endtask

  // The node offers a write from the third cycle after its header, so a header driven in cycle c
  // acts in cycle c+3.
  task automatic header_at(input int c, input logic [11:0] offset, input logic [31:0] wdata);
    while (cycle != c) @(negedge clk);
    cfg_in_valid = 1'b1;
    cfg_in_data = '0;
    cfg_in_data[CFG_OFFSET_LO +: 12] = offset;
    cfg_in_data[CFG_WRITE] = 1'b1;
    @(negedge clk);
    cfg_in_data = wdata;
    @(negedge clk);
    cfg_in_valid = 1'b0;
  endtask

  // A write acts a few cycles after its header, so the window is looked at only after that
  task automatic wait_window_closed();
    int timeout;
    repeat (8) @(negedge clk);
    timeout = 0;
    while ((window || bist_busy) && timeout < 2000) begin
      @(negedge clk);
      timeout++;
    end
    if (window || bist_busy) begin
      $error("window still open at cycle %0d", cycle);
      errors++;
    end
    repeat (4) @(negedge clk);
  endtask

  task automatic reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    done_at = -1;
  endtask

  initial begin
    int start;
    int pulses_before;
    int rises_before;
    int length;
    logic [31:0] value;

    rst_n = 1'b0;
    cfg_in_valid = 1'b0;
    cfg_in_data = '0;
    drop_count = '0;
    bist_start = 1'b0;
    partition_fail = '0;
    partition_idle = '1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    wait_window_closed();

    // A plain run, to time the window that closes it
    start = cycle;
    cfg_write(12'h001, 32'h1);
    wait_window_closed();
    length = window_fall - done_at;
    check_status(5'b00010, "after a run");

    // Register start and pin edge in one cycle: one run
    pulses_before = pulses;
    rises_before = mode_rises;
    start = cycle + 4;
    fork
      header_at(start, 12'h001, 32'h1);
      begin
        while (cycle != start + 3 - PIN_SYNC_CYCLES) @(negedge clk);
        bist_start = 1'b1;
      end
      begin
        while (cycle != start + 3) @(negedge clk);
        if (!(bist_request && bist_start_sync && !u_ctrl.pin_last)) begin
          $error("register and pin starts not in one cycle");
          errors++;
        end
      end
    join
    wait_window_closed();
    bist_start = 1'b0;
    if (pulses != pulses_before + 1 || mode_rises != rises_before + 1) begin
      $error("register and pin starts in one cycle gave %0d runs", pulses - pulses_before);
      errors++;
    end
    check_status(5'b00010, "after the joint start");

    // Starts from the register and the pin during a run are ignored, not refused
    pulses_before = pulses;
    cfg_write(12'h001, 32'h1);
    repeat (20) @(negedge clk);
    cfg_write(12'h001, 32'h1);
    bist_start = 1'b1;
    repeat (6) @(negedge clk);
    bist_start = 1'b0;
    check_status(5'b10001, "starts during a run");
    wait_window_closed();
    if (pulses != pulses_before + 1) begin
      $error("starts during a run gave %0d runs", pulses - pulses_before);
      errors++;
    end
    check_status(5'b00010, "after starts during a run");

    // Re-initialization while the engines run changes nothing
    cfg_write(12'h001, 32'h1);
    repeat (10) @(negedge clk);
    cfg_write(12'h001, 32'h2);
    wait_window_closed();
    if (window_fall - done_at != length) begin
      $error("re-initialization during the engines' run moved the window's end by %0d cycles",
             window_fall - done_at - length);
      errors++;
    end

    // Re-initialization in the closing window restarts it
    pulses_before = pulses;
    cfg_write(12'h001, 32'h1);
    while (pulses == pulses_before || cycle < done_at + 100) @(negedge clk);
    start = cycle;
    header_at(start + 1, 12'h001, 32'h2);
    wait_window_closed();
    if (window_fall != start + 1 + 3 + CREDIT_INIT_CYCLES + 2) begin
      $error("re-initialization in the closing window: window fell %0d cycles after it, expected %0d",
             window_fall - start - 4, CREDIT_INIT_CYCLES + 2);
      errors++;
    end
    check_status(5'b00010, "after a re-initialization in the closing window");

    // Both CONTROL bits with a partition busy: the run is refused and the window still opens
    partition_idle[3] = 1'b0;
    pulses_before = pulses;
    start = cycle + 2;
    header_at(start, 12'h001, 32'h3);
    wait_window_closed();
    if (pulses != pulses_before || window_fall != start + 3 + CREDIT_INIT_CYCLES + 2) begin
      $error("both CONTROL bits with a partition busy: %0d runs, window fell %0d cycles after the write",
             pulses - pulses_before, window_fall - start - 3);
      errors++;
    end
    check_status(5'b01010, "after both bits with a partition busy");
    partition_idle[3] = 1'b1;

    // Both bits with every partition idle: one run
    pulses_before = pulses;
    cfg_write(12'h001, 32'h3);
    wait_window_closed();
    if (pulses != pulses_before + 1) begin
      $error("both CONTROL bits gave %0d runs", pulses - pulses_before);
      errors++;
    end
    check_status(5'b00010, "after both bits");

    // A core reset in a run aborts it
    cfg_write(12'h001, 32'h1);
    repeat (20) @(negedge clk);
    reset(4);
    check_status(5'b10000, "after a reset in a run");
    wait_window_closed();
    check_status(5'b00000, "after the window of that reset");

    // The pin held high through a reset starts nothing until it rises again
    pulses_before = pulses;
    bist_start = 1'b1;
    reset(4);
    wait_window_closed();
    repeat (10) @(negedge clk);
    if (pulses != pulses_before) begin
      $error("pin held high through a reset started a run");
      errors++;
    end
    bist_start = 1'b0;
    repeat (4) @(negedge clk);
    bist_start = 1'b1;
    repeat (4) @(negedge clk);
    bist_start = 1'b0;
    wait_window_closed();
    if (pulses != pulses_before + 1) begin
      $error("pin edge after the reset gave %0d runs", pulses - pulses_before);
      errors++;
    end

    // Re-initialization inside the window of a reset restarts it
    reset(4);
    repeat (100) @(negedge clk);
    start = cycle;
    header_at(start, 12'h001, 32'h2);
    wait_window_closed();
    if (window_fall != start + 3 + CREDIT_INIT_CYCLES + 2) begin
      $error("re-initialization in the reset's window: window fell %0d cycles after it, expected %0d",
             window_fall - start - 3, CREDIT_INIT_CYCLES + 2);
      errors++;
    end

    // CREDIT_DROP: a clearing write loses the credits of its own cycle and keeps the next
    cfg_write(12'h003, 32'h0);
    start = cycle + 2;
    fork
      header_at(start, 12'h003, 32'h0);
      begin
        while (cycle != start + 3) @(negedge clk);
        drop_count = 6'd3;
        @(negedge clk);
        drop_count = 6'd2;
        @(negedge clk);
        drop_count = '0;
      end
    join
    cfg_access(1'b0, 12'h003, '0, value);
    if (value !== 32'd2) begin
      $error("CREDIT_DROP %0d after a clear in the cycle of 3 credits and before 2, expected 2", value);
      errors++;
    end

    if (errors == 0)
      $display("top_control_tb: PASS");
    else
      $error("top_control_tb: FAIL, %0d errors", errors);
    $finish;
  end

  initial begin
    #200000;
    $error("top_control_tb: testbench timed out");
    $finish;
  end

endmodule
