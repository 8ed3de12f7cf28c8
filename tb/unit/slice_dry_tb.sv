// Unit testbench of the slice: no idle block inside a started packet, under cycle-exact grant patterns
`timescale 1ns/1ps
module slice_dry_tb;
  import bsar_pkg::*;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  localparam int SLICE = 2;
  localparam int DEFAULT_SIZE = SLOTS / CLIENTS;
  localparam int CLIENT_A = 5;
  localparam int CLIENT_B = 1;
  localparam int CLIENT_C = 3;
  localparam int MAX_ERRORS = 10;

  // DUT ports
  logic                      rst_n;
  logic                      fwd_valid;
  logic [FWD_HEAD_W-1:0]     fwd_head;
  logic [CELL_W-1:0]         fwd_data;
  logic                      fwdo_valid;
  logic [FWD_HEAD_W-1:0]     fwdo_head;
  logic [CELL_W-1:0]         fwdo_data;
  logic                      fwd_credit;
  logic                      rel_valid;
  logic [CLIENT_W-1:0]       rel_client;
  logic [CREDIT_COUNT_W-1:0] rel_count;
  logic                      cfg_in_valid;
  logic [CFG_W-1:0]          cfg_in_data;
  logic                      cfg_out_valid;
  logic [CFG_W-1:0]          cfg_out_data;
  logic                      cfg_clear;
  logic                      bist_done;
  logic                      bist_fail;
  logic                      bist_idle;
  logic [LANES-1:0]          grant_valid;
  logic [LANES*CLIENT_W-1:0] grant_client;
  logic [LANES-1:0]          block_valid;
  logic [LANES*BLOCK_W-1:0]  block_data;
  logic [SLICE_CHAINS-1:0]   scan_out;

  bsar_slice dut (
    .core_clk      (clk),
    .core_rst_n    (rst_n),
    .slice_id      (SLICE_W'(SLICE)),
    .fwd_valid     (fwd_valid),
    .fwd_head      (fwd_head),
    .fwd_data      (fwd_data),
    .fwdo_valid    (fwdo_valid),
    .fwdo_head     (fwdo_head),
    .fwdo_data     (fwdo_data),
    .fwd_credit    (fwd_credit),
    .rel_valid     (rel_valid),
    .rel_client    (rel_client),
    .rel_count     (rel_count),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_data   (cfg_in_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_data  (cfg_out_data),
    .cfg_clear     (cfg_clear),
    .bist_mode     (1'b0),
    .bist_start    (1'b0),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .bist_idle     (bist_idle),
    .grant_valid   (grant_valid),
    .grant_client  (grant_client),
    .block_valid   (block_valid),
    .block_data    (block_data),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  string trial = "";

  task automatic fail(input string message);
    $error("%s, %s", message, trial);
    errors++;
    if (errors >= MAX_ERRORS) begin
      $error("slice_dry_tb: FAIL, stopped after %0d errors", errors);
      $finish;
    end
  endtask

  // Packets sent and expected back, per client
  typedef byte unsigned packet_t[$];
  localparam int QUEUE_ROWS = 1 << CLIENT_W;

  packet_t to_send[QUEUE_ROWS][$];
  packet_t expected[QUEUE_ROWS][$];
  int      credits[CLIENTS];
  int      write_credits;

  always @(posedge clk) begin
    if (rst_n && !cfg_clear) begin
      if (rel_valid) begin
        credits[rel_client] += int'(rel_count);
      end
      if (fwd_credit) begin
        write_credits++;
      end
    end
  end

  function automatic packet_t make_packet(input int length);
    packet_t packet;
    // Bytes are never zero, so no data or terminate block can equal the idle block
    for (int i = 0; i < length; i++) begin
      packet.push_back(8'($urandom_range(255, 1)));
    end
    return packet;
  endfunction

  // Cells and grants planned for a cycle
  typedef struct {
    logic [FWD_HEAD_W-1:0] head;
    logic [CELL_W-1:0]     data;
  } cell_t;

  typedef struct {
    logic [LANES-1:0]          valid;
    logic [LANES*CLIENT_W-1:0] client;
  } grant_t;

  cell_t  cell_plan[int];
  grant_t grant_plan[int];

  function automatic cell_t make_cell(input int client, input packet_t packet, input int offset);
    cell_t new_cell;
    int    bytes;
    bytes = packet.size() - offset;
    if (bytes > CELL_BYTES) begin
      bytes = CELL_BYTES;
    end
    new_cell.data = '0;
    for (int i = 0; i < bytes; i++) begin
      new_cell.data[8*i +: 8] = packet[offset + i];
    end
    new_cell.head = '0;
    new_cell.head[FWD_SLICE_LO +: SLICE_W] = SLICE_W'(SLICE);
    new_cell.head[FWD_CLIENT_LO +: CLIENT_W] = CLIENT_W'(client);
    new_cell.head[FWD_SOP] = offset == 0;
    new_cell.head[FWD_EOP] = offset + bytes == packet.size();
    new_cell.head[FWD_BYTES_LO +: BYTES_W] = BYTES_W'(bytes - 1);
    return new_cell;
  endfunction

  function automatic int cells_of(input int length);
    return (length + CELL_BYTES - 1) / CELL_BYTES;
  endfunction

  // Planned cells at a fixed cycle, taking the credits at once
  function automatic void plan_cell(input int at, input int client, input packet_t packet, input int offset);
    if (cell_plan.exists(at)) begin
      $fatal(1, "two cells planned for cycle %0d", at);
    end
    cell_plan[at] = make_cell(client, packet, offset);
    credits[client]--;
    write_credits--;
  endfunction

  // Background source, one cell a cycle from to_send while credits allow
  bit source_on = 1'b0;
  int source_offset[CLIENTS];

  // Background grants: PHY-rate frames on A and B, or two lanes every cycle on a set of clients
  typedef enum {GRANTS_OFF, GRANTS_PHY, GRANTS_FULL} grant_mode_t;

  grant_mode_t grant_mode = GRANTS_OFF;
  int          phy_position = 0;
  int          single_lane = 0;
  int          full_clients[$];

  always @(negedge clk) begin
    fwd_valid = 1'b0;
    fwd_head = '0;
    fwd_data = '0;
    grant_valid = '0;
    grant_client = '0;

    if (cell_plan.exists(cycle)) begin
      fwd_valid = 1'b1;
      fwd_head = cell_plan[cycle].head;
      fwd_data = cell_plan[cycle].data;
      cell_plan.delete(cycle);
    end else if (rst_n && source_on && write_credits > 0) begin
      int candidates[$];
      candidates = {};
      for (int c = 0; c < CLIENTS; c++) begin
        if (to_send[c].size() != 0 && credits[c] > 0) begin
          candidates.push_back(c);
        end
      end
      if (candidates.size() != 0) begin
        int    client;
        cell_t new_cell;
        client = candidates[$urandom_range(candidates.size() - 1)];
        new_cell = make_cell(client, to_send[client][0], source_offset[client]);
        fwd_valid = 1'b1;
        fwd_head = new_cell.head;
        fwd_data = new_cell.data;
        credits[client]--;
        write_credits--;
        source_offset[client] += CELL_BYTES;
        if (source_offset[client] >= to_send[client][0].size()) begin
          source_offset[client] = 0;
          void'(to_send[client].pop_front());
        end
      end
    end

    if (grant_plan.exists(cycle)) begin
      grant_valid = grant_plan[cycle].valid;
      grant_client = grant_plan[cycle].client;
      grant_plan.delete(cycle);
    end else if (rst_n && grant_mode == GRANTS_PHY) begin
      // 25 blocks in 17 cycles: eight double-grant cycles, then nine single ones on alternate lanes
      if (phy_position < 8) begin
        grant_valid = 2'b11;
      end else begin
        grant_valid[single_lane] = 1'b1;
        single_lane ^= 1;
      end
      for (int l = 0; l < LANES; l++) begin
        grant_client[l * CLIENT_W +: CLIENT_W] = CLIENT_W'(($urandom_range(99) < 70) ? CLIENT_A : CLIENT_B);
      end
      phy_position = (phy_position + 1) % 17;
    end else if (rst_n && grant_mode == GRANTS_FULL) begin
      grant_valid = 2'b11;
      for (int l = 0; l < LANES; l++) begin
        grant_client[l * CLIENT_W +: CLIENT_W] = CLIENT_W'(full_clients[$urandom_range(full_clients.size() - 1)]);
      end
    end
  end

  // Block check, five cycles after the grant
  // Every block is judged by its position in the packet and its 64 payload bits, never by the sync header.
  localparam logic [63:0] IDLE_PAYLOAD = {56'h0, 8'h1E};
  localparam logic [63:0] START_PAYLOAD = {8'hD5, 48'h5555_5555_5555, 8'h78};

  logic [LANES-1:0]          grant_history[GRANT_TO_BLOCK] = '{default: '0};
  logic [LANES*CLIENT_W-1:0] client_history[GRANT_TO_BLOCK];

  always @(posedge clk) begin
    for (int k = GRANT_TO_BLOCK - 1; k > 0; k--) begin
      grant_history[k] <= grant_history[k - 1];
      client_history[k] <= client_history[k - 1];
    end
    grant_history[0] <= (rst_n === 1'b1) ? grant_valid : '0;
    client_history[0] <= grant_client;
  end

  bit      in_packet[CLIENTS];
  packet_t current[CLIENTS];
  int      offset[CLIENTS];
  int      blocks_after_start[CLIENTS];
  int      packets_done = 0;
  int      idle_outside = 0;

  function automatic logic [63:0] expected_payload(input int client, output bit last);
    logic [63:0] payload;
    int          left;
    left = current[client].size() - offset[client];
    payload = '0;
    last = left < 8;
    if (!last) begin
      for (int j = 0; j < 8; j++) begin
        payload[8*j +: 8] = current[client][offset[client] + j];
      end
    end else begin
      payload[7:0] = (left == 0) ? 8'h87 : (left == 1) ? 8'h99 : (left == 2) ? 8'hAA : (left == 3) ? 8'hB4 :
                     (left == 4) ? 8'hCC : (left == 5) ? 8'hD2 : (left == 6) ? 8'hE1 : 8'hFF;
      for (int j = 0; j < left; j++) begin
        payload[8*(j + 1) +: 8] = current[client][offset[client] + j];
      end
    end
    return payload;
  endfunction

  task automatic check_block(input int lane, input int client, input logic [63:0] payload);
    bit          last;
    logic [63:0] want;
    if (client >= CLIENTS) begin
      return;
    end
    if (!in_packet[client]) begin
      if (payload == IDLE_PAYLOAD) begin
        idle_outside++;
      end else if (payload != START_PAYLOAD) begin
        fail($sformatf("client %0d lane %0d: block %h outside a packet at cycle %0d", client, lane, payload, cycle));
      end else if (expected[client].size() == 0) begin
        fail($sformatf("client %0d: start block with no packet stored at cycle %0d", client, cycle));
      end else begin
        current[client] = expected[client].pop_front();
        offset[client] = 0;
        blocks_after_start[client] = 0;
        in_packet[client] = 1'b1;
      end
      return;
    end
    blocks_after_start[client]++;
    want = expected_payload(client, last);
    if (payload == IDLE_PAYLOAD) begin
      fail($sformatf("client %0d lane %0d: idle block inside a started packet (block %0d after the start, byte %0d of %0d) at cycle %0d",
                     client, lane, blocks_after_start[client], offset[client], current[client].size(), cycle));
      return;
    end
    if (payload != want) begin
      fail($sformatf("client %0d lane %0d: block %h at byte %0d of %0d, expected %h at cycle %0d", client, lane,
                     payload, offset[client], current[client].size(), want, cycle));
    end
    if (last) begin
      in_packet[client] = 1'b0;
      packets_done++;
    end else begin
      offset[client] += 8;
    end
  endtask

  always @(posedge clk) begin
    if (rst_n && !cfg_clear) begin
      if (block_valid !== grant_history[GRANT_TO_BLOCK - 1]) begin
        fail($sformatf("block_valid %b, grants five cycles earlier %b at cycle %0d", block_valid,
                       grant_history[GRANT_TO_BLOCK - 1], cycle));
      end
      for (int l = 0; l < LANES; l++) begin
        if (block_valid[l]) begin
          check_block(l, int'(client_history[GRANT_TO_BLOCK - 1][l * CLIENT_W +: CLIENT_W]),
                      block_data[l * BLOCK_W + 2 +: 64]);
        end
      end
    end
  end

  // Test steps
  task automatic clear_window(input int cycles);
    @(negedge clk);
    cfg_clear = 1'b1;
    repeat (cycles) @(negedge clk);
    cfg_clear = 1'b0;
    for (int c = 0; c < CLIENTS; c++) begin
      credits[c] = 0;
    end
    write_credits = WB_CELLS;
    repeat (10) @(negedge clk);
  endtask

  function automatic bit busy();
    for (int c = 0; c < CLIENTS; c++) begin
      if (to_send[c].size() != 0 || expected[c].size() != 0 || in_packet[c]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Grant every client with work on both lanes until all packets are back
  task automatic finish_all(input int limit);
    int start;
    start = cycle;
    full_clients = {};
    for (int c = 0; c < CLIENTS; c++) begin
      full_clients.push_back(c);
    end
    grant_mode = GRANTS_FULL;
    source_on = 1'b1;
    while (busy() && cycle - start < limit) @(negedge clk);
    grant_mode = GRANTS_OFF;
    repeat (GRANT_TO_BLOCK + 2) @(negedge clk);
    if (busy()) begin
      fail($sformatf("packets not back within %0d cycles", limit));
    end
  endtask

  function automatic grant_t pair(input int lane0, input int lane1);
    grant_t grant;
    grant.valid = {lane1 >= 0, lane0 >= 0};
    grant.client = '0;
    grant.client[0 +: CLIENT_W] = CLIENT_W'((lane0 >= 0) ? lane0 : 0);
    grant.client[CLIENT_W +: CLIENT_W] = CLIENT_W'((lane1 >= 0) ? lane1 : 0);
    return grant;
  endfunction

  // One trial of the dry-run pattern. A's long packet is stored but for its last cell, which lands at
  // fwd in cycle start - a_lead, and B's packet lands in start - b_lead. From cycle start the lanes give A B, A A, A B, A A, A A, then A on
  // both lanes for a while, with B on lane 1 every second cycle.
  task automatic dry_trial(input int a_lead, input int b_lead, input int b_length);
    packet_t a_packet;
    packet_t b_packet;
    int      a_cells;
    int      start;

    trial = $sformatf("dry-run trial with A's last cell %0d and B's cell %0d cycles ahead", a_lead, b_lead);
    a_packet = make_packet(438);
    b_packet = make_packet(b_length);
    a_cells = cells_of(a_packet.size());
    expected[CLIENT_A].push_back(a_packet);
    expected[CLIENT_B].push_back(b_packet);

    // All of A but its last cell, then an empty write buffer
    for (int k = 0; k < a_cells - 1; k++) begin
      plan_cell(cycle + 1, CLIENT_A, a_packet, k * CELL_BYTES);
      @(negedge clk);
      while (write_credits == 0) @(negedge clk);
    end
    while (write_credits != WB_CELLS) @(negedge clk);

    start = cycle + 20;
    plan_cell(start - a_lead, CLIENT_A, a_packet, (a_cells - 1) * CELL_BYTES);
    for (int k = 0; k < cells_of(b_packet.size()); k++) begin
      plan_cell(start - b_lead + k, CLIENT_B, b_packet, k * CELL_BYTES);
    end

    grant_plan[start] = pair(CLIENT_A, CLIENT_B);
    grant_plan[start + 1] = pair(CLIENT_A, CLIENT_A);
    grant_plan[start + 2] = pair(CLIENT_A, CLIENT_B);
    grant_plan[start + 3] = pair(CLIENT_A, CLIENT_A);
    grant_plan[start + 4] = pair(CLIENT_A, CLIENT_A);
    for (int k = 5; k < 40; k++) begin
      grant_plan[start + k] = pair(CLIENT_A, (k % 2 == 0) ? CLIENT_B : CLIENT_A);
    end
    while (cycle < start + 40) @(negedge clk);
    finish_all(2000);
  endtask

  // Random trials: two or three clients whose packets commit within a few cycles of each other, and
  // any two grants a cycle on them
  task automatic random_trial();
    int      clients[3];
    int      count;
    int      start;
    int      used[int];
    packet_t packets[3];
    grant_t  grant;

    trial = $sformatf("random trial at cycle %0d", cycle);
    clients = '{CLIENT_A, CLIENT_B, CLIENT_C};
    count = $urandom_range(3, 2);
    for (int n = 0; n < count; n++) begin
      packets[n] = make_packet((n == 0) ? $urandom_range(600, 200) : $urandom_range(130, 1));
      expected[clients[n]].push_back(packets[n]);
      for (int k = 0; k < cells_of(packets[n].size()) - 1; k++) begin
        plan_cell(cycle + 1, clients[n], packets[n], k * CELL_BYTES);
        @(negedge clk);
        while (write_credits == 0) @(negedge clk);
      end
    end
    while (write_credits != WB_CELLS) @(negedge clk);

    // Last cells, each in a cycle of its own
    start = cycle + 20;
    for (int n = 0; n < count; n++) begin
      int at;
      at = start - $urandom_range(10, 0);
      while (used.exists(at)) at--;
      used[at] = 1;
      plan_cell(at, clients[n], packets[n], (cells_of(packets[n].size()) - 1) * CELL_BYTES);
    end

    for (int k = 0; k < 40; k++) begin
      for (int l = 0; l < LANES; l++) begin
        int pick;
        pick = $urandom_range(count);
        grant.valid[l] = pick < count;
        grant.client[l * CLIENT_W +: CLIENT_W] = CLIENT_W'(clients[(pick < count) ? pick : 0]);
      end
      grant_plan[start + k] = grant;
    end
    while (cycle < start + 40) @(negedge clk);
    finish_all(2000);
  endtask

  initial begin
    int phase_start;
    rst_n = 1'b0;
    cfg_clear = 1'b1;
    cfg_in_valid = 1'b0;
    cfg_in_data = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    clear_window(8);
    for (int c = 0; c < CLIENTS; c++) begin
      while (credits[c] != DEFAULT_SIZE) @(negedge clk);
    end

    // Dry-run pattern of the refill model, swept over the commit times
    phase_start = packets_done;
    for (int a_lead = 0; a_lead <= 12; a_lead++) begin
      for (int b_lead = 0; b_lead <= 8; b_lead++) begin
        if (b_lead != a_lead) begin
          dry_trial(a_lead, b_lead, 64);
        end
      end
    end
    $display("dry-run sweep: %0d packets at cycle %0d", packets_done - phase_start, cycle);

    // Random commits and grant patterns on two or three clients
    phase_start = packets_done;
    for (int n = 0; n < 100; n++) begin
      random_trial();
    end
    $display("random trials: %0d packets at cycle %0d", packets_done - phase_start, cycle);

    // PHY rate on A and B
    trial = "PHY-rate phase";
    phase_start = packets_done;
    for (int n = 0; n < 12; n++) begin
      packet_t packet;
      packet = make_packet($urandom_range(2688, 300));
      to_send[CLIENT_A].push_back(packet);
      expected[CLIENT_A].push_back(packet);
    end
    for (int n = 0; n < 400; n++) begin
      packet_t packet;
      packet = make_packet($urandom_range(24, 1));
      to_send[CLIENT_B].push_back(packet);
      expected[CLIENT_B].push_back(packet);
    end
    source_on = 1'b1;
    phy_position = 0;
    grant_mode = GRANTS_PHY;
    repeat (4000) @(negedge clk);
    finish_all(20000);
    $display("PHY rate: %0d packets at cycle %0d", packets_done - phase_start, cycle);

    // Two grants every cycle on four clients inside packets
    trial = "two grants every cycle";
    phase_start = packets_done;
    full_clients = {0, 2, 3, 4};
    for (int n = 0; n < 8; n++) begin
      foreach (full_clients[i]) begin
        packet_t packet;
        packet = make_packet($urandom_range(1500, 64));
        to_send[full_clients[i]].push_back(packet);
        expected[full_clients[i]].push_back(packet);
      end
    end
    source_on = 1'b1;
    grant_mode = GRANTS_FULL;
    repeat (3000) @(negedge clk);
    finish_all(20000);
    $display("two grants every cycle: %0d packets at cycle %0d", packets_done - phase_start, cycle);

    if (errors == 0) begin
      $display("slice_dry_tb: PASS (%0d packets, %0d idle blocks outside packets)", packets_done, idle_outside);
    end else begin
      $error("slice_dry_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #500000;
    $error("slice_dry_tb: testbench timed out");
    $finish;
  end

endmodule
