// Reference model of the bridge for the top-level testbench
package bsar_ref_pkg;
  import bsar_pkg::*;

  localparam int REGION_DEFAULT = SLOTS / CLIENTS;
  localparam int CLIENT_CODES = 1 << GCLIENT_W;

  // Arrays of queues have a power-of-two size. With a bounds-checked index, Verilator 5.046 pops from an
  // empty copy of the element and writes it back, which loses the queue.
  localparam int QUEUE_SLOTS = CLIENT_CODES;

  typedef logic [BLOCK_W-1:0] block_t;

  typedef enum int {
    FATE_ACCEPTED,
    FATE_INIT,
    FATE_MISMATCH,
    FATE_FULL,
    FATE_ORPHAN,
    FATE_DISCARDED
  } fate_t;

  // Client numbering
  // The bench indexes clients 0..TOTAL_CLIENTS-1; the ports carry {slice, local client}.
  function automatic int client_code(int client);
    return ((client / CLIENTS) << CLIENT_W) | (client % CLIENTS);
  endfunction

  function automatic int client_index(int code);
    return (code >> CLIENT_W) * CLIENTS + (code & ((1 << CLIENT_W) - 1));
  endfunction

  function automatic bit code_exists(int code);
    return (code & ((1 << CLIENT_W) - 1)) < CLIENTS;
  endfunction

  function automatic logic [31:0] map_entry(int client);
    logic [31:0] entry;
    entry = '0;
    entry[MAP_VALID] = 1'b1;
    entry[MAP_SLICE_LO +: SLICE_W] = SLICE_W'(client / CLIENTS);
    entry[MAP_CLIENT_LO +: CLIENT_W] = CLIENT_W'(client % CLIENTS);
    return entry;
  endfunction

  // 66b blocks
  localparam logic [1:0] SYNC_DATA = 2'b10;
  localparam logic [1:0] SYNC_CONTROL = 2'b01;
  localparam logic [7:0] TYPE_IDLE = 8'h1E;
  localparam logic [7:0] TYPE_START = 8'h78;
  localparam logic [55:0] ERROR_CHARACTERS = 56'h3C78F1E3C78F1E;

  function automatic logic [7:0] terminate_type(int k);
    case (k)
      0: return 8'h87;
      1: return 8'h99;
      2: return 8'hAA;
      3: return 8'hB4;
      4: return 8'hCC;
      5: return 8'hD2;
      6: return 8'hE1;
      default: return 8'hFF;
    endcase
  endfunction

  function automatic block_t idle_block();
    return {56'h0, TYPE_IDLE, SYNC_CONTROL};
  endfunction

  function automatic block_t start_block();
    return {8'hD5, {6{8'h55}}, TYPE_START, SYNC_CONTROL};
  endfunction

  function automatic block_t error_block();
    return {ERROR_CHARACTERS, TYPE_IDLE, SYNC_CONTROL};
  endfunction

  function automatic string block_name(block_t block);
    if (block[1:0] == SYNC_DATA) return "D";
    if (block[1:0] != SYNC_CONTROL) return "bad sync";
    if (block == idle_block()) return "idle";
    if (block == start_block()) return "S";
    if (block == error_block()) return "E";
    for (int k = 0; k < 8; k++)
      if (block[9:2] == terminate_type(k)) return $sformatf("T%0d", k);
    return "bad control";
  endfunction

  // Deterministic generator, so that every simulator sees the same traffic
  class ref_random;
    logic [63:0] state;

    function new(int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed};
      if (state == 0) state = 64'h1;
      void'(next());
      void'(next());
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    // uniform in [low, high]
    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return (next() % 100) < percent;
    endfunction
  endclass

  // One cell as the NPU sends it
  class ref_cell;
    logic [QUEUE_W-1:0] queue;
    int client;
    bit sop;
    bit eop;
    int bytes;
    byte unsigned data[CELL_BYTES];
    bit no_credit;
    logic [BYTES_W-1:0] filler;

    function new(int queue_number, int client_number, bit first, bit last, int count);
      queue = QUEUE_W'(queue_number % QUEUES);
      client = client_number;
      sop = first;
      eop = last;
      bytes = count;
      no_credit = 0;
      filler = '0;
      for (int i = 0; i < CELL_BYTES; i++)
        data[i] = 8'h00;
    endfunction

    // A cell sent without a client credit, to a region that is full
    function bit charged();
      return !no_credit;
    endfunction

    function void fill(ref_random random);
      filler = BYTES_W'(random.next());
      for (int i = 0; i < CELL_BYTES; i++)
        data[i] = 8'(random.next());
    endfunction

    function logic [HEADER_W-1:0] header();
      logic [HEADER_W-1:0] value;
      value = '0;
      value[HDR_QUEUE_LO +: QUEUE_W] = queue;
      value[HDR_CLIENT_LO +: GCLIENT_W] = GCLIENT_W'(client_code(client));
      value[HDR_SOP] = sop;
      value[HDR_EOP] = eop;
      // The count is only meaningful with eop, so other cells carry an arbitrary one.
      value[HDR_BYTES_LO +: BYTES_W] = eop ? BYTES_W'(bytes - 1) : filler;
      return value;
    endfunction

    function logic [CELL_W-1:0] data_bits();
      logic [CELL_W-1:0] value;
      for (int i = 0; i < CELL_BYTES; i++)
        value[8*i +: 8] = data[i];
      return value;
    endfunction
  endclass

  // A packet as the egress must send it
  class ref_packet;
    bit errored;
    byte unsigned data[$];

    function new(bit with_error);
      errored = with_error;
    endfunction

    function void blocks(ref block_t list[$]);
      int length;
      int whole;
      block_t block;
      length = data.size();
      whole = length / 8;
      list.delete();
      list.push_back(start_block());
      for (int k = 0; k < whole; k++) begin
        block = '0;
        block[1:0] = SYNC_DATA;
        for (int j = 0; j < 8; j++)
          block[8*j+2 +: 8] = data[8*k+j];
        list.push_back(block);
      end
      if (errored) begin
        list.push_back(error_block());
        list.push_back({56'h0, terminate_type(0), SYNC_CONTROL});
      end else begin
        block = '0;
        block[1:0] = SYNC_CONTROL;
        block[9:2] = terminate_type(length % 8);
        for (int j = 0; j < length % 8; j++)
          block[8*j+10 +: 8] = data[8*whole+j];
        list.push_back(block);
      end
    endfunction
  endclass

  // Ingress and slice write path: which cells become which packets
  class ref_model;
    logic [31:0] map[QUEUES];
    int size_register[TOTAL_CLIENTS];
    int region_size[TOTAL_CLIENTS];

    bit lost[TOTAL_CLIENTS];
    bit open[TOTAL_CLIENTS];
    bit errored[TOTAL_CLIENTS];
    bit discarding[TOTAL_CLIENTS];
    int open_cells[TOTAL_CLIENTS];
    byte unsigned open_data[QUEUE_SLOTS][$];
    ref_packet expected[QUEUE_SLOTS][$];

    // Counters as the registers should read them
    int drop_mismatch;
    int drop_overflow;
    int drop_init;
    int forwarded;
    int drop_full[SLICES];
    int drop_orphan[SLICES];
    int discard_oversize[SLICES];
    int error_packets[SLICES];
    int grant_bad[SLICES];
    int blocks_sent[SLICES];

    // Cells that the slices free without sending them
    int released[TOTAL_CLIENTS];

    function new();
      core_reset();
    endfunction

    // Core reset: registers to reset values, map swept, datapath empty
    function void core_reset();
      for (int c = 0; c < TOTAL_CLIENTS; c++) begin
        size_register[c] = REGION_DEFAULT;
        region_size[c] = REGION_DEFAULT;
      end
      sweep_map();
      clear_counters();
      clear_datapath();
    endfunction

    function void sweep_map();
      for (int q = 0; q < QUEUES; q++)
        map[q] = '0;
    endfunction

    function void clear_counters();
      drop_mismatch = 0;
      drop_overflow = 0;
      drop_init = 0;
      forwarded = 0;
      for (int s = 0; s < SLICES; s++) begin
        drop_full[s] = 0;
        drop_orphan[s] = 0;
        discard_oversize[s] = 0;
        error_packets[s] = 0;
        grant_bad[s] = 0;
        blocks_sent[s] = 0;
      end
    endfunction

    // BIST or re-initialization: stored cells are lost, region registers load
    function void clear_datapath();
      for (int c = 0; c < TOTAL_CLIENTS; c++) begin
        lost[c] = 0;
        open[c] = 0;
        errored[c] = 0;
        discarding[c] = 0;
        open_cells[c] = 0;
        open_data[c].delete();
        expected[c].delete();
        released[c] = 0;
        region_size[c] = size_register[c];
      end
    endfunction

    function void bad_grant(int slice);
      grant_bad[slice % SLICES]++;
    endfunction

    function void sent_block(int slice);
      blocks_sent[slice % SLICES]++;
    endfunction

    // Expected value of a counter register, by node and offset
    function int counter(int node, int offset);
      if (node == CFG_NODE_INGRESS) begin
        case (offset)
          'h100: return drop_mismatch;
          'h101: return drop_overflow;
          'h102: return drop_init;
          'h103: return forwarded;
          default: return 0;
        endcase
      end
      case (offset)
        'h040: return drop_full[(node - CFG_NODE_SLICE0) % SLICES];
        'h041: return drop_orphan[(node - CFG_NODE_SLICE0) % SLICES];
        'h042: return discard_oversize[(node - CFG_NODE_SLICE0) % SLICES];
        'h043: return grant_bad[(node - CFG_NODE_SLICE0) % SLICES];
        'h044: return error_packets[(node - CFG_NODE_SLICE0) % SLICES];
        'h045: return blocks_sent[(node - CFG_NODE_SLICE0) % SLICES];
        default: return 0;
      endcase
    endfunction

    function int stored_packets();
      int total;
      total = 0;
      for (int c = 0; c < TOTAL_CLIENTS; c++)
        total += expected[c].size();
      return total;
    endfunction

    function bit any_open();
      for (int c = 0; c < TOTAL_CLIENTS; c++)
        if (open[c]) return 1;
      return 0;
    endfunction

    function void close_packet(int c, bit with_error);
      ref_packet packet;
      packet = new(with_error);
      packet.data = open_data[c];
      expected[c].push_back(packet);
      if (with_error) error_packets[c / CLIENTS]++;
      open[c] = 0;
      errored[c] = 0;
      open_cells[c] = 0;
      open_data[c].delete();
    endfunction

    // A cell at the ingress input
    // in_init: sent while the bridge holds credit_init; no_credit: sent for a full region.
    function fate_t take_cell(ref_cell c, bit in_init);
      logic [31:0] entry;
      bit carried_lost;
      int mapped;
      if (in_init) begin
        drop_init++;
        return FATE_INIT;
      end

      entry = map[c.queue];
      mapped = int'(entry[MAP_SLICE_LO +: SLICE_W]) * CLIENTS + int'(entry[MAP_CLIENT_LO +: CLIENT_W]);
      if (!entry[MAP_VALID] || int'(entry[MAP_CLIENT_LO +: CLIENT_W]) >= CLIENTS || mapped != c.client) begin
        drop_mismatch++;
        lost[c.client] = 1;
        return FATE_MISMATCH;
      end

      carried_lost = lost[c.client];
      lost[c.client] = 0;
      forwarded++;
      return slice_cell(c, carried_lost);
    endfunction

    function fate_t slice_cell(ref_cell c, bit carried_lost);
      int client;
      client = c.client;

      if (carried_lost && open[client]) errored[client] = 1;

      if (!c.charged()) begin
        drop_full[client / CLIENTS]++;
        if (open[client]) errored[client] = 1;
        return FATE_FULL;
      end

      if (discarding[client]) begin
        if (!c.sop) begin
          released[client]++;
          if (c.eop) discarding[client] = 0;
          return FATE_DISCARDED;
        end
        discarding[client] = 0;
      end

      if (c.sop) begin
        if (open[client]) close_packet(client, 1);
        open[client] = 1;
        errored[client] = 0;
        open_cells[client] = 0;
        open_data[client].delete();
      end else if (!open[client]) begin
        drop_orphan[client / CLIENTS]++;
        released[client]++;
        return FATE_ORPHAN;
      end

      for (int i = 0; i < (c.eop ? c.bytes : CELL_BYTES); i++)
        open_data[client].push_back(c.data[i]);
      open_cells[client]++;

      if (c.eop) begin
        close_packet(client, errored[client]);
      end else if (open_cells[client] >= region_size[client]) begin
        discard_oversize[client / CLIENTS]++;
        released[client] += open_cells[client];
        open[client] = 0;
        errored[client] = 0;
        open_cells[client] = 0;
        open_data[client].delete();
        discarding[client] = 1;
      end
      return FATE_ACCEPTED;
    endfunction
  endclass

  // Egress scoreboard: framing and bytes of every client's blocks
  class ref_egress;
    ref_model model;
    block_t remaining[QUEUE_SLOTS][$];
    bit in_packet[TOTAL_CLIENTS];
    int sent_errored;
    int nonidle;
    int idle;

    function new(ref_model m);
      model = m;
      flush();
      sent_errored = 0;
      nonidle = 0;
      idle = 0;
    endfunction

    function void flush();
      for (int c = 0; c < TOTAL_CLIENTS; c++) begin
        remaining[c].delete();
        in_packet[c] = 0;
      end
    endfunction

    function bit drained();
      for (int c = 0; c < TOTAL_CLIENTS; c++)
        if (in_packet[c] || model.expected[c].size() != 0) return 0;
      return 1;
    endfunction

    // Returns "" when the block is what the client must send next
    function string check(int c, block_t block);
      block_t want;
      ref_packet packet;
      if (block != idle_block()) nonidle++;
      else idle++;

      if (in_packet[c]) begin
        want = remaining[c].pop_front();
        if (remaining[c].size() == 0) in_packet[c] = 0;
        if (want == error_block()) sent_errored++;
        if (block != want)
          return $sformatf("client %0d block %s %h, expected %s %h (%0d blocks left in the packet)",
                           c, block_name(block), block, block_name(want), want, remaining[c].size());
        return "";
      end

      if (block == idle_block()) return "";
      if (block != start_block())
        return $sformatf("client %0d block %s %h between packets, expected idle or start",
                         c, block_name(block), block);
      if (model.expected[c].size() == 0)
        return $sformatf("client %0d start block with no complete packet stored (model: %s)", c,
                         model.open[c] ? $sformatf("a packet is open with %0d bytes", model.open_data[c].size())
                                       : "no packet open");
      packet = model.expected[c].pop_front();
      packet.blocks(remaining[c]);
      void'(remaining[c].pop_front());
      in_packet[c] = 1;
      return "";
    endfunction
  endclass

  // NPU side: per-client cell queues and the credits it holds
  class ref_npu;
    ref_cell queued[QUEUE_SLOTS][$];
    int credits[TOTAL_CLIENTS];
    int limit[TOTAL_CLIENTS];
    int buffer_credits;
    int pointer;
    int sent;

    // Clients of one slice only, or -1 for all
    int slice_only;

    // One cell whose refund is not known yet may lift a client and the buffer by one credit
    bit spare_open;
    int spare_client;

    // Queue scheduler: cells wait in their own queue, and the next cell comes from a random ready queue.
    // A queue whose client has a packet open from another queue is not ready.
    bit by_queue;
    ref_cell queue_cells[QUEUES][$];
    int open_queue[TOTAL_CLIENTS];

    function new();
      void_credits();
      pointer = 0;
      sent = 0;
      slice_only = -1;
      spare_open = 0;
      spare_client = -1;
      by_queue = 0;
      for (int c = 0; c < TOTAL_CLIENTS; c++) begin
        limit[c] = REGION_DEFAULT;
        open_queue[c] = -1;
      end
    endfunction

    function void void_credits();
      for (int c = 0; c < TOTAL_CLIENTS; c++)
        credits[c] = 0;
      buffer_credits = 0;
    endfunction

    function void drop_queued();
      for (int c = 0; c < TOTAL_CLIENTS; c++) begin
        queued[c].delete();
        open_queue[c] = -1;
      end
      for (int q = 0; q < QUEUES; q++)
        queue_cells[q].delete();
    endfunction

    function int queued_cells();
      int total;
      total = 0;
      for (int c = 0; c < TOTAL_CLIENTS; c++)
        total += queued[c].size();
      for (int q = 0; q < QUEUES; q++)
        total += queue_cells[q].size();
      return total;
    endfunction

    function int client_bound(int c);
      return limit[c] + ((spare_open && c == spare_client) ? 1 : 0);
    endfunction

    function int buffer_bound();
      return EB_DEPTH + (spare_open ? 1 : 0);
    endfunction

    function bit full_credits();
      if (buffer_credits != EB_DEPTH && buffer_credits != buffer_bound()) return 0;
      for (int c = 0; c < TOTAL_CLIENTS; c++)
        if (credits[c] != limit[c] && credits[c] != client_bound(c)) return 0;
      return 1;
    endfunction

    // Returns "" for a legal credit message
    function string client_credit(int code, int count);
      int c;
      if (!code_exists(code)) return $sformatf("credit for client code %0d, which does not exist", code);
      if (count < 1 || count > 15) return $sformatf("credit count %0d for client code %0d", count, code);
      c = client_index(code);
      credits[c] += count;
      if (credits[c] > client_bound(c))
        return $sformatf("client %0d holds %0d credits, region is %0d cells", c, credits[c], limit[c]);
      return "";
    endfunction

    function string buffer_credit();
      buffer_credits++;
      if (buffer_credits > buffer_bound())
        return $sformatf("NPU holds %0d elastic-buffer credits", buffer_credits);
      return "";
    endfunction

    // Packet of length bytes for client c on queue q, cut into cells
    function void add_packet(int c, int q, int length, ref_random random);
      int cells;
      ref_cell item;
      cells = (length + CELL_BYTES - 1) / CELL_BYTES;
      for (int k = 0; k < cells; k++) begin
        item = new(q, c, k == 0, k == cells - 1, (k == cells - 1) ? length - k * CELL_BYTES : CELL_BYTES);
        item.fill(random);
        queued[c].push_back(item);
      end
    endfunction

    function void add_cell(ref_cell item);
      queued[item.client].push_back(item);
    endfunction

    // Packet of length bytes for client c into the scheduler's queue q
    function void add_queue_packet(int c, int q, int length, ref_random random);
      int cells;
      ref_cell item;
      cells = (length + CELL_BYTES - 1) / CELL_BYTES;
      for (int k = 0; k < cells; k++) begin
        item = new(q, c, k == 0, k == cells - 1, (k == cells - 1) ? length - k * CELL_BYTES : CELL_BYTES);
        item.fill(random);
        queue_cells[q % QUEUES].push_back(item);
      end
    endfunction

    function bit queue_ready(int q);
      ref_cell item;
      if (queue_cells[q].size() == 0) return 0;
      item = queue_cells[q][0];
      if (open_queue[item.client] >= 0 && open_queue[item.client] != q) return 0;
      return credits[item.client] > 0 || !item.charged();
    endfunction

    // Next cell from a ready queue drawn at random
    function ref_cell pick_queue(ref_random random);
      ref_cell item;
      int ready;
      int chosen;
      if (buffer_credits == 0) return null;
      ready = 0;
      for (int q = 0; q < QUEUES; q++)
        if (queue_ready(q)) ready++;
      if (ready == 0) return null;
      chosen = random.range(0, ready - 1);
      for (int q = 0; q < QUEUES; q++) begin
        if (!queue_ready(q)) continue;
        if (chosen != 0) begin
          chosen--;
          continue;
        end
        item = queue_cells[q].pop_front();
        if (item.charged()) credits[item.client]--;
        buffer_credits--;
        open_queue[item.client] = item.eop ? -1 : q;
        sent++;
        return item;
      end
      return null;
    endfunction

    // Next cell to send: round robin over clients with a cell and a credit
    // The order takes client 0 of every slice, then client 1 and so on, so neighbouring cells go to different slices.
    function ref_cell pick();
      ref_cell item;
      int c;
      int position;
      if (buffer_credits == 0) return null;
      for (int k = 0; k < TOTAL_CLIENTS; k++) begin
        position = (pointer + k) % TOTAL_CLIENTS;
        c = (position % SLICES) * CLIENTS + position / SLICES;
        if (slice_only >= 0 && c / CLIENTS != slice_only) continue;
        if (queued[c % QUEUE_SLOTS].size() == 0) continue;
        item = queued[c % QUEUE_SLOTS][0];
        if (credits[c] <= 0 && item.charged()) continue;
        void'(queued[c % QUEUE_SLOTS].pop_front());
        if (item.charged()) credits[c]--;
        buffer_credits--;
        pointer = (position + 1) % TOTAL_CLIENTS;
        sent++;
        return item;
      end
      return null;
    endfunction
  endclass

endpackage
