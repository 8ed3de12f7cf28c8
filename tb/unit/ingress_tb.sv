// Unit testbench of the ingress partition
module ingress_tb;
  import bsar_pkg::*;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  // DUT ports
  logic                      rst_n;
  logic                      cell_valid;
  logic [HEADER_W-1:0]       cell_header;
  logic [CELL_W-1:0]         cell_data;
  logic                      fwd_west_valid;
  logic [FWD_HEAD_W-1:0]     fwd_west_head;
  logic [CELL_W-1:0]         fwd_west_data;
  logic                      fwd_east_valid;
  logic [FWD_HEAD_W-1:0]     fwd_east_head;
  logic [CELL_W-1:0]         fwd_east_data;
  logic [SLICES-1:0]         fwd_credit;
  logic                      rel_valid;
  logic [GCLIENT_W-1:0]      rel_client;
  logic                      rel_buf;
  logic                      cfg_in_valid;
  logic [CFG_W-1:0]          cfg_in_data;
  logic                      cfg_out_valid;
  logic [CFG_W-1:0]          cfg_out_data;
  logic                      cfg_clear;
  logic                      bist_mode;
  logic                      bist_start;
  logic                      bist_done;
  logic                      bist_fail;
  logic                      bist_idle;
  logic [INGRESS_CHAINS-1:0] scan_out;

  bsar_ingress dut (
    .core_clk       (clk),
    .core_rst_n     (rst_n),
    .cell_valid     (cell_valid),
    .cell_header    (cell_header),
    .cell_data      (cell_data),
    .fwd_west_valid (fwd_west_valid),
    .fwd_west_head  (fwd_west_head),
    .fwd_west_data  (fwd_west_data),
    .fwd_east_valid (fwd_east_valid),
    .fwd_east_head  (fwd_east_head),
    .fwd_east_data  (fwd_east_data),
    .fwd_credit     (fwd_credit),
    .rel_valid      (rel_valid),
    .rel_client     (rel_client),
    .rel_buf        (rel_buf),
    .cfg_in_valid   (cfg_in_valid),
    .cfg_in_data    (cfg_in_data),
    .cfg_out_valid  (cfg_out_valid),
    .cfg_out_data   (cfg_out_data),
    .cfg_clear      (cfg_clear),
    .bist_mode      (bist_mode),
    .bist_start     (bist_start),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_idle      (bist_idle),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int errors = 0;

  // Reference state
  logic [31:0] map_model [QUEUES];
  logic        lost_model [TOTAL_CLIENTS];
  int          eb_credits;
  int          refunds_expected [TOTAL_CLIENTS];
  int          refunds_seen [TOTAL_CLIENTS];
  int          count_mismatch;
  int          count_overflow;
  int          count_init;
  int          count_forwarded;
  bit          predict_overflow;

  typedef struct {
    logic [FWD_HEAD_W-1:0] head;
    logic [CELL_W-1:0]     data;
    int                    edge_in;
  } cell_t;

  cell_t expected [$];
  int    last_latency;

  // Slices: return write-buffer credits after a delay unless held
  bit hold_credit [SLICES];
  int credit_due [SLICES][$];
  int credit_delay = 3;

  always @(negedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      fwd_credit[s] <= 1'b0;
      if (!hold_credit[s] && credit_due[s].size() > 0 && credit_due[s][0] <= cycle) begin
        void'(credit_due[s].pop_front());
        fwd_credit[s] <= 1'b1;
      end
    end
  end

  // Forward bus monitor
  always @(negedge clk) begin
    if (rst_n && (fwd_west_valid || fwd_east_valid)) begin
      cell_t got;
      cell_t want;
      got.head = fwd_west_valid ? fwd_west_head : fwd_east_head;
      got.data = fwd_west_valid ? fwd_west_data : fwd_east_data;
      if (fwd_west_valid && fwd_east_valid) begin
        $error("both forward valids at cycle %0d", cycle);
        errors++;
      end
      if (fwd_west_head != fwd_east_head || fwd_west_data != fwd_east_data) begin
        $error("west and east buses differ at cycle %0d", cycle);
        errors++;
      end
      if (expected.size() == 0) begin
        $error("unexpected forwarded cell at cycle %0d", cycle);
        errors++;
      end else begin
        want = expected.pop_front();
        last_latency = cycle - want.edge_in;
        if (got.head !== want.head || got.data !== want.data) begin
          $error("cell mismatch at cycle %0d: head %h, expected %h", cycle, got.head, want.head);
          errors++;
        end
        if (fwd_east_valid != got.head[FWD_SLICE_LO + 1]) begin
          $error("cell for slice %0d on the wrong bus", got.head[1:0]);
          errors++;
        end
        credit_due[got.head[1:0]].push_back(cycle + credit_delay);
        count_forwarded++;
      end
    end
  end

  // Credit monitors
  always @(negedge clk) begin
    if (rst_n && rel_buf)
      eb_credits++;
    if (rst_n && rel_valid)
      refunds_seen[rel_client[5:4] * CLIENTS + int'(rel_client[3:0])]++;
  end

  // rel_buf stays low from two cycles after cfg_clear rises until one cycle after it falls
  logic [1:0] clear_seen;
  always @(posedge clk) clear_seen <= {clear_seen[0], cfg_clear};
  always @(negedge clk) begin
    if (rst_n && clear_seen[1] && (rel_buf || rel_valid)) begin
      $error("credit returned during cfg_clear at cycle %0d", cycle);
      errors++;
    end
  end

  // Control outputs are known from the first cycle after reset
  always @(negedge clk) begin
    if (rst_n && $isunknown({fwd_west_valid, fwd_east_valid, rel_valid, rel_client, rel_buf, cfg_out_valid,
                             cfg_out_data, bist_done, bist_fail, bist_idle, scan_out})) begin
      $error("unknown control output at cycle %0d", cycle);
      errors++;
    end
  end

  // Register chain
  task automatic cfg_access(input bit write, input logic [11:0] offset, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    logic [31:0] header;
    int timeout;
    header = '0;
    header[CFG_OFFSET_LO +: 12] = offset;
    header[CFG_NODE_LO +: 4] = 4'(CFG_NODE_INGRESS);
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
      if (timeout > 2000) begin
        $error("register access to %h timed out", offset);
        errors++;
        return;
      end
    end
    if (cfg_out_data[CFG_OFFSET_LO +: 12] != offset) begin
      $error("response for offset %h, expected %h", cfg_out_data[11:0], offset);
      errors++;
    end
    @(negedge clk);
    rdata = cfg_out_data;
  endtask

  task automatic cfg_write(input logic [11:0] offset, input logic [31:0] wdata);
    logic [31:0] unused;
    cfg_access(1'b1, offset, wdata, unused);
  endtask

  task automatic cfg_read(input logic [11:0] offset, output logic [31:0] rdata);
    cfg_access(1'b0, offset, '0, rdata);
  endtask

  task automatic check_reg(input logic [11:0] offset, input logic [31:0] want, input string what);
    logic [31:0] got;
    cfg_read(offset, got);
    if (got !== want) begin
      $error("%s: read %h, expected %h", what, got, want);
      errors++;
    end
  endtask

  task automatic map_set(input int queue, input bit valid, input int slice, input int client);
    logic [31:0] entry;
    entry = '0;
    entry[MAP_VALID] = valid;
    entry[MAP_SLICE_LO +: SLICE_W] = SLICE_W'(slice);
    entry[MAP_CLIENT_LO +: CLIENT_W] = CLIENT_W'(client);
    entry[31:24] = 8'(queue);
    cfg_write(12'(queue), entry);
    map_model[queue] = entry;
  endtask

  // A map write that the model applies in the cycle the SRAM takes it
  bit          map_pending = 1'b0;
  int          map_pending_queue;
  logic [31:0] map_pending_entry;

  function automatic void map_follow();
    if (map_pending && dut.u_map.issue) begin
      map_model[map_pending_queue] = map_pending_entry;
      map_pending = 1'b0;
    end
  endfunction

  always @(negedge clk) map_follow();

  // A register write whose header is at cfg_in in cycle c, answered like any other
  task automatic cfg_write_at(input int c, input logic [11:0] offset, input logic [31:0] wdata);
    int timeout;
    while (cycle != c) @(negedge clk);
    cfg_in_valid = 1'b1;
    cfg_in_data = '0;
    cfg_in_data[CFG_OFFSET_LO +: 12] = offset;
    cfg_in_data[CFG_NODE_LO +: 4] = 4'(CFG_NODE_INGRESS);
    cfg_in_data[CFG_WRITE] = 1'b1;
    @(negedge clk);
    cfg_in_data = wdata;
    @(negedge clk);
    cfg_in_valid = 1'b0;
    timeout = 0;
    while (!(cfg_out_valid && cfg_out_data[CFG_DONE]) && timeout < 2000) begin
      @(negedge clk);
      timeout++;
    end
    repeat (2) @(negedge clk);
  endtask

  // Last cycles of the map sweep and of BIST mode
  int sweep_end = 0;
  int bist_mode_fall = 0;
  logic sweep_last = 1'b0;
  logic bist_mode_last = 1'b0;

  always @(posedge clk) begin
    if (sweep_last && !dut.u_map.sweep_pending) sweep_end = cycle;
    if (bist_mode_last && !bist_mode) bist_mode_fall = cycle;
    sweep_last <= dut.u_map.sweep_pending;
    bist_mode_last <= bist_mode;
  end

  // Cells
  function automatic logic [CELL_W-1:0] random_data();
    logic [CELL_W-1:0] data;
    for (int i = 0; i < CELL_W / 32; i++)
      data[32*i +: 32] = $urandom;
    return data;
  endfunction

  // Drive one cell in the next cycle and predict its outcome
  task automatic send(input int queue, input int slice, input int client, input bit sop, input bit eop,
                      input int bytes);
    logic [HEADER_W-1:0] header;
    logic [31:0]         entry;
    cell_t               item;
    int                  index;
    bit                  accepted;
    header = '0;
    header[HDR_QUEUE_LO +: QUEUE_W] = QUEUE_W'(queue);
    header[HDR_CLIENT_LO +: GCLIENT_W] = {SLICE_W'(slice), CLIENT_W'(client)};
    header[HDR_SOP] = sop;
    header[HDR_EOP] = eop;
    header[HDR_BYTES_LO +: BYTES_W] = BYTES_W'(bytes);
    @(negedge clk);
    map_follow();
    cell_valid = 1'b1;
    cell_header = header;
    cell_data = random_data();
    eb_credits--;
    entry = map_model[queue];
    index = slice * CLIENTS + client;
    accepted = entry[MAP_VALID] && entry[MAP_SLICE_LO +: SLICE_W] == SLICE_W'(slice)
            && entry[MAP_CLIENT_LO +: CLIENT_W] == CLIENT_W'(client) && client < CLIENTS;
    if (cfg_clear) begin
      count_init++;
      eb_credits++;
    end else if (!accepted) begin
      count_mismatch++;
      if (client < CLIENTS) begin
        refunds_expected[index]++;
        lost_model[index] = 1'b1;
      end
    end else if (predict_overflow) begin
      // Sent without a buffer credit, so only the client credit comes back
      count_overflow++;
      eb_credits++;
      refunds_expected[index]++;
      lost_model[index] = 1'b1;
    end else begin
      item.head = '0;
      item.head[FWD_SLICE_LO +: SLICE_W] = SLICE_W'(slice);
      item.head[FWD_CLIENT_LO +: CLIENT_W] = CLIENT_W'(client);
      item.head[FWD_SOP] = sop;
      item.head[FWD_EOP] = eop;
      item.head[FWD_BYTES_LO +: BYTES_W] = BYTES_W'(bytes);
      item.head[FWD_LOST] = lost_model[index];
      item.data = cell_data;
      item.edge_in = cycle + 1;
      lost_model[index] = 1'b0;
      expected.push_back(item);
    end
  endtask

  task automatic idle(input int cycles);
    @(negedge clk);
    cell_valid = 1'b0;
    repeat (cycles - 1) @(negedge clk);
  endtask

  // Wait until the forward bus and credits have settled
  task automatic drain();
    int timeout;
    idle(1);
    timeout = 0;
    while (expected.size() != 0 && timeout < 5000) begin
      @(negedge clk);
      timeout++;
    end
    repeat (80) @(negedge clk);
    if (expected.size() != 0) begin
      $error("%0d cells never forwarded", expected.size());
      errors++;
      expected.delete();
    end
    if (eb_credits != EB_DEPTH) begin
      $error("elastic-buffer credits %0d after drain, expected %0d", eb_credits, EB_DEPTH);
      errors++;
      eb_credits = EB_DEPTH;
    end
  endtask

  // Pick a mapped queue of a given slice
  function automatic int queue_of(input int slice, input int client);
    return slice * 16 + client;
  endfunction

  // After the window the 64 buffer credits return on consecutive cycles from the second cycle on
  task automatic init_window(input int cycles);
    int fall;
    @(negedge clk);
    cfg_clear = 1'b1;
    repeat (cycles) @(negedge clk);
    eb_credits = 0;
    for (int k = 0; k < TOTAL_CLIENTS; k++)
      lost_model[k] = 1'b0;
    cfg_clear = 1'b0;
    fall = cycle;
    repeat (2) @(negedge clk);
    for (int i = 0; i < EB_DEPTH; i++) begin
      if (!rel_buf) begin
        $error("init credit %0d missing in cycle %0d after cfg_clear fell", i, cycle - fall);
        errors++;
      end
      @(negedge clk);
    end
    if (rel_buf) begin
      $error("more than %0d init credits", EB_DEPTH);
      errors++;
    end
  endtask

  initial begin
    logic [31:0] value;
    int          start;
    int          queue;
    int          slice;
    int          client;

    rst_n = 1'b0;
    cell_valid = 1'b0;
    cell_header = '0;
    cell_data = '0;
    cfg_in_valid = 1'b0;
    cfg_in_data = '0;
    cfg_clear = 1'b1;
    bist_mode = 1'b0;
    bist_start = 1'b0;
    predict_overflow = 1'b0;
    for (int q = 0; q < QUEUES; q++)
      map_model[q] = '0;
    for (int k = 0; k < TOTAL_CLIENTS; k++) begin
      lost_model[k] = 1'b0;
      refunds_expected[k] = 0;
      refunds_seen[k] = 0;
    end
    for (int s = 0; s < SLICES; s++)
      hold_credit[s] = 1'b0;
    count_mismatch = 0;
    count_overflow = 0;
    count_init = 0;
    count_forwarded = 0;
    eb_credits = 0;

    // Reset, then the init window with the sweep
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    send(3, 0, 0, 1, 1, 10);
    send(4, 0, 1, 1, 1, 10);
    idle(2);
    start = cycle;
    check_reg(12'h104, 32'h1, "status during sweep");
    check_reg(12'h005, 32'h0, "map entry after sweep");
    if (cycle - start < QUEUES) begin
      $error("map read finished %0d cycles after the request, inside the sweep", cycle - start);
      errors++;
    end
    check_reg(12'h104, 32'h0, "status after sweep");
    init_window(40);
    drain();
    $display("init: %0d elastic-buffer credits returned", eb_credits);

    // Map: queue 16s+c is slice s, client c
    for (int s = 0; s < SLICES; s++)
      for (int c = 0; c < CLIENTS; c++)
        map_set(queue_of(s, c), 1'b1, s, c);
    map_set(200, 1'b0, 1, 1);
    map_set(201, 1'b1, 1, 9);
    check_reg(12'(queue_of(2, 5)), map_model[queue_of(2, 5)], "map read back");

    // Latency into an empty buffer
    send(queue_of(2, 3), 2, 3, 1, 1, 63);
    drain();
    $display("latency from the input edge to the forward register: %0d", last_latency);
    if (last_latency != 7) begin
      $error("latency %0d, expected 7 edges (cycle n at the pins to cycle n+8 on fwd)", last_latency);
      errors++;
    end

    // A mismatch is refunded on rel_valid four cycles after the cell
    send(200, 1, 3, 1, 1, 0);
    start = cycle;
    idle(1);
    while (!rel_valid && cycle - start < 10)
      @(negedge clk);
    if (cycle - start != 4 || rel_client != {2'd1, 4'd3}) begin
      $error("refund of client %h in cycle n+%0d, expected client 13 in n+4", rel_client, cycle - start);
      errors++;
    end
    drain();

    // Back-to-back cells of one client: lost is set and cleared in consecutive cycles
    send(queue_of(3, 6), 3, 6, 1, 0, 63);
    send(200, 3, 6, 0, 0, 63);
    send(queue_of(3, 6), 3, 6, 0, 0, 63);
    send(queue_of(3, 6), 3, 6, 0, 1, 7);
    send(201, 3, 6, 1, 1, 1);
    send(queue_of(3, 5), 3, 6, 1, 1, 1);
    send(queue_of(3, 6), 3, 6, 1, 1, 2);
    send(queue_of(3, 6), 3, 6, 1, 1, 3);
    drain();

    // Random traffic with drops
    for (int i = 0; i < 2000; i++) begin
      if (eb_credits == 0 || $urandom_range(0, 3) == 0) begin
        idle(1);
        continue;
      end
      slice = $urandom_range(0, SLICES - 1);
      client = $urandom_range(0, CLIENTS - 1);
      queue = queue_of(slice, client);
      case ($urandom_range(0, 19))
        0: queue = 200;
        1: queue = queue_of(slice, (client + 1) % CLIENTS);
        2: client = 9;
        default: ;
      endcase
      send(queue, slice, client, 1'($urandom_range(0, 1)), 1'($urandom_range(0, 1)), $urandom_range(0, 63));
      credit_delay = $urandom_range(1, 12);
    end
    drain();
    credit_delay = 3;

    // Write-buffer credits block slice 0, and the buffer overflows behind it
    hold_credit[0] = 1'b1;
    for (int i = 0; i < WB_CELLS + EB_DEPTH; i++)
      send(queue_of(0, 1), 0, 1, 1, 1, 0);
    idle(20);
    if (expected.size() != EB_DEPTH) begin
      $error("%0d cells waiting behind slice 0, expected %0d", expected.size(), EB_DEPTH);
      errors++;
    end
    predict_overflow = 1'b1;
    send(queue_of(0, 2), 0, 2, 1, 1, 5);
    predict_overflow = 1'b0;
    idle(5);

    // One write-buffer credit in cycle p frees an entry by its read in p+2, so a cell at the pins
    // in p-1 still meets a full buffer and one in p is taken
    start = cycle + 4;
    fork
      begin
        while (cycle != start - 1) @(negedge clk);
        @(posedge clk);
        #0.1;
        hold_credit[0] = 1'b0;
        @(posedge clk);
        #0.1;
        hold_credit[0] = 1'b1;
      end
      begin
        while (cycle != start - 2) @(negedge clk);
        predict_overflow = 1'b1;
        send(queue_of(0, 3), 0, 3, 1, 1, 7);
        predict_overflow = 1'b0;
        send(queue_of(0, 3), 0, 3, 1, 1, 8);
        idle(1);
      end
    join
    idle(5);
    hold_credit[0] = 1'b0;
    send(queue_of(0, 2), 0, 2, 1, 1, 6);
    drain();

    // A map write waits for a free lookup cycle while the NPU sends on every credit
    fork
      begin
        for (int i = 0; i < 600; i++) begin
          if (eb_credits > 0) begin
            slice = i % SLICES;
            send(queue_of(slice, 4), slice, 4, 1, 1, 1);
          end else begin
            idle(1);
          end
        end
      end
      begin
        repeat (100) @(negedge clk);
        start = cycle;
        cfg_write(12'd150, 32'h5);
        map_model[150] = 32'h5;
        $display("map write during full-rate traffic took %0d cycles", cycle - start);
        if (cycle - start > 4 * EB_DEPTH) begin
          $error("map write took %0d cycles under traffic", cycle - start);
          errors++;
        end
      end
    join
    drain();

    // Cells at the pins from the write's SRAM cycle on see the new entry
    fork
      begin
        for (int i = 0; i < 400; i++) begin
          if (eb_credits > 0 && i % 7 != 3)
            send(40, 2, 7, 1, 1, 9);
          else
            idle(1);
        end
      end
      begin
        repeat (30) @(negedge clk);
        map_pending_queue = 40;
        map_pending_entry = 32'h3d;
        map_pending = 1'b1;
        cfg_write(12'd40, 32'h3d);
        if (map_pending) begin
          $error("map write acknowledged before the SRAM took it");
          errors++;
        end
      end
    join
    drain();

    // Counters
    check_reg(12'h100, 32'(count_mismatch), "DROP_MISMATCH");
    check_reg(12'h101, 32'(count_overflow), "DROP_OVERFLOW");
    check_reg(12'h102, 32'(count_init), "DROP_INIT");
    check_reg(12'h103, 32'(count_forwarded), "CELLS_FORWARDED");
    check_reg(12'h200, 32'h0, "unused offset");
    cfg_write(12'h100, 32'h0);
    check_reg(12'h100, 32'h0, "DROP_MISMATCH after clear");
    $display("counters: mismatch %0d, overflow %0d, init %0d, forwarded %0d",
             count_mismatch, count_overflow, count_init, count_forwarded);
    count_mismatch = 0;
    for (int k = 0; k < TOTAL_CLIENTS; k++) begin
      if (refunds_seen[k] != refunds_expected[k]) begin
        $error("client %0d: %0d refunds, expected %0d", k, refunds_seen[k], refunds_expected[k]);
        errors++;
      end
    end
    if (!bist_idle) begin
      $error("bist_idle low with an empty ingress");
      errors++;
    end

    // A clearing write loses a drop counted in its own cycle. The write acts three cycles after
    // its header and a drop is counted four cycles after its cell, so a cell one cycle ahead of
    // the header is lost and one in the header's cycle is kept.
    for (int offset = -1; offset <= 0; offset++) begin
      idle(10);
      start = cycle + 4;
      fork
        cfg_write_at(start, 12'h100, 32'h0);
        begin
          while (cycle != start + offset - 1) @(negedge clk);
          send(200, 1, 2, 1, 1, 0);
          idle(1);
        end
      join
      drain();
      count_mismatch = offset + 1;
      check_reg(12'h100, 32'(count_mismatch), $sformatf("DROP_MISMATCH after a clear with a drop at n%+0d", offset));
    end

    // Write-buffer credits that arrive during cfg_clear are ignored
    fork
      init_window(40);
      begin
        repeat (5) @(negedge clk);
        for (int k = 1; k <= 3; k++)
          credit_due[0].push_back(cycle + 2 * k);
      end
    join
    hold_credit[0] = 1'b1;
    for (int i = 0; i < WB_CELLS + 2; i++)
      send(queue_of(0, 3), 0, 3, 1, 1, 4);
    idle(40);
    if (expected.size() != 2) begin
      $error("%0d cells forwarded to slice 0 after a window with credits in it, expected %0d", WB_CELLS + 2 -
             expected.size(), WB_CELLS);
      errors++;
    end
    hold_credit[0] = 1'b0;
    drain();

    // A lost flag does not survive the init window
    send(200, 2, 2, 1, 1, 0);
    drain();

    // BIST run, then the init window sweeps the map again
    @(negedge clk);
    cfg_clear = 1'b1;
    bist_mode = 1'b1;
    repeat (3) @(negedge clk);
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    send(queue_of(1, 1), 1, 1, 1, 1, 0);
    idle(1);
    start = cycle;
    while (!bist_done && cycle - start < 20000)
      @(negedge clk);
    $display("BIST done after %0d cycles, fail %0b", cycle - start, bist_fail);
    if (!bist_done || bist_fail) begin
      $error("BIST did not pass");
      errors++;
    end

    // A map write taken during BIST waits for the run and the sweep after it, and persists
    fork
      begin
        cfg_write(12'd77, 32'h4d);
        if (bist_mode_fall <= start || sweep_end <= bist_mode_fall || cycle < sweep_end) begin
          $error("map write answered in cycle %0d, BIST mode fell in %0d and the sweep ended in %0d", cycle,
                 bist_mode_fall, sweep_end);
          errors++;
        end
      end
      begin
        repeat (20) @(negedge clk);
        bist_mode = 1'b0;
        init_window(300);
      end
    join
    for (int q = 0; q < QUEUES; q++)
      map_model[q] = '0;
    map_model[77] = 32'h4d;
    check_reg(12'd77, 32'h4d, "map entry written during BIST");
    send(queue_of(1, 1), 1, 1, 1, 1, 0);
    drain();
    check_reg(12'(queue_of(1, 1)), 32'h0, "map entry after BIST sweep");
    check_reg(12'h100, 32'(count_mismatch), "DROP_MISMATCH after BIST");
    map_set(queue_of(2, 2), 1'b1, 2, 2);
    send(queue_of(2, 2), 2, 2, 1, 1, 0);
    drain();

    if (errors == 0)
      $display("ingress_tb: PASS");
    else
      $error("FAIL ingress_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #4000000;
    $error("testbench timed out");
    $finish;
  end

endmodule
