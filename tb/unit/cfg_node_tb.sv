// Three register-chain nodes in a row (numbers 0, 1 and 3) with local registers behind them
`timescale 1ns / 1ps

module cfg_node_tb;
  import bsar_pkg::*;

  localparam int NODES = 3;
  localparam int MESSAGES = 400;
  localparam int PASS_DELAY = 2 * NODES;
  localparam logic [3:0] NODE_ID [NODES] = '{4'd0, 4'd1, 4'd3};
  localparam int ACK_WAIT [NODES] = '{0, 3, 0};

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int cycle = 0;
  int errors = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic             chain_valid [NODES+1];
  logic [CFG_W-1:0] chain_data [NODES+1];

  logic             in_valid = 1'b0;
  logic [CFG_W-1:0] in_data = '0;

  assign chain_valid[0] = in_valid;
  assign chain_data[0] = in_data;

  logic [CFG_W-1:0] local_regs [NODES][16];
  int               accesses [NODES];

  for (genvar n = 0; n < NODES; n++) begin : gen_node
    logic             req;
    logic             req_write;
    logic [11:0]      req_offset;
    logic [CFG_W-1:0] req_wdata;
    logic             ack;
    logic [CFG_W-1:0] ack_rdata;
    int               wait_count;

    bsar_cfg_node u_node (
      .clk           (clk),
      .rst_n         (rst_n),
      .node_id       (NODE_ID[n]),
      .cfg_in_valid  (chain_valid[n]),
      .cfg_in_data   (chain_data[n]),
      .cfg_out_valid (chain_valid[n+1]),
      .cfg_out_data  (chain_data[n+1]),
      .req           (req),
      .req_write     (req_write),
      .req_offset    (req_offset),
      .req_wdata     (req_wdata),
      .ack           (ack),
      .ack_rdata     (ack_rdata)
    );

    // Local side: node 1 answers late, like the queue map
    assign ack = req && (wait_count == ACK_WAIT[n]);
    assign ack_rdata = local_regs[n][req_offset[3:0]];

    always @(posedge clk) begin
      if (!req || ack) begin
        wait_count <= 0;
      end else begin
        wait_count <= wait_count + 1;
      end
      if (ack) begin
        accesses[n] <= accesses[n] + 1;
      end
      if (ack && req_write) begin
        local_regs[n][req_offset[3:0]] <= req_wdata;
      end
    end
  end

  // Output beats of the last node
  int               out_cycle [$];
  logic [CFG_W-1:0] out_beat [$];

  always @(posedge clk) begin
    if (chain_valid[NODES] === 1'b1) begin
      out_cycle.push_back(cycle);
      out_beat.push_back(chain_data[NODES]);
    end else if (rst_n && chain_valid[NODES] !== 1'b0) begin
      $error("chain output valid is %b", chain_valid[NODES]);
      errors++;
    end
  end

  // Reference registers
  logic [CFG_W-1:0] model_regs [NODES][16];

  function automatic int node_index(input logic [3:0] id);
    for (int n = 0; n < NODES; n++) begin
      if (NODE_ID[n] == id) begin
        return n;
      end
    end
    return -1;
  endfunction

  task automatic send(input logic [CFG_W-1:0] header, input logic [CFG_W-1:0] data);
    int sent;
    int index;
    int expect_accesses;
    logic [CFG_W-1:0] expect_header;
    logic [CFG_W-1:0] expect_data;
    int waited;

    index = node_index(header[CFG_NODE_LO +: 4]);
    expect_header = header;
    expect_data = data;
    if (index >= 0 && !header[CFG_DONE]) begin
      expect_header[CFG_DONE] = 1'b1;
      expect_accesses = accesses[index] + 1;
      if (header[CFG_WRITE]) begin
        model_regs[index][header[3:0]] = data;
      end else begin
        expect_data = model_regs[index][header[3:0]];
      end
    end

    @(negedge clk);
    in_valid = 1'b1;
    in_data = header;
    sent = cycle;
    @(negedge clk);
    in_data = data;
    @(negedge clk);
    in_valid = 1'b0;
    in_data = $urandom;

    waited = 0;
    while (out_beat.size() < 2 && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    repeat (3) @(negedge clk);

    if (out_beat.size() != 2) begin
      $error("header %h: %0d beats came out", header, out_beat.size());
      errors++;
    end else begin
      if (out_beat[0] !== expect_header || out_beat[1] !== expect_data) begin
        $error("header %h data %h: got %h %h, expected %h %h", header, data, out_beat[0], out_beat[1], expect_header, expect_data);
        errors++;
      end
      if (out_cycle[1] != out_cycle[0] + 1) begin
        $error("header %h: beats %0d cycles apart", header, out_cycle[1] - out_cycle[0]);
        errors++;
      end
      if ((index < 0 || header[CFG_DONE]) && out_cycle[0] - sent != PASS_DELAY) begin
        $error("header %h: passed in %0d cycles, expected %0d", header, out_cycle[0] - sent, PASS_DELAY);
        errors++;
      end
    end
    if (index >= 0 && !header[CFG_DONE] && accesses[index] != expect_accesses) begin
      $error("header %h: node %0d made %0d accesses, expected %0d", header, index, accesses[index], expect_accesses);
      errors++;
    end
    out_beat.delete();
    out_cycle.delete();
  endtask

  function automatic logic [CFG_W-1:0] make_header(input logic write, input logic [3:0] node, input logic [11:0] offset, input logic seq, input logic error, input logic done);
    logic [CFG_W-1:0] header;
    header = '0;
    header[CFG_OFFSET_LO +: 12] = offset;
    header[CFG_NODE_LO +: 4] = node;
    header[CFG_SEQ] = seq;
    header[CFG_ERROR] = error;
    header[CFG_DONE] = done;
    header[CFG_WRITE] = write;
    return header;
  endfunction

  initial begin
    for (int n = 0; n < NODES; n++) begin
      accesses[n] = 0;
      for (int r = 0; r < 16; r++) begin
        local_regs[n][r] = CFG_W'(n * 16 + r);
        model_regs[n][r] = CFG_W'(n * 16 + r);
      end
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Directed: write and read back on each node, pass-through and done messages
    send(make_header(1'b1, 4'd1, 12'h005, 1'b0, 1'b0, 1'b0), 32'hdead_beef);
    send(make_header(1'b0, 4'd1, 12'h005, 1'b1, 1'b0, 1'b0), 32'h0);
    send(make_header(1'b1, 4'd0, 12'h00f, 1'b1, 1'b0, 1'b0), 32'h1234_5678);
    send(make_header(1'b0, 4'd0, 12'h00f, 1'b0, 1'b0, 1'b0), 32'hffff_ffff);
    send(make_header(1'b0, 4'd3, 12'h002, 1'b0, 1'b0, 1'b0), 32'h5555_aaaa);
    send(make_header(1'b0, 4'd2, 12'h002, 1'b0, 1'b0, 1'b0), 32'h5555_aaaa);
    send(make_header(1'b1, 4'd15, 12'hfff, 1'b1, 1'b1, 1'b0), 32'h0f0f_0f0f);
    send(make_header(1'b0, 4'd0, 12'h001, 1'b0, 1'b0, 1'b1), 32'h2222_3333);

    // Random messages, one at a time
    for (int m = 0; m < MESSAGES; m++) begin
      logic [3:0] node;
      node = ($urandom % 4 == 0) ? 4'($urandom) : NODE_ID[$urandom % NODES];
      send(make_header(1'($urandom), node, 12'($urandom), 1'($urandom), 1'($urandom), ($urandom % 8) == 0), $urandom);
    end

    if (errors != 0) begin
      $fatal(1, "cfg_node_tb: %0d errors", errors);
    end
    $display("cfg_node_tb: PASS (%0d, %0d and %0d local accesses)", accesses[0], accesses[1], accesses[2]);
    $finish;
  end

endmodule
