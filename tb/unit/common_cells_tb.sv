// Reset synchronizer, bit synchronizer, pipeline register and clock gate
`timescale 1ns / 1ps

module common_cells_tb;
  import bsar_pkg::*;

  logic clk = 1'b0;
  int errors = 0;

  always #0.5 clk = ~clk;

  // Reset synchronizer
  logic arst_n = 1'b0;
  logic rst_n_early;
  logic rst_n;

  bsar_reset_sync u_reset_sync (
    .clk         (clk),
    .arst_n      (arst_n),
    .rst_n_early (rst_n_early),
    .rst_n       (rst_n)
  );

  // Synchronizer and pipeline
  logic [2:0] sync_d = 3'b000;
  logic [2:0] sync_q;
  logic [7:0] pipe_d = 8'h00;
  logic [7:0] pipe_q;

  bsar_sync #(
    .WIDTH (3)
  ) u_sync (
    .clk (clk),
    .d   (sync_d),
    .q   (sync_q)
  );

  bsar_pipe #(
    .WIDTH       (8),
    .STAGES      (3),
    .RESET_VALUE (8'ha5)
  ) u_pipe (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pipe_d),
    .q     (pipe_q)
  );

  // Clock gate
  logic gate_enable = 1'b0;
  logic gate_test = 1'b0;
  logic gated_clk;
  int   gated_edges = 0;

  bsar_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (gate_test),
    .gated_clk   (gated_clk)
  );

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  task automatic expect_bit(input logic actual, input logic expected, input string what);
    if (actual !== expected) begin
      $error("%s is %b, expected %b", what, actual, expected);
      errors++;
    end
  endtask

  task automatic gated_edges_in(input int cycles, input int expected, input string what);
    int start_edges;
    start_edges = gated_edges;
    repeat (cycles) @(negedge clk);
    if (gated_edges - start_edges != expected) begin
      $error("%s: %0d gated edges in %0d cycles, expected %0d", what, gated_edges - start_edges, cycles, expected);
      errors++;
    end
  endtask

  initial begin
    // Release: rst_n_early two edges after arst_n, rst_n two edges later
    repeat (5) @(negedge clk);
    expect_bit(rst_n_early, 1'b0, "rst_n_early in reset");
    expect_bit(rst_n, 1'b0, "rst_n in reset");
    expect_bit(pipe_q[0], 1'b1, "pipe reset value bit 0");
    if (pipe_q !== 8'ha5) begin
      $error("pipe holds %h in reset", pipe_q);
      errors++;
    end
    arst_n = 1'b1;
    @(negedge clk);
    expect_bit(rst_n_early, 1'b0, "rst_n_early one edge after release");
    @(negedge clk);
    expect_bit(rst_n_early, 1'b1, "rst_n_early two edges after release");
    expect_bit(rst_n, 1'b0, "rst_n two edges after release");
    @(negedge clk);
    expect_bit(rst_n, 1'b0, "rst_n three edges after release");
    @(negedge clk);
    expect_bit(rst_n, 1'b1, "rst_n four edges after release");

    // Synchronizer and pipeline latency
    sync_d = 3'b101;
    pipe_d = 8'h3c;
    @(negedge clk);
    sync_d = 3'b010;
    pipe_d = 8'h00;
    if (sync_q === 3'b101) begin
      $error("synchronizer passed data in one edge");
      errors++;
    end
    @(negedge clk);
    if (sync_q !== 3'b101) begin
      $error("synchronizer holds %b two edges later", sync_q);
      errors++;
    end
    if (pipe_q === 8'h3c) begin
      $error("pipeline passed data in two edges");
      errors++;
    end
    @(negedge clk);
    if (pipe_q !== 8'h3c || sync_q !== 3'b010) begin
      $error("pipeline holds %h three edges later, synchronizer %b", pipe_q, sync_q);
      errors++;
    end

    // Assertion: rst_n_early falls at once, rst_n two edges later
    #0.2 arst_n = 1'b0;
    #0.01 expect_bit(rst_n_early, 1'b0, "rst_n_early without a clock edge");
    expect_bit(rst_n, 1'b1, "rst_n before an edge");
    @(negedge clk);
    expect_bit(rst_n, 1'b1, "rst_n one edge after assertion");
    @(negedge clk);
    expect_bit(rst_n, 1'b0, "rst_n two edges after assertion");
    @(negedge clk);
    if (pipe_q !== 8'ha5) begin
      $error("pipe holds %h one edge into reset", pipe_q);
      errors++;
    end
    arst_n = 1'b1;

    // Clock gate: whole pulses only, enable taken while the clock is low
    gated_edges_in(5, 0, "disabled");
    gate_enable = 1'b1;
    gated_edges_in(5, 5, "enabled");
    @(posedge clk);
    #0.2 gate_enable = 1'b0;
    expect_bit(gated_clk, 1'b1, "gated clock after enable falls in the high phase");
    @(negedge clk);
    gated_edges_in(4, 0, "disabled again");
    @(posedge clk);
    #0.2 gate_enable = 1'b1;
    expect_bit(gated_clk, 1'b0, "gated clock after enable rises in the high phase");
    @(negedge clk);
    gate_enable = 1'b0;
    gate_test = 1'b1;
    gated_edges_in(3, 3, "test enable");
    gate_test = 1'b0;
    gated_edges_in(3, 0, "both low");

    if (errors != 0) begin
      $fatal(1, "common_cells_tb: %0d errors", errors);
    end
    $display("common_cells_tb: PASS");
    $finish;
  end

endmodule
