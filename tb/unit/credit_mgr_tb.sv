// Unit bench of the credit manager: random releases and refunds, init windows and a reset
`timescale 1ns/1ps
module credit_mgr_tb;
  import bsar_pkg::*;

  logic clk = 1'b0;

  always #0.47 clk = !clk;

  logic                                 rst_n_early = 1'b0;
  logic                                 init_window = 1'b1;
  logic [SLICES-1:0]                    slice_rel_valid = '0;
  logic [SLICES*CLIENT_W-1:0]           slice_rel_client = '0;
  logic [SLICES*CREDIT_COUNT_W-1:0]     slice_rel_count = '0;
  logic                                 ingress_rel_valid = 1'b0;
  logic [GCLIENT_W-1:0]                 ingress_rel_client = '0;
  logic                                 ingress_rel_buf = 1'b0;
  logic                                 credit_valid;
  logic [GCLIENT_W-1:0]                 credit_client;
  logic [CREDIT_COUNT_W-1:0]            credit_count;
  logic                                 credit_buf;
  logic                                 credit_init;
  logic [5:0]                           drop_count;

  bsar_credit_mgr dut (
    .clk, .rst_n_early, .init_window,
    .slice_rel_valid, .slice_rel_client, .slice_rel_count,
    .ingress_rel_valid, .ingress_rel_client, .ingress_rel_buf,
    .credit_valid, .credit_client, .credit_count, .credit_buf, .credit_init, .drop_count);

  // Bookkeeping since the last init window, per client {slice, local client}
  int owed [SLICES][CLIENTS];
  int waited [SLICES][CLIENTS];
  int buf_owed = 0;
  int dropped_expected = 0;
  int dropped_seen = 0;
  int errors = 0;
  int messages = 0;
  int longest_wait = 0;
  logic traffic = 1'b0;

  // Every check looks at the values that the edge samples.
  always @(posedge clk) begin
    if (credit_init) begin
      if (credit_valid || credit_buf) begin
        $error("credit sent while credit_init is asserted");
        errors++;
      end
      for (int s = 0; s < SLICES; s++)
        for (int c = 0; c < CLIENTS; c++) begin
          owed[s][c] = 0;
          waited[s][c] = 0;
        end
      buf_owed = 0;
      for (int s = 0; s < SLICES; s++)
        if (slice_rel_valid[s])
          dropped_expected += int'(slice_rel_count[s*CREDIT_COUNT_W +: CREDIT_COUNT_W]);
      if (ingress_rel_valid)
        dropped_expected++;
    end else begin
      for (int s = 0; s < SLICES; s++)
        if (slice_rel_valid[s])
          owed[s][slice_rel_client[s*CLIENT_W +: CLIENT_W]] +=
            int'(slice_rel_count[s*CREDIT_COUNT_W +: CREDIT_COUNT_W]);
      if (ingress_rel_valid) begin
        if (ingress_rel_client[CLIENT_W-1:0] < CLIENT_W'(CLIENTS))
          owed[ingress_rel_client[GCLIENT_W-1:CLIENT_W]][ingress_rel_client[CLIENT_W-1:0]]++;
        else
          dropped_expected++;
      end
      if (ingress_rel_buf)
        buf_owed++;
      if (credit_valid) begin
        messages++;
        if (credit_count == '0 || credit_client[CLIENT_W-1:0] >= CLIENT_W'(CLIENTS)) begin
          $error("bad credit message client %h count %0d", credit_client, credit_count);
          errors++;
        end else begin
          owed[credit_client[GCLIENT_W-1:CLIENT_W]][credit_client[CLIENT_W-1:0]] -= int'(credit_count);
          waited[credit_client[GCLIENT_W-1:CLIENT_W]][credit_client[CLIENT_W-1:0]] = 0;
        end
      end
      if (credit_buf)
        buf_owed--;
    end
    dropped_seen += int'(drop_count);

    // No credit is sent before it arrived, and none waits longer than a round of all clients.
    for (int s = 0; s < SLICES; s++)
      for (int c = 0; c < CLIENTS; c++) begin
        if (owed[s][c] < 0) begin
          $error("client %0d.%0d received %0d credits too many", s, c, -owed[s][c]);
          errors++;
          owed[s][c] = 0;
        end
        if (owed[s][c] > 0 && !credit_init)
          waited[s][c]++;
        if (waited[s][c] > longest_wait)
          longest_wait = waited[s][c];
        if (waited[s][c] > TOTAL_CLIENTS + 4) begin
          $error("client %0d.%0d waits %0d cycles", s, c, waited[s][c]);
          errors++;
          waited[s][c] = 0;
        end
      end
    if (buf_owed < 0) begin
      $error("elastic-buffer credit sent before it arrived");
      errors++;
      buf_owed = 0;
    end
  end

  // Stimulus, driven just after each edge
  always @(posedge clk) begin
    #0.1;
    if (traffic) begin
      for (int s = 0; s < SLICES; s++) begin
        slice_rel_valid[s] <= $urandom_range(0, 2) == 0;
        slice_rel_client[s*CLIENT_W +: CLIENT_W] <= CLIENT_W'($urandom_range(0, CLIENTS - 1));
        slice_rel_count[s*CREDIT_COUNT_W +: CREDIT_COUNT_W] <= CREDIT_COUNT_W'($urandom_range(1, 15));
      end
      ingress_rel_valid <= $urandom_range(0, 3) == 0;
      ingress_rel_client <= {SLICE_W'($urandom_range(0, SLICES - 1)),
                             CLIENT_W'($urandom_range(0, CLIENTS + 1))};
      ingress_rel_buf <= $urandom_range(0, 1) == 0;
    end else begin
      slice_rel_valid <= '0;
      ingress_rel_valid <= 1'b0;
      ingress_rel_buf <= 1'b0;
    end
  end

  task automatic drain_and_check(input string phase);
    traffic = 1'b0;
    repeat (400) @(posedge clk);
    for (int s = 0; s < SLICES; s++)
      for (int c = 0; c < CLIENTS; c++)
        if (owed[s][c] != 0) begin
          $error("%s: client %0d.%0d still owed %0d credits", phase, s, c, owed[s][c]);
          errors++;
        end
    if (buf_owed != 0) begin
      $error("%s: %0d elastic-buffer credits still owed", phase, buf_owed);
      errors++;
    end
  endtask

  initial begin
    // Reset, then the first window
    repeat (5) @(posedge clk);
    #0.1;
    rst_n_early = 1'b1;
    repeat (20) @(posedge clk);
    #0.1;
    init_window = 1'b0;

    traffic = 1'b1;
    repeat (3000) @(posedge clk);
    drain_and_check("steady traffic");

    // Windows in mid-traffic
    traffic = 1'b1;
    for (int i = 0; i < 10; i++) begin
      repeat ($urandom_range(50, 400)) @(posedge clk);
      #0.1;
      init_window = 1'b1;
      repeat ($urandom_range(1, 30)) @(posedge clk);
      #0.1;
      init_window = 1'b0;
    end
    repeat (500) @(posedge clk);
    drain_and_check("init windows");

    // Core reset in mid-traffic: credit_init must rise at the first edge
    traffic = 1'b1;
    repeat (300) @(posedge clk);
    #0.3;
    rst_n_early = 1'b0;
    @(posedge clk);
    #0.1;
    if (!credit_init) begin
      $error("credit_init did not rise at the first edge of the reset");
      errors++;
    end
    init_window = 1'b1;
    repeat (3) @(posedge clk);
    #0.1;
    rst_n_early = 1'b1;
    repeat (40) @(posedge clk);
    #0.1;
    init_window = 1'b0;
    repeat (1000) @(posedge clk);
    drain_and_check("core reset");

    if (dropped_seen != dropped_expected) begin
      $error("discarded credits counted %0d, expected %0d", dropped_seen, dropped_expected);
      errors++;
    end
    $display("credit_mgr_tb: %0d messages, longest wait %0d cycles, %0d credits discarded",
             messages, longest_wait, dropped_seen);
    if (errors == 0)
      $display("credit_mgr_tb: PASS");
    else
      $display("credit_mgr_tb: FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
