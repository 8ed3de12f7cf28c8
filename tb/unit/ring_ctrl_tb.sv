// Unit bench of the ring controller crossing, with a behavioural register chain
`timescale 1ns/1ps
module ring_ctrl_tb;
  import bsar_pkg::*;

  // Clocks and reset pins
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_pin = 1'b0;
  logic ring_rst_pin = 1'b0;

  logic core_clock_on = 1'b1;

  always #0.47
    if (core_clock_on)
      core_clk = !core_clk;
  always #4 ring_clk = !ring_clk;

  // Reset structure of the top
  logic core_rst_n;
  logic ring_rst_n_early;
  logic ring_rst_n;
  logic ring_core_rst_n;
  logic core_ring_rst_n;
  logic unused_early_a;
  logic unused_early_b;
  logic unused_early_c;

  bsar_reset_sync u_core_sync (
    .clk(core_clk), .arst_n(core_rst_pin), .rst_n_early(unused_early_a), .rst_n(core_rst_n));
  bsar_reset_sync u_ring_sync (
    .clk(ring_clk), .arst_n(ring_rst_pin), .rst_n_early(ring_rst_n_early), .rst_n(ring_rst_n));
  bsar_reset_sync u_core_ring_sync (
    .clk(ring_clk), .arst_n(core_rst_pin), .rst_n_early(unused_early_b), .rst_n(ring_core_rst_n));
  bsar_reset_sync u_ring_core_sync (
    .clk(core_clk), .arst_n(ring_rst_n), .rst_n_early(unused_early_c),
    .rst_n(core_ring_rst_n));

  // Device
  logic              ring_in_valid = 1'b0;
  logic [RING_W-1:0] ring_in_data = '0;
  logic              ring_in_ready;
  logic              ring_out_valid;
  logic [RING_W-1:0] ring_out_data;
  logic              ring_out_ready = 1'b1;
  logic              cfg_out_valid;
  logic [CFG_W-1:0]  cfg_out_data;
  logic              cfg_in_valid;
  logic [CFG_W-1:0]  cfg_in_data;

  bsar_ring_ctrl dut (
    .ring_clk, .ring_rst_n, .ring_core_rst_n,
    .core_clk, .core_rst_n, .core_ring_rst_n,
    .ring_in_valid, .ring_in_data, .ring_in_ready,
    .ring_out_valid, .ring_out_data, .ring_out_ready,
    .cfg_out_valid, .cfg_out_data, .cfg_in_valid, .cfg_in_data);

  // Chain model
  // Nodes 0 to 5 exist. Offsets 0x0xx are registers, 0x1xx the same registers behind a slow
  // access (like a queue map write waiting for a free cycle), 0x2xx constants that name their address.
  localparam int CHAIN_CYCLES = 22;
  localparam int SLOW_CYCLES = 300;

  logic [CFG_W-1:0] memory [16];
  logic [CFG_W-1:0] chain_header;
  logic [CFG_W-1:0] chain_data;
  int               chain_state;
  int               chain_wait;
  int               executed;
  logic             inject_remnant = 1'b0;

  function automatic logic [CFG_W-1:0] constant_word(input logic [15:0] address);
    return {address, ~address};
  endfunction

  initial
    for (int i = 0; i < 16; i++)
      memory[i] = 32'h1000 + i;

  always @(posedge core_clk) begin
    cfg_in_valid <= 1'b0;
    if (!core_rst_n) begin
      chain_state <= 0;
    end else begin
      case (chain_state)
        0:
          if (cfg_out_valid) begin
            chain_header <= cfg_out_data;
            chain_state <= 1;
          end
        1: begin
          chain_data <= cfg_out_data;
          chain_wait <= chain_header[11:8] == 4'h1 ? SLOW_CYCLES : CHAIN_CYCLES;
          chain_state <= 2;
        end
        2:
          if (chain_wait > 0) begin
            chain_wait <= chain_wait - 1;
          end else begin
            if (chain_header[15:12] <= 4'd5) begin
              executed <= executed + 1;
              chain_header[CFG_DONE] <= 1'b1;
              if (chain_header[CFG_WRITE]) begin
                if (chain_header[11:8] <= 4'h1)
                  memory[chain_header[3:0]] <= chain_data;
              end else if (chain_header[11:8] <= 4'h1) begin
                chain_data <= memory[chain_header[3:0]];
              end else begin
                chain_data <= constant_word(chain_header[15:0]);
              end
            end
            chain_state <= 3;
          end
        3: begin
          cfg_in_valid <= 1'b1;
          if (inject_remnant) begin
            cfg_in_data <= chain_header ^ (CFG_W'(1) << CFG_SEQ);
            inject_remnant <= 1'b0;
            chain_state <= 5;
          end else begin
            cfg_in_data <= chain_header;
            chain_state <= 4;
          end
        end
        5: begin
          cfg_in_valid <= 1'b1;
          cfg_in_data <= 32'hDEADBEEF;
          chain_state <= 6;
        end
        6:
          chain_state <= 3;
        default: begin
          cfg_in_valid <= 1'b1;
          cfg_in_data <= chain_data;
          chain_state <= 0;
        end
      endcase
    end
  end

  // Scoreboard
  typedef struct {
    logic [7:0]  tag;
    logic        write;
    logic [15:0] address;
    logic [31:0] wdata;
    realtime     accepted;
  } request_t;

  request_t expected [$];
  int       errors = 0;
  int       responses = 0;
  int       error_responses = 0;
  realtime  core_reset_seen = -1000.0;
  realtime  last_latency;

  always @(negedge core_rst_pin)
    core_reset_seen = $realtime;
  always @(posedge core_rst_pin)
    core_reset_seen = $realtime;

  // A ring reset forgets every request that was accepted before it.
  always @(negedge ring_rst_pin)
    expected.delete();

  int accepted_count = 0;
  logic random_ready = 1'b0;

  always @(posedge ring_clk)
    if (random_ready)
      ring_out_ready <= 1'($urandom_range(0, 3) != 0);

  // Ready and valid follow the synchronized ring reset, so they may still be 1 at the first two
  // ring edges after ring_rst_n falls. A request taken there gets no response.
  int ring_edges_in_reset = 0;

  always @(posedge ring_clk)
    ring_edges_in_reset <= ring_rst_pin ? 0 : ring_edges_in_reset + 1;

  always @(posedge ring_clk) begin
    if (!ring_rst_pin && ring_edges_in_reset >= 2 && (ring_in_ready || ring_out_valid)) begin
      $error("ring handshake active two ring edges after ring_rst_n fell");
      errors++;
    end
    if (ring_in_valid && ring_in_ready && ring_rst_pin) begin
      request_t r;
      r.tag = ring_in_data[63:56];
      r.write = ring_in_data[48];
      r.address = ring_in_data[47:32];
      r.wdata = ring_in_data[31:0];
      r.accepted = $realtime;
      expected.push_back(r);
      accepted_count++;
    end
    if (ring_out_valid && ring_out_ready)
      check_response(ring_out_data);
  end

  task automatic check_response(input logic [RING_W-1:0] word);
    request_t r;
    logic     error;
    logic     error_allowed;
    logic [31:0] want;
    responses++;
    if (expected.size() == 0) begin
      $error("response tag %0h without a request", word[63:56]);
      errors++;
      return;
    end
    r = expected.pop_front();
    error = word[49];
    if (error)
      error_responses++;
    last_latency = $realtime - r.accepted;
    if (word[63:56] != r.tag || word[48] != r.write || word[47:32] != r.address
        || word[55:50] != 6'b0) begin
      $error("response %h does not match request tag %0h address %h", word, r.tag, r.address);
      errors++;
      return;
    end
    // A core reset at most six ring cycles before the request, or while it is open, may
    // turn it into an error.
    error_allowed = core_reset_seen >= r.accepted - 48.0 || !core_rst_pin;
    if (r.address[15:12] > 4'd5) begin
      if (!error) begin
        $error("access to missing node %0d answered without error", r.address[15:12]);
        errors++;
      end
      return;
    end
    if (error) begin
      if (!error_allowed) begin
        $error("unexpected error response for tag %0h", r.tag);
        errors++;
      end
      return;
    end
    if (r.write)
      want = '0;
    else if (r.address[11:8] <= 4'h1)
      want = memory[r.address[3:0]];
    else
      want = constant_word(r.address);
    if (word[31:0] != want) begin
      $error("tag %0h address %h read %h, expected %h", r.tag, r.address, word[31:0], want);
      errors++;
    end
  endtask

  // Ring driver
  logic [7:0] next_tag = 8'd0;

  // The monitor counts the transfer at the edge, and the driver looks just after it.
  task automatic send(input logic write, input logic [15:0] address, input logic [31:0] wdata);
    int count;
    count = accepted_count;
    ring_in_data <= {next_tag, 7'b0, write, address, wdata};
    ring_in_valid <= 1'b1;
    next_tag = next_tag + 1'b1;
    do begin
      @(posedge ring_clk);
      #0.1;
    end while (accepted_count == count);
    ring_in_valid <= 1'b0;
  endtask

  task automatic wait_idle(input int limit);
    int count = 0;
    while (expected.size() != 0 && count < limit) begin
      @(posedge ring_clk);
      count++;
    end
    if (expected.size() != 0) begin
      $error("no response after %0d ring cycles", limit);
      errors++;
      expected.delete();
    end
  endtask

  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] wdata);
    send(write, address, wdata);
    wait_idle(200);
  endtask

  task automatic release_resets();
    core_rst_pin <= 1'b1;
    ring_rst_pin <= 1'b1;
    repeat (8) @(posedge ring_clk);
  endtask

  int mark;
  int executed_before;

  initial begin
    executed = 0;
    repeat (4) @(posedge ring_clk);
    release_resets();

    // Plain accesses
    access(1'b1, 16'h0003, 32'hCAFE0003);
    access(1'b0, 16'h0003, '0);
    access(1'b0, 16'h5234, '0);
    access(1'b0, 16'h7001, '0);
    if (error_responses != 1) begin
      $error("missing node not reported");
      errors++;
    end
    $display("ring_ctrl_tb: read latency %0.1f ns", last_latency);

    // Core reset while a slow access is in the chain
    mark = error_responses;
    send(1'b0, 16'h0105, '0);
    repeat (10) @(posedge ring_clk);
    core_rst_pin <= 1'b0;
    repeat (3) @(posedge ring_clk);
    wait_idle(20);
    if (error_responses != mark + 1) begin
      $error("access cut by a core reset was not answered with an error");
      errors++;
    end

    // Request while the core is in reset, and one in the first ring cycle after it
    access(1'b0, 16'h0002, '0);
    if (error_responses != mark + 2) begin
      $error("access during a core reset was not answered with an error");
      errors++;
    end
    core_rst_pin <= 1'b1;
    access(1'b0, 16'h0002, '0);
    repeat (2) access(1'b0, 16'h2345, '0);

    // Ring reset during a slow write, then a read in the first ring cycle after it
    executed_before = executed;
    send(1'b1, 16'h0107, 32'h77777777);
    repeat (10) @(posedge ring_clk);
    ring_rst_pin <= 1'b0;
    repeat (4) @(posedge ring_clk);
    ring_rst_pin <= 1'b1;
    mark = responses;
    access(1'b0, 16'h0009, '0);
    if (executed != executed_before + 2) begin
      $error("the write cut by the ring reset did not complete before the next access");
      errors++;
    end
    access(1'b0, 16'h0007, '0);
    if (responses != mark + 2) begin
      $error("responses after the ring reset: %0d, expected 2", responses - mark);
      errors++;
    end

    // A message with the other sequence bit ahead of the real one
    inject_remnant <= 1'b1;
    access(1'b0, 16'h0003, '0);
    inject_remnant <= 1'b1;
    access(1'b0, 16'h1203, '0);

    // Core reset with core_clk stopped while a request waits
    mark = error_responses;
    send(1'b0, 16'h0104, '0);
    repeat (5) @(posedge ring_clk);
    core_rst_pin <= 1'b0;
    #0.1;
    core_clock_on = 1'b0;
    wait_idle(20);
    if (error_responses != mark + 1) begin
      $error("waiting access not answered while core_clk was stopped in reset");
      errors++;
    end
    core_clock_on = 1'b1;
    repeat (4) @(posedge core_clk);
    core_rst_pin <= 1'b1;
    repeat (6) @(posedge ring_clk);
    access(1'b0, 16'h0004, '0);

    // Random traffic with resets of either domain
    random_ready = 1'b1;
    for (int i = 0; i < 400; i++) begin
      logic [15:0] address;
      address = {4'($urandom_range(0, 6)), 4'($urandom_range(0, 2)), 4'h0, 4'($urandom_range(0, 15))};
      fork
        send(1'($urandom_range(0, 1)), address, $urandom);
        begin
          if ($urandom_range(0, 19) == 0) begin
            repeat ($urandom_range(0, 40)) @(posedge core_clk);
            // The pins move between clock edges, where the bench can judge them exactly.
            #0.05;
            if ($urandom_range(0, 1) == 0) begin
              core_rst_pin <= 1'b0;
              repeat ($urandom_range(1, 40)) @(posedge core_clk);
              #0.05;
              core_rst_pin <= 1'b1;
            end else begin
              ring_rst_pin <= 1'b0;
              repeat ($urandom_range(1, 60)) @(posedge core_clk);
              #0.05;
              ring_rst_pin <= 1'b1;
            end
          end
        end
      join
      wait_idle(600);
    end
    random_ready = 1'b0;
    ring_out_ready <= 1'b1;

    $display("ring_ctrl_tb: %0d responses, %0d with error", responses, error_responses);
    if (errors == 0)
      $display("ring_ctrl_tb: PASS");
    else
      $display("ring_ctrl_tb: FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #2ms;
    $error("ring_ctrl_tb: watchdog");
    $finish;
  end

endmodule
