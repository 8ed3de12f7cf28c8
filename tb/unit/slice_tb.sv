// Unit testbench of the slice partition
`timescale 1ns/1ps
module slice_tb;
  import bsar_pkg::*;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  localparam int SLICE = 1;
  localparam int DEFAULT_SIZE = SLOTS / CLIENTS;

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
  logic                      bist_mode;
  logic                      bist_start;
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
    .bist_mode     (bist_mode),
    .bist_start    (bist_start),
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

  // Packets the NPU side has queued, sent and expects back, per client
  typedef byte unsigned packet_t[$];

  // Queue arrays are sized to a power of two because Verilator 5.046 merges the queues of an array of six.
  localparam int QUEUE_ROWS = 1 << CLIENT_W;

  packet_t to_send[QUEUE_ROWS][$];
  packet_t expected[QUEUE_ROWS][$];
  bit      expected_error[QUEUE_ROWS][$];
  int      sent_cells[CLIENTS];
  int      credits[CLIENTS];
  int      region_size[CLIENTS];
  int      write_credits;
  int      send_percent = 60;
  int      grant_percent = 80;
  int      bad_grant_percent = 2;
  bit      traffic = 1'b0;
  bit      granting = 1'b0;
  bit      checking = 1'b1;
  int      only_client = -1;
  int      full_rate = 0;
  int      blocks_seen = 0;
  int      data_blocks_seen = 0;
  int      bad_grants = 0;
  int      error_blocks = 0;
  int      watch_client = -1;
  int      watch_released = 0;

  // Control outputs are known from the first cycle after reset
  always @(negedge clk) begin
    if (rst_n && $isunknown({fwdo_valid, fwd_credit, rel_valid, rel_client, rel_count, cfg_out_valid, bist_done,
                             bist_fail, bist_idle, block_valid, scan_out})) begin
      $error("unknown control output at cycle %0d", cycle);
      errors++;
    end
  end

  // Credits back from the slice
  always @(posedge clk) begin
    if (rst_n && !cfg_clear) begin
      if (rel_valid) begin
        if (rel_count == 0) begin
          $error("release with count 0");
          errors++;
        end
        credits[rel_client] += int'(rel_count);
        if (int'(rel_client) == watch_client) begin
          watch_released += int'(rel_count);
        end
      end
      if (fwd_credit) begin
        write_credits++;
      end
    end
  end

  // Feedthrough is the input register
  logic                  fwd_valid_q;
  logic [FWD_HEAD_W-1:0] fwd_head_q;
  logic [CELL_W-1:0]     fwd_data_q;

  always @(posedge clk) begin
    fwd_valid_q <= fwd_valid;
    fwd_head_q <= fwd_head;
    fwd_data_q <= fwd_data;
    if (rst_n && (fwdo_valid !== fwd_valid_q || (fwd_valid_q && (fwdo_head !== fwd_head_q || fwdo_data !== fwd_data_q))))
    begin
      $error("feedthrough differs at cycle %0d", cycle);
      errors++;
    end
  end

  // Cell source
  int     packet_offset[CLIENTS];
  bit     lost_next[CLIENTS];
  int     other_slice_cells = 0;

  function automatic void make_cell(input int client, output logic [FWD_HEAD_W-1:0] head,
                                    output logic [CELL_W-1:0] data);
    packet_t packet;
    int      offset;
    int      bytes;
    packet = to_send[client][0];
    offset = packet_offset[client];
    bytes = packet.size() - offset;
    if (bytes > CELL_BYTES) begin
      bytes = CELL_BYTES;
    end
    data = {CELL_W{1'bx}};
    for (int i = 0; i < bytes; i++) begin
      data[8*i +: 8] = packet[offset + i];
    end
    head = '0;
    head[FWD_SLICE_LO +: SLICE_W] = SLICE_W'(SLICE);
    head[FWD_CLIENT_LO +: CLIENT_W] = CLIENT_W'(client);
    head[FWD_SOP] = offset == 0;
    head[FWD_EOP] = offset + bytes == packet.size();
    head[FWD_BYTES_LO +: BYTES_W] = BYTES_W'(bytes - 1);
    head[FWD_LOST] = lost_next[client];
    lost_next[client] = 1'b0;
    if (offset + bytes == packet.size()) begin
      packet_offset[client] = 0;
      void'(to_send[client].pop_front());
    end else begin
      packet_offset[client] = offset + bytes;
    end
  endfunction

  always @(negedge clk) begin
    fwd_valid = 1'b0;
    fwd_head = 'x;
    fwd_data = 'x;
    if (rst_n && traffic && $urandom_range(99) < send_percent) begin
      int candidates[$];
      candidates = {};
      for (int c = 0; c < CLIENTS; c++) begin
        if (to_send[c].size() != 0 && credits[c] > 0) begin
          candidates.push_back(c);
        end
      end
      if ($urandom_range(19) == 0) begin
        fwd_valid = 1'b1;
        fwd_head = '0;
        fwd_head[FWD_SLICE_LO +: SLICE_W] = SLICE_W'(SLICE + 1);
        fwd_data = {16{$urandom()}};
        other_slice_cells++;
      end else if (candidates.size() != 0 && write_credits > 0) begin
        int client;
        client = candidates[$urandom_range(candidates.size() - 1)];
        make_cell(client, fwd_head, fwd_data);
        fwd_valid = 1'b1;
        credits[client]--;
        write_credits--;
        sent_cells[client]++;
      end
    end
  end

  // Grants and the five-cycle block check
  logic [LANES-1:0]          grant_history[GRANT_TO_BLOCK] = '{default: '0};
  logic [LANES*CLIENT_W-1:0] client_history[GRANT_TO_BLOCK];
  int                        phase = 0;
  logic                      manual_valid = 1'b0;
  logic [CLIENT_W-1:0]       manual_client = '0;

  always @(negedge clk) begin
    grant_valid = '0;
    grant_client = '0;
    if (rst_n && !granting && manual_valid) begin
      grant_valid[0] = 1'b1;
      grant_client[0 +: CLIENT_W] = manual_client;
    end
    if (rst_n && granting) begin
      for (int l = 0; l < LANES; l++) begin
        int client;
        if (only_client >= 0) begin
          client = only_client;
        end else if (l == 1 && $urandom_range(2) == 0) begin
          client = int'(grant_client[CLIENT_W-1:0]);
        end else begin
          client = $urandom_range(CLIENTS - 1);
        end
        if ($urandom_range(99) < bad_grant_percent) begin
          client = CLIENTS + $urandom_range(15 - CLIENTS);
        end
        if (full_rate != 0) begin
          grant_valid[l] = (l == 0) || (phase % 17 < 8);
        end else begin
          grant_valid[l] = $urandom_range(99) < grant_percent;
        end
        grant_client[l * CLIENT_W +: CLIENT_W] = CLIENT_W'(client);
      end
      phase++;
    end
  end

  always @(posedge clk) begin
    for (int k = GRANT_TO_BLOCK - 1; k > 0; k--) begin
      grant_history[k] <= grant_history[k - 1];
      client_history[k] <= client_history[k - 1];
    end
    grant_history[0] <= (rst_n === 1'b1) ? grant_valid : '0;
    client_history[0] <= grant_client;
  end

  // Block decoder
  typedef enum {WAIT_START, IN_PACKET, AFTER_ERROR} decode_t;

  decode_t decode_state[CLIENTS];
  packet_t received[QUEUE_ROWS];

  function automatic void finish_packet(input int client, input bit error);
    packet_t want;
    bit      want_error;
    if (expected[client].size() == 0) begin
      $error("client %0d: packet end with nothing expected", client);
      errors++;
      return;
    end
    want = expected[client].pop_front();
    want_error = expected_error[client].pop_front();
    if (want_error != error) begin
      $error("client %0d: error flag %0b, expected %0b", client, error, want_error);
      errors++;
    end
    // The bytes of the last T block of an errored packet are not sent
    if (want_error) begin
      while (want.size() % 8 != 0) begin
        void'(want.pop_back());
      end
    end
    if (received[client] != want) begin
      $error("client %0d: packet of %0d bytes differs from the %0d bytes sent", client, received[client].size(),
             want.size());
      errors++;
    end
    received[client] = {};
  endfunction

  function automatic void decode(input int client, input logic [BLOCK_W-1:0] block);
    logic [7:0] kind;
    int         bytes;
    kind = block[9:2];
    if (block[1:0] == 2'b10) begin
      data_blocks_seen++;
      if (decode_state[client] != IN_PACKET) begin
        $error("client %0d: data block outside a packet", client);
        errors++;
      end
      for (int j = 0; j < 8; j++) begin
        received[client].push_back(block[8*j + 2 +: 8]);
      end
      return;
    end
    if (block[1:0] != 2'b01) begin
      $error("client %0d: sync header %b", client, block[1:0]);
      errors++;
      return;
    end
    if (block[65:2] == {56'h0, 8'h1E}) begin
      if (decode_state[client] != WAIT_START) begin
        $error("client %0d: idle block inside a packet at cycle %0d", client, cycle);
        errors++;
      end
      return;
    end
    blocks_seen++;
    if (block[65:2] == {56'h3C78F1E3C78F1E, 8'h1E}) begin
      error_blocks++;
      if (decode_state[client] != IN_PACKET) begin
        $error("client %0d: error block outside a packet", client);
        errors++;
      end
      finish_packet(client, 1'b1);
      decode_state[client] = AFTER_ERROR;
      return;
    end
    if (block[65:2] == {8'hD5, 48'h5555_5555_5555, 8'h78}) begin
      if (decode_state[client] != WAIT_START) begin
        $error("client %0d: start block inside a packet", client);
        errors++;
      end
      decode_state[client] = IN_PACKET;
      return;
    end
    case (kind)
      8'h87: bytes = 0;
      8'h99: bytes = 1;
      8'hAA: bytes = 2;
      8'hB4: bytes = 3;
      8'hCC: bytes = 4;
      8'hD2: bytes = 5;
      8'hE1: bytes = 6;
      8'hFF: bytes = 7;
      default: bytes = -1;
    endcase
    if (bytes < 0) begin
      $error("client %0d: unknown control block %h", client, block[65:2]);
      errors++;
      return;
    end
    for (int j = bytes + 1; j < 8; j++) begin
      if (block[8*j + 2 +: 8] != 8'h00) begin
        $error("client %0d: terminate block with nonzero byte %0d", client, j);
        errors++;
      end
    end
    if (decode_state[client] == AFTER_ERROR) begin
      if (bytes != 0) begin
        $error("client %0d: T_%0d after an error block", client, bytes);
        errors++;
      end
      decode_state[client] = WAIT_START;
      return;
    end
    if (decode_state[client] != IN_PACKET) begin
      $error("client %0d: terminate block outside a packet", client);
      errors++;
      return;
    end
    for (int j = 1; j <= bytes; j++) begin
      received[client].push_back(block[8*j + 2 +: 8]);
    end
    finish_packet(client, 1'b0);
    decode_state[client] = WAIT_START;
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      if (block_valid !== grant_history[GRANT_TO_BLOCK - 1]) begin
        $error("block_valid %b, grants five cycles earlier %b at cycle %0d", block_valid,
               grant_history[GRANT_TO_BLOCK - 1], cycle);
        errors++;
      end
      for (int l = 0; l < LANES; l++) begin
        if (block_valid[l]) begin
          int client;
          logic [BLOCK_W-1:0] block;
          client = int'(client_history[GRANT_TO_BLOCK - 1][l * CLIENT_W +: CLIENT_W]);
          block = block_data[l * BLOCK_W +: BLOCK_W];
          if (client >= CLIENTS || bist_mode) begin
            bad_grants += (client >= CLIENTS) ? 1 : 0;
            if (block !== {56'h0, 8'h1E, 2'b01}) begin
              $error("lane %0d: grant to client %0d did not give an idle block", l, client);
              errors++;
            end
          end else if (checking) begin
            decode(client, block);
          end
        end
      end
    end
  end

  // Every block in cycles idle_from to idle_until - 1 must be idle
  localparam logic [BLOCK_W-1:0] IDLE_BLOCK = {56'h0, 8'h1E, 2'b01};

  int idle_from = -1;
  int idle_until = -1;
  int nonidle_before = 0;
  bit last_block_seen = 1'b0;

  always @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (rst_n && block_valid[l] && block_data[l * BLOCK_W +: BLOCK_W] !== IDLE_BLOCK) begin
        if (cycle >= idle_from && cycle < idle_until) begin
          $error("lane %0d: non-idle block in cycle %0d of the window", l, cycle);
          errors++;
        end else if (cycle < idle_from && cycle >= idle_from - 20) begin
          nonidle_before++;
          if (l == 0 && cycle == idle_from - 1) begin
            last_block_seen = 1'b1;
          end
        end
      end
    end
  end

  // Register chain
  task automatic cfg_access(input bit write, input logic [11:0] offset, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    logic [31:0] header;
    int timeout;
    header = '0;
    header[CFG_OFFSET_LO +: 12] = offset;
    header[CFG_NODE_LO +: 4] = 4'(CFG_NODE_SLICE0 + SLICE);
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
      if (timeout > 100) begin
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

  task automatic check_reg(input logic [11:0] offset, input logic [31:0] want, input string what);
    logic [31:0] got;
    cfg_access(1'b0, offset, '0, got);
    if (got !== want) begin
      $error("%s: read %h, expected %h", what, got, want);
      errors++;
    end
  endtask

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
  endtask

  function automatic void queue_packet(input int client, input int length, input bit error);
    packet_t packet;
    for (int i = 0; i < length; i++) begin
      packet.push_back(8'($urandom()));
    end
    to_send[client].push_back(packet);
    expected[client].push_back(packet);
    expected_error[client].push_back(error);
  endfunction

  task automatic drain(input int limit);
    int start;
    bit busy;
    start = cycle;
    do begin
      @(negedge clk);
      busy = 1'b0;
      for (int c = 0; c < CLIENTS; c++) begin
        if (to_send[c].size() != 0 || expected[c].size() != 0) begin
          busy = 1'b1;
        end
      end
    end while (busy && cycle - start < limit);
    repeat (40) @(negedge clk);
    if (busy) begin
      $error("traffic did not drain within %0d cycles", limit);
      errors++;
    end
    for (int c = 0; c < CLIENTS; c++) begin
      if (credits[c] != region_size[c]) begin
        $error("client %0d holds %0d credits, region size %0d", c, credits[c], region_size[c]);
        errors++;
      end
    end
    if (write_credits != WB_CELLS) begin
      $error("%0d write-buffer credits returned, expected %0d", write_credits, WB_CELLS);
      errors++;
    end
    if (!bist_idle) begin
      $error("bist_idle low with an empty slice");
      errors++;
    end
  endtask

  // Sends one cell straight away, outside the random source
  task automatic send_cell(input int client, input bit sop, input bit eop, input int bytes, input bit lost);
    @(negedge clk);
    wait (!fwd_valid);
    traffic = 1'b0;
    @(negedge clk);
    #0.1;
    fwd_valid = 1'b1;
    fwd_head = '0;
    fwd_head[FWD_SLICE_LO +: SLICE_W] = SLICE_W'(SLICE);
    fwd_head[FWD_CLIENT_LO +: CLIENT_W] = CLIENT_W'(client);
    fwd_head[FWD_SOP] = sop;
    fwd_head[FWD_EOP] = eop;
    fwd_head[FWD_BYTES_LO +: BYTES_W] = BYTES_W'(bytes - 1);
    fwd_head[FWD_LOST] = lost;
    fwd_data = {16{$urandom()}};
    credits[client]--;
    write_credits--;
    @(negedge clk);
  endtask

  // A register write whose header is at cfg_in in cycle c
  task automatic write_at(input int c, input logic [11:0] offset, input logic [31:0] wdata);
    int timeout;
    while (cycle != c) @(negedge clk);
    cfg_in_valid = 1'b1;
    cfg_in_data = '0;
    cfg_in_data[CFG_OFFSET_LO +: 12] = offset;
    cfg_in_data[CFG_NODE_LO +: 4] = 4'(CFG_NODE_SLICE0 + SLICE);
    cfg_in_data[CFG_WRITE] = 1'b1;
    @(negedge clk);
    cfg_in_data = wdata;
    @(negedge clk);
    cfg_in_valid = 1'b0;
    timeout = 0;
    while (!(cfg_out_valid && cfg_out_data[CFG_DONE]) && timeout < 100) begin
      @(negedge clk);
      timeout++;
    end
    repeat (2) @(negedge clk);
  endtask

  // Lane 0 grants to one client in cycles first to first + count - 1
  task automatic grants(input int first, input int count, input int client);
    while (cycle != first - 1) @(negedge clk);
    @(posedge clk);
    #0.1;
    manual_client = CLIENT_W'(client);
    manual_valid = 1'b1;
    repeat (count) @(posedge clk);
    #0.1;
    manual_valid = 1'b0;
  endtask

  // One single-cell packet at fwd_valid in cycle n, without regard to credits
  task automatic cell_at(input int n, input int client, input int bytes, output packet_t packet);
    while (cycle != n) @(negedge clk);
    #0.1;
    fwd_valid = 1'b1;
    fwd_head = '0;
    fwd_head[FWD_SLICE_LO +: SLICE_W] = SLICE_W'(SLICE);
    fwd_head[FWD_CLIENT_LO +: CLIENT_W] = CLIENT_W'(client);
    fwd_head[FWD_SOP] = 1'b1;
    fwd_head[FWD_EOP] = 1'b1;
    fwd_head[FWD_BYTES_LO +: BYTES_W] = BYTES_W'(bytes - 1);
    fwd_data = {16{$urandom()}};
    packet = {};
    for (int i = 0; i < bytes; i++) begin
      packet.push_back(8'(fwd_data[8*i +: 8]));
    end
    credits[client]--;
    write_credits--;
  endtask

  initial begin
    int start;
    int idle_blocks;
    int control_blocks;
    rst_n = 1'b0;
    cfg_clear = 1'b1;
    bist_mode = 1'b0;
    bist_start = 1'b0;
    cfg_in_valid = 1'b0;
    cfg_in_data = '0;
    for (int c = 0; c < CLIENTS; c++) begin
      region_size[c] = DEFAULT_SIZE;
      decode_state[c] = WAIT_START;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    clear_window(8);
    check_reg(12'h020, 32'(DEFAULT_SIZE), "size of client 0 after reset");

    // Mixed traffic on every client, random grants on both lanes
    traffic = 1'b1;
    granting = 1'b1;
    for (int n = 0; n < 40; n++) begin
      for (int c = 0; c < CLIENTS; c++) begin
        int length;
        length = ($urandom_range(9) == 0) ? $urandom_range(DEFAULT_SIZE * CELL_BYTES, 1) : $urandom_range(200, 1);
        queue_packet(c, length, 1'b0);
      end
    end
    drain(200000);
    $display("mixed traffic done at cycle %0d, %0d non-idle blocks", cycle, blocks_seen);

    // Clear in mid-traffic: stored cells are lost, full credits come back
    for (int n = 0; n < 20; n++) begin
      for (int c = 0; c < CLIENTS; c++) begin
        queue_packet(c, $urandom_range(300, 1), 1'b0);
      end
    end
    repeat (700) @(negedge clk);
    traffic = 1'b0;
    checking = 1'b0;
    for (int c = 0; c < CLIENTS; c++) begin
      to_send[c] = {};
      expected[c] = {};
      expected_error[c] = {};
      received[c] = {};
      packet_offset[c] = 0;
      decode_state[c] = WAIT_START;
    end
    clear_window(40);
    repeat (GRANT_TO_BLOCK) @(negedge clk);
    checking = 1'b1;
    traffic = 1'b1;
    for (int n = 0; n < 10; n++) begin
      for (int c = 0; c < CLIENTS; c++) begin
        queue_packet(c, $urandom_range(300, 1), 1'b0);
      end
    end
    drain(100000);
    $display("traffic after a mid-traffic clear done at cycle %0d", cycle);

    // A SIZE write while traffic flows changes nothing until the next window
    for (int n = 0; n < 10; n++) begin
      for (int c = 0; c < CLIENTS; c++) begin
        queue_packet(c, $urandom_range(300, 1), 1'b0);
      end
    end
    repeat (200) @(negedge clk);
    cfg_write(12'h024, 32'd30);
    drain(100000);
    clear_window(8);
    region_size[4] = 30;
    for (int c = 0; c < CLIENTS; c++) begin
      queue_packet(c, $urandom_range(300, 1), 1'b0);
    end
    drain(100000);

    // One client granted at the full rate with the whole buffer but eight cells a client
    granting = 1'b0;
    traffic = 1'b0;
    repeat (20) @(negedge clk);
    cfg_write(12'h000, 32'h0);
    cfg_write(12'h020, 32'(SLOTS - 8 * (CLIENTS - 1)));
    for (int c = 1; c < CLIENTS; c++) begin
      cfg_write(12'(c), 32'(SLOTS - 8 * (CLIENTS - c)));
      cfg_write(12'(32 + c), 32'd8);
      region_size[c] = 8;
    end
    region_size[0] = SLOTS - 8 * (CLIENTS - 1);
    clear_window(8);
    repeat (40) @(negedge clk);
    for (int n = 0; n < 30; n++) begin
      queue_packet(0, $urandom_range(1518, 64), 1'b0);
    end
    traffic = 1'b1;
    send_percent = 100;
    repeat (300) @(negedge clk);
    only_client = 0;
    full_rate = 1;
    bad_grant_percent = 0;
    granting = 1'b1;
    start = cycle;
    idle_blocks = data_blocks_seen;
    control_blocks = blocks_seen;
    repeat (1700) @(negedge clk);
    $display("full rate: %0d data blocks, %0d other non-idle blocks in 2500 grants", data_blocks_seen - idle_blocks,
             blocks_seen - control_blocks);
    drain(100000);
    only_client = -1;
    full_rate = 0;
    bad_grant_percent = 2;
    send_percent = 60;

    // Start while a packet is open: the first ends with an error block
    granting = 1'b1;
    traffic = 1'b0;
    send_cell(3, 1'b1, 1'b0, 64, 1'b0);
    begin
      packet_t first;
      for (int i = 0; i < 64; i++) begin
        first.push_back(8'(fwd_data_q[8*i +: 8]));
      end
      expected[3].push_back(first);
      expected_error[3].push_back(1'b1);
    end
    send_cell(3, 1'b1, 1'b1, 5, 1'b0);
    begin
      packet_t second;
      for (int i = 0; i < 5; i++) begin
        second.push_back(8'(fwd_data_q[8*i +: 8]));
      end
      expected[3].push_back(second);
      expected_error[3].push_back(1'b0);
    end
    // A lost cell inside a packet ends it with an error block
    send_cell(1, 1'b1, 1'b0, 64, 1'b0);
    begin
      packet_t lost_packet;
      for (int i = 0; i < 64; i++) begin
        lost_packet.push_back(8'(fwd_data_q[8*i +: 8]));
      end
      send_cell(1, 1'b0, 1'b1, 10, 1'b1);
      for (int i = 0; i < 10; i++) begin
        lost_packet.push_back(8'(fwd_data_q[8*i +: 8]));
      end
      expected[1].push_back(lost_packet);
      expected_error[1].push_back(1'b1);
    end
    // A cell beyond the region's credits is dropped and returns nothing
    granting = 1'b0;
    repeat (20) @(negedge clk);
    for (int k = 0; k <= region_size[2]; k++) begin
      packet_t three_bytes;
      three_bytes = {};
      send_cell(2, 1'b1, 1'b1, 3, 1'b0);
      for (int i = 0; i < 3; i++) begin
        three_bytes.push_back(8'(fwd_data_q[8*i +: 8]));
      end
      if (k < region_size[2]) begin
        expected[2].push_back(three_bytes);
        expected_error[2].push_back(1'b0);
      end
    end
    credits[2]++;
    granting = 1'b1;
    // Orphan continuation, released at once
    send_cell(4, 1'b0, 1'b1, 10, 1'b0);
    // Oversize packet of client 5 (region of eight cells), then a good one
    for (int k = 0; k < 10; k++) begin
      send_cell(5, k == 0, k == 9, 64, 1'b0);
      @(negedge clk);
      while (credits[5] == 0) @(negedge clk);
    end
    traffic = 1'b1;
    queue_packet(5, 100, 1'b0);
    drain(20000);
    granting = 1'b0;
    repeat (10) @(negedge clk);
    check_reg(12'h040, 32'd1, "DROP_FULL");
    check_reg(12'h041, 32'd1, "DROP_ORPHAN");
    check_reg(12'h042, 32'd1, "DISCARD_OVERSIZE");
    check_reg(12'h044, 32'd2, "ERROR_PACKETS");
    check_reg(12'h043, 32'(bad_grants), "GRANT_BAD");
    cfg_write(12'h043, 32'd0);

    // A window cuts the packet being sent: grants from the cycle cfg_clear rises get idle blocks,
    // the grant a cycle earlier still gets its block, and the packet gets no terminate
    granting = 1'b0;
    checking = 1'b0;
    for (int k = 0; k < 5; k++) begin
      send_cell(2, k == 0, k == 4, 64, 1'b0);
    end
    repeat (30) @(negedge clk);
    only_client = 2;
    bad_grant_percent = 0;
    full_rate = 1;
    granting = 1'b1;
    repeat (12) @(negedge clk);
    nonidle_before = 0;
    last_block_seen = 1'b0;
    idle_from = cycle + 1 + GRANT_TO_BLOCK;
    idle_until = cycle + 1 + 40;
    clear_window(40);
    repeat (GRANT_TO_BLOCK + 2) @(negedge clk);
    granting = 1'b0;
    full_rate = 0;
    if (nonidle_before < 2 || !last_block_seen) begin
      $error("%0d blocks of the packet before the window, last one seen %0b", nonidle_before, last_block_seen);
      errors++;
    end
    decode_state[2] = WAIT_START;
    received[2] = {};
    only_client = -1;
    bad_grant_percent = 2;
    checking = 1'b1;
    granting = 1'b1;
    queue_packet(2, 100, 1'b0);
    traffic = 1'b1;
    drain(20000);

    // A slot freed by a grant in cycle g takes a cell at fwd_valid from cycle g+3 on, and a cell in
    // cycle g+2 still finds the region full
    granting = 1'b0;
    traffic = 1'b0;
    repeat (20) @(negedge clk);
    for (int k = 0; k < region_size[3]; k++) begin
      packet_t three_bytes;
      three_bytes = {};
      send_cell(3, 1'b1, 1'b1, 3, 1'b0);
      for (int i = 0; i < 3; i++) begin
        three_bytes.push_back(8'(fwd_data_q[8*i +: 8]));
      end
      expected[3].push_back(three_bytes);
      expected_error[3].push_back(1'b0);
    end
    for (int offset = 2; offset <= 3; offset++) begin
      packet_t extra;
      repeat (30) @(negedge clk);
      start = cycle + 2;
      fork
        grants(start, 2, 3);
        cell_at(start + 1 + offset, 3, 5, extra);
      join
      if (offset == 3) begin
        expected[3].push_back(extra);
        expected_error[3].push_back(1'b0);
      end else begin
        credits[3]++;
      end
    end
    granting = 1'b1;
    drain(20000);
    granting = 1'b0;
    check_reg(12'h040, 32'd2, "DROP_FULL after cells two and three cycles after a free");

    // A clearing write keeps the events counted from the cycle after it acts: bad grants in
    // cycles c-2 to c+6 around the header in cycle c leave the five from c+2 on
    repeat (10) @(negedge clk);
    start = cycle + 6;
    fork
      write_at(start, 12'h043, 32'h0);
      grants(start - 2, 9, CLIENTS + 3);
    join
    repeat (10) @(negedge clk);
    check_reg(12'h043, 32'd5, "GRANT_BAD after a clear among bad grants");

    // SIZE written as the window ends, the header d cycles before cfg_clear falls at the port:
    // taken for d = 5, working copy new but release counter old for d = 4, ignored for d = 3
    watch_client = 1;
    for (int d = 5; d >= 3; d--) begin
      int fall;
      int previous;
      previous = int'(dut.u_regs.size[1]);
      @(negedge clk);
      cfg_clear = 1'b1;
      fall = cycle + 20;
      fork
        write_at(fall - d, 12'h021, 32'(d + 2));
        begin
          while (cycle != fall) @(negedge clk);
          cfg_clear = 1'b0;
          watch_released = 0;
        end
      join
      repeat (100) @(negedge clk);
      if (int'(dut.u_regs.size_work[1]) != (d == 3 ? previous : d + 2)
          || watch_released != (d == 5 ? d + 2 : previous)) begin
        $error("SIZE written %0d cycles before the fall: working size %0d, %0d credits released", d,
               dut.u_regs.size_work[1], watch_released);
        errors++;
      end
    end
    watch_client = -1;
    cfg_write(12'h021, 32'(region_size[1]));
    clear_window(8);
    repeat (100) @(negedge clk);
    traffic = 1'b1;

    // BIST with the buffer empty
    granting = 1'b0;
    @(negedge clk);
    cfg_clear = 1'b1;
    bist_mode = 1'b1;
    repeat (3) @(negedge clk);
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    start = cycle;
    while (!bist_done && cycle - start < 20000) @(negedge clk);
    $display("BIST done after %0d cycles, fail %0b", cycle - start, bist_fail);
    if (!bist_done || bist_fail) begin
      $error("BIST did not pass");
      errors++;
    end
    bist_mode = 1'b0;
    clear_window(8);
    granting = 1'b1;
    for (int c = 0; c < CLIENTS; c++) begin
      queue_packet(c, $urandom_range(300, 1), 1'b0);
    end
    drain(20000);

    if (errors == 0) begin
      $display("slice_tb: PASS");
    end else begin
      $error("slice_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $error("slice_tb: testbench timed out");
    $finish;
  end

endmodule
