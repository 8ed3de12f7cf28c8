// Bhaktapur-SAR top-level testbench. An NPU model sends cells on credits, a shim model grants
// calendar slots, and a ring master programs and reads the registers. Every block is checked
// against the reference model, and the credits held by the NPU are checked every cycle.
module bsar_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import bsar_pkg::*;
  import bsar_ref_pkg::*;

  localparam int RING_HALF_NS = 4;
  localparam int HISTORY = 8;
  localparam int PATTERN_CYCLES = 17;
  localparam int PATTERN_BLOCKS = 25;
  localparam int MAX_FAILURES = 20;
  localparam int RING_TIMEOUT = 4000;
  localparam int FULL_CREDIT_CYCLES = 400;
  localparam int INIT_SLACK = 40;
  localparam int RING_READY_EDGES = 4;
  localparam int BIST_MARCH_CYCLES = 10 * SLOTS + 4;
  localparam int QUIET_CYCLES = 30;
  localparam int ID_VALUE = 32'h4253_4152;

  // Register map
  localparam int NODE_TOP = CFG_NODE_TOP;
  localparam int NODE_INGRESS = CFG_NODE_INGRESS;
  localparam int TOP_ID = 'h000;
  localparam int TOP_CONTROL = 'h001;
  localparam int TOP_STATUS = 'h002;
  localparam int INGRESS_DROP_MISMATCH = 'h100;
  localparam int INGRESS_DROP_OVERFLOW = 'h101;
  localparam int INGRESS_DROP_INIT = 'h102;
  localparam int INGRESS_FORWARDED = 'h103;
  localparam int SLICE_BASE = 'h000;
  localparam int SLICE_SIZE = 'h020;
  localparam int SLICE_DROP_FULL = 'h040;
  localparam int SLICE_DROP_ORPHAN = 'h041;
  localparam int SLICE_DISCARD_OVERSIZE = 'h042;
  localparam int SLICE_GRANT_BAD = 'h043;
  localparam int SLICE_ERROR_PACKETS = 'h044;
  localparam int SLICE_BLOCKS_SENT = 'h045;
  localparam int SLICE_STATUS = 'h060;
  localparam int INGRESS_STATUS = 'h104;
  localparam int TOP_CREDIT_DROP = 'h003;
  localparam int INGRESS_BIST_MACRO_FAIL = 'h105;
  localparam int SLICE_BIST_MACRO_FAIL = 'h061;

  // Grant modes of the shim model
  localparam int GRANT_OFF = 0;
  localparam int GRANT_CALENDAR = 1;
  localparam int GRANT_SINGLE = 2;
  localparam int GRANT_BOTH = 3;
  localparam int GRANT_UNUSED = 4;
  localparam int GRANT_FRAME = 5;
  localparam int GRANT_PAIRS = 6;

  // Lane grants of GRANT_FRAME that name the first client of the list, in percent
  localparam int FRAME_FIRST_PERCENT = 70;
  localparam int DRY_FILL_CYCLES = 300;
  localparam int DRY_FRAME_CYCLES = 4000;
  localparam int DRY_PAIR_CYCLES = 2000;

  // Sync headers of IEEE 802.3 clause 49, bit 0 first
  localparam logic [1:0] HEADER_DATA = 2'b10;
  localparam logic [1:0] HEADER_CONTROL = 2'b01;

  // Clocks and resets
  real period_ns = 0.941;
  realtime half_period = 0.4705;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // Reset levels as the bench drives them, read by the bench instead of the pins
  bit core_up = 0;
  bit ring_up = 0;

  // Cell bus and credits
  logic cell_valid = 1'b0;
  logic [HEADER_W-1:0] cell_header = '0;
  logic [CELL_W-1:0] cell_data = '0;
  logic credit_valid;
  logic [GCLIENT_W-1:0] credit_client;
  logic [CREDIT_COUNT_W-1:0] credit_count;
  logic credit_buf;
  logic credit_init;

  // Shim
  logic [LANES-1:0] grant_valid [SLICES] = '{default: 0};
  logic [CLIENT_W-1:0] grant_client_lane [SLICES][LANES];
  logic [LANES*CLIENT_W-1:0] grant_client [SLICES];
  logic [LANES-1:0] block_valid [SLICES];
  logic [LANES*BLOCK_W-1:0] block_data [SLICES];

  // Register ring
  logic ring_in_valid = 1'b0;
  logic [RING_W-1:0] ring_in_data = '0;
  logic ring_in_ready;
  logic ring_out_valid;
  logic [RING_W-1:0] ring_out_data;
  logic ring_out_ready = 1'b1;

  // Test and BIST pins
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [1:0] scan_sel = 2'b00;
  logic [SLICE_CHAINS-1:0] scan_in_slice = '0;
  logic [SLICE_CHAINS-1:0] scan_out_slice;
  logic [INGRESS_CHAINS-1:0] scan_in_ingress = '0;
  logic [INGRESS_CHAINS-1:0] scan_out_ingress;
  logic [TOP_CHAINS-1:0] scan_in_top = '0;
  logic [TOP_CHAINS-1:0] scan_out_top;
  logic bist_start = 1'b0;
  logic bist_done;
  logic bist_fail;

  bsar_top dut (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .core_rst_n       (core_rst_n),
    .ring_rst_n       (ring_rst_n),
    .cell_valid       (cell_valid),
    .cell_header      (cell_header),
    .cell_data        (cell_data),
    .credit_valid     (credit_valid),
    .credit_client    (credit_client),
    .credit_count     (credit_count),
    .credit_buf       (credit_buf),
    .credit_init      (credit_init),
    .grant0_valid     (grant_valid[0]),
    .grant0_client    (grant_client[0]),
    .grant1_valid     (grant_valid[1]),
    .grant1_client    (grant_client[1]),
    .grant2_valid     (grant_valid[2]),
    .grant2_client    (grant_client[2]),
    .grant3_valid     (grant_valid[3]),
    .grant3_client    (grant_client[3]),
    .block0_valid     (block_valid[0]),
    .block0_data      (block_data[0]),
    .block1_valid     (block_valid[1]),
    .block1_data      (block_data[1]),
    .block2_valid     (block_valid[2]),
    .block2_data      (block_data[2]),
    .block3_valid     (block_valid[3]),
    .block3_data      (block_data[3]),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_in_ready    (ring_in_ready),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .ring_out_ready   (ring_out_ready),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_sel         (scan_sel),
    .scan_in_slice    (scan_in_slice),
    .scan_out_slice   (scan_out_slice),
    .scan_in_ingress  (scan_in_ingress),
    .scan_out_ingress (scan_out_ingress),
    .scan_in_top      (scan_in_top),
    .scan_out_top     (scan_out_top),
    .bist_start       (bist_start),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail)
  );

  // Models
  ref_model model;
  ref_egress egress;
  ref_npu npu;
  ref_random random;

  string test_name;
  bit trace_ring = 0;
  int trace_client = 0;
  int seed = 0;
  int failures = 0;
  int max_cycles = 0;
  bit finished = 0;

  // Core-side state
  int cycle = 0;
  bit judge = 0;
  bit blocks_judged = 0;
  bit count_bad_grants = 0;
  int core_reset_edges = 0;
  int core_release_cycle = 0;
  bit credit_init_seen = 0;
  int credit_init_rises = 0;
  int credit_init_falls = 0;
  int credit_init_rise_cycle = 0;
  int credit_init_fall_cycle = 0;

  // A re-initialization under traffic: grants stop at the rise and the blocks still on their way are not judged
  bit quiet_window = 0;
  int quiet_resume = 0;

  // NPU controls
  bit npu_on = 0;
  bit npu_hold = 0;
  bit generate_on [TOTAL_CLIENTS] = '{default: 0};
  int generate_low [TOTAL_CLIENTS] = '{default: 0};
  int generate_high [TOTAL_CLIENTS] = '{default: 0};
  int generate_queue [TOTAL_CLIENTS] = '{default: 0};
  bit generate_orphans [TOTAL_CLIENTS] = '{default: 0};
  int generate_splice [TOTAL_CLIENTS] = '{default: 0};
  int cells_sent = 0;
  int stall_buffer = 0;
  int stall_client = 0;

  // Cells sent on every cycle without regard to buffer credits, one-cell packets over the clients of a slice.
  // Every client repeats one cell, so the cells that get through are known from their count alone.
  int flood_left = 0;
  int flood_client = 0;
  int flood_cells = 0;
  bit flood_spend = 1;
  ref_cell flood_cell [CLIENTS];
  int flood_sent [CLIENTS] = '{default: 0};

  // Sends on old credits after credit_init rises
  bit old_credit_mode = 0;
  bit old_credit_active = 0;
  int old_credit_left = 0;
  int old_credit_client = 0;
  int old_credit_cells = 0;
  int old_credit_late_cells = 0;

  // Cells that reach the pins in cycles edge_first to edge_last, on valid queues without credits
  int edge_first = 0;
  int edge_last = -1;
  int edge_cells = 0;

  // One cell sent on the first cycle after bist_done rises
  bit done_cell_armed = 0;
  bit done_cell_sent = 0;
  int done_cell_cycle = 0;
  ref_cell done_cell;

  // Shim controls and grant history
  int grant_mode [SLICES] = '{default: 0};
  int grant_list [SLICES][$];
  int grant_slot [SLICES] = '{default: 0};
  int unused_sweep [SLICES] = '{default: 0};
  logic [LANES-1:0] history_valid [SLICES][HISTORY];
  int history_client [SLICES][HISTORY][LANES];
  bit history_judged [SLICES][HISTORY];
  int history_phase [HISTORY] = '{default: 0};
  bit history_window [HISTORY] = '{default: 0};

  // Throughput window and coverage
  int window_left = 0;
  int window_cycles = 0;
  int window_nonidle [SLICES] = '{default: 0};
  bit cover_on = 0;
  bit cover_terminate [8][PATTERN_CYCLES];

  // Packets as seen at the block ports, kept apart from the reference model
  bit watch_packets = 0;
  bit port_in_packet [TOTAL_CLIENTS] = '{default: 0};
  int packet_blocks = 0;
  int paired_blocks = 0;
  int idle_in_packet = 0;

  // Blocks whose sync header does not match their place in the packet
  int header_errors = 0;
  bit header_reported [SLICES] = '{default: 0};

  // One packet cut by a re-initialization, judged block by block apart from the reference model
  bit cut_watch = 0;
  int cut_slice = 0;
  int cut_rise = -1;
  int cut_next = 0;
  int cut_idle = 0;
  block_t cut_blocks[$];
  byte unsigned cut_bytes[$];

  // Fail bits that the last BIST run left in the top STATUS
  logic [31:0] status_kept = '0;

  // Ring side
  int ring_reset_edges = 0;
  int ring_release_edges = RING_READY_EDGES + 2;
  bit ring_judge = 0;
  int ring_tag = 0;
  int last_tag = 0;
  int ring_outstanding = 0;
  int ring_accepted = 0;
  int ring_accept_cycle = 0;
  int ring_response_cycle = 0;
  int ring_reset_left = 0;
  bit ring_out_hold = 0;
  int abandoned_tag = 0;
  logic [RING_W-1:0] requests[$];
  logic [31:0] ring_data = 0;
  bit ring_error = 0;
  logic [RING_W-1:0] responses[$];

  // Clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    half_period = period_ns / 2.0;
    // verilator lint_off ZERODLY
    forever #(half_period) core_clk = ~core_clk;
    // verilator lint_on ZERODLY
  end

  initial begin
    #1.3;
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_grant_bus
    assign grant_client[s] = {grant_client_lane[s][1], grant_client_lane[s][0]};
  end

  // Failure reporting

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL cycle %0d (%0t): %s", cycle, $time, message);
    if (failures >= MAX_FAILURES) begin
      $display("BENCH FAIL too many failures, stopping");
      finished = 1;
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // Core clock: credits, blocks, NPU and shim

  function automatic bit two_grants(int phase);
    return (PATTERN_BLOCKS * (phase + 1)) / PATTERN_CYCLES - (PATTERN_BLOCKS * phase) / PATTERN_CYCLES == 2;
  endfunction

  function automatic void check_core_unknowns();
    if ($isunknown({scan_out_slice, scan_out_ingress, scan_out_top}))
      fail($sformatf("unknown scan output: slice %b ingress %b top %b", scan_out_slice, scan_out_ingress,
                     scan_out_top));
    if ($isunknown({credit_valid, credit_buf, credit_init, bist_done, bist_fail}))
      fail($sformatf("unknown control output: credit_valid %b credit_buf %b credit_init %b bist_done %b bist_fail %b",
                     credit_valid, credit_buf, credit_init, bist_done, bist_fail));
    if (credit_valid === 1'b1 && $isunknown({credit_client, credit_count}))
      fail($sformatf("unknown credit message: client %b count %b", credit_client, credit_count));
    for (int s = 0; s < SLICES; s++) begin
      if ($isunknown(block_valid[s]))
        fail($sformatf("block%0d_valid unknown: %b", s, block_valid[s]));
      for (int l = 0; l < LANES; l++)
        if (block_valid[s][l] === 1'b1 && $isunknown(block_data[s][BLOCK_W*l +: BLOCK_W]))
          fail($sformatf("block%0d lane %0d data unknown: %h", s, l, block_data[s][BLOCK_W*l +: BLOCK_W]));
    end
  endfunction

  function automatic void credit_init_rose();
    credit_init_rises++;
    credit_init_rise_cycle = cycle;
    if (cut_watch && cut_rise < 0) cut_rise = cycle;
    npu.void_credits();
    npu.drop_queued();
    model.clear_datapath();
    egress.flush();
    for (int c = 0; c < TOTAL_CLIENTS; c++)
      npu.limit[c] = model.region_size[c];
    if (old_credit_mode) begin
      old_credit_active = 1;
      old_credit_left = NPU_STOP_CYCLES - 1;
    end
    if (quiet_window && core_up) begin
      blocks_judged = 0;
      for (int s = 0; s < SLICES; s++)
        for (int h = 0; h < HISTORY; h++)
          history_judged[s][h] = 0;
      quiet_resume = cycle + QUIET_CYCLES;
    end
  endfunction

  function automatic void take_credits();
    string message;
    if (!core_up) return;
    if (credit_init === 1'b1) begin
      if (credit_valid === 1'b1 || credit_buf === 1'b1)
        fail($sformatf("credit sent while credit_init is 1: credit_valid %b client %0d count %0d credit_buf %b",
                       credit_valid, credit_client, credit_count, credit_buf));
      return;
    end
    if (credit_valid === 1'b1) begin
      message = npu.client_credit(int'(credit_client), int'(credit_count));
      if (message != "") fail(message);
    end
    if (credit_buf === 1'b1) begin
      message = npu.buffer_credit();
      if (message != "") fail(message);
    end
  endfunction

  // The kind of block follows from its place in the packet, so the header is judged without the model's values
  function automatic void check_header(int s, int l, int c, block_t block);
    bit data;
    logic [1:0] want;
    block_t error;
    error = error_block();
    data = c >= 0 && egress.in_packet[c] && egress.remaining[c].size() > 1
           && egress.remaining[c][0][BLOCK_W-1:2] != error[BLOCK_W-1:2];
    want = data ? HEADER_DATA : HEADER_CONTROL;
    if (block[1:0] === want) return;
    header_errors++;
    if (header_reported[s]) return;
    header_reported[s] = 1;
    fail($sformatf("slice %0d lane %0d: %s block %h with sync header %b, expected %b", s, l,
                   data ? "data" : "control", block, block[1:0], want));
  endfunction

  function automatic void check_blocks();
    logic [2:0] old;
    int local_client;
    block_t block;
    string message;
    old = 3'(cycle - GRANT_TO_BLOCK);
    for (int s = 0; s < SLICES; s++) begin
      if (!history_judged[s][old]) continue;
      if (cut_watch && s == cut_slice) continue;
      if (block_valid[s] !== history_valid[s][old]) begin
        fail($sformatf("slice %0d: block_valid %b in cycle %0d, grant_valid was %b in cycle %0d",
                       s, block_valid[s], cycle, history_valid[s][old], cycle - GRANT_TO_BLOCK));
        continue;
      end
      for (int l = 0; l < LANES; l++) begin
        if (!history_valid[s][old][l]) continue;
        block = block_data[s][BLOCK_W*l +: BLOCK_W];
        local_client = history_client[s][old][l];
        if (local_client >= CLIENTS) begin
          check_header(s, l, -1, block);
          if (count_bad_grants) model.bad_grant(s);
          if (block !== idle_block())
            fail($sformatf("slice %0d lane %0d: grant to unused client %0d gave %s %h, expected idle",
                           s, l, local_client, block_name(block), block));
          continue;
        end
        if (s * CLIENTS + local_client == trace_client)
          note($sformatf("block for client %0d: %s %h", trace_client, block_name(block), block));
        check_header(s, l, s * CLIENTS + local_client, block);
        message = egress.check(s * CLIENTS + local_client, block);
        if (message != "")
          fail($sformatf("slice %0d lane %0d, grant in cycle %0d: %s", s, l, cycle - GRANT_TO_BLOCK, message));
        if (block !== idle_block()) model.sent_block(s);
        if (history_window[old] && block !== idle_block()) window_nonidle[s]++;
        if (cover_on && block[1:0] == SYNC_CONTROL && block !== idle_block() && block !== start_block()
            && block !== error_block())
          for (int k = 0; k < 8; k++)
            if (block[9:2] == terminate_type(k)) cover_terminate[k][history_phase[old]] = 1;
      end
    end
  endfunction

  // Once a client has sent S, each of its grants must give D, E or a terminate of that packet
  function automatic void watch_blocks();
    logic [2:0] old;
    int c;
    bit paired;
    block_t block;
    string name;
    old = 3'(cycle - GRANT_TO_BLOCK);
    for (int s = 0; s < SLICES; s++) begin
      if (!history_judged[s][old]) continue;
      paired = history_valid[s][old] == 2'b11 && history_client[s][old][0] == history_client[s][old][1];
      for (int l = 0; l < LANES; l++) begin
        if (!history_valid[s][old][l] || block_valid[s][l] !== 1'b1 || history_client[s][old][l] >= CLIENTS)
          continue;
        c = s * CLIENTS + history_client[s][old][l];
        block = block_data[s][BLOCK_W*l +: BLOCK_W];
        name = block_name(block);
        if (!port_in_packet[c]) begin
          port_in_packet[c] = (name == "S");
          continue;
        end
        packet_blocks++;
        if (paired) paired_blocks++;
        if (name == "idle") begin
          idle_in_packet++;
          fail($sformatf("slice %0d lane %0d: client %0d gave an idle block inside its packet (grant in cycle %0d%s)",
                         s, l, c, cycle - GRANT_TO_BLOCK, paired ? ", both lanes on the client" : ""));
        end else if (name[0] == "T") begin
          port_in_packet[c] = 0;
        end else if (name != "D" && name != "E") begin
          fail($sformatf("slice %0d lane %0d: client %0d gave %s %h inside its packet, expected D, T or E", s, l, c,
                         name, block));
        end
      end
    end
  endfunction

  function automatic string cut_contents(block_t block);
    int whole;
    bit same;
    whole = cut_bytes.size() / 8;
    if (block === idle_block()) return "idle";
    for (int k = 0; k < whole; k++) begin
      same = 1;
      for (int j = 0; j < 8; j++)
        if (block[8*j+2 +: 8] !== cut_bytes[8*k+j]) same = 0;
      if (same) return $sformatf("%s with bytes %0d to %0d", block_name(block), 8 * k, 8 * k + 7);
    end
    return $sformatf("%s %h", block_name(block), block);
  endfunction

  // Grants up to the cycle after credit_init rises get the packet's blocks in order, later ones idle blocks
  function automatic void watch_cut();
    logic [2:0] old;
    int grant_cycle;
    block_t block;
    old = 3'(cycle - GRANT_TO_BLOCK);
    grant_cycle = cycle - GRANT_TO_BLOCK;
    if (!history_judged[cut_slice][old]) return;
    if (block_valid[cut_slice] !== history_valid[cut_slice][old])
      fail($sformatf("cut: slice %0d block_valid %b, grant_valid was %b", cut_slice, block_valid[cut_slice],
                     history_valid[cut_slice][old]));
    for (int l = 0; l < LANES; l++) begin
      if (!history_valid[cut_slice][old][l]) continue;
      block = block_data[cut_slice][BLOCK_W*l +: BLOCK_W];
      if (cut_rise >= 0 && grant_cycle >= cut_rise + 2) begin
        if (block !== idle_block())
          fail($sformatf("cut: slice %0d lane %0d, grant in cycle %0d, %0d after credit_init rose: %s, expected idle",
                         cut_slice, l, grant_cycle, grant_cycle - cut_rise, cut_contents(block)));
        cut_idle++;
      end else if (cut_next == 0 && block === idle_block()) begin
        // The packet has not started yet
      end else if (cut_next >= cut_blocks.size()) begin
        if (block !== idle_block())
          fail($sformatf("cut: slice %0d lane %0d, grant in cycle %0d: %s after the packet's terminate", cut_slice, l,
                         grant_cycle, cut_contents(block)));
      end else begin
        if (block !== cut_blocks[cut_next])
          fail($sformatf("cut: slice %0d lane %0d, grant in cycle %0d (credit_init rose in %0d): %s, expected %s",
                         cut_slice, l, grant_cycle, cut_rise, cut_contents(block), cut_contents(cut_blocks[cut_next])));
        if (block !== idle_block()) model.sent_block(cut_slice);
        cut_next++;
      end
    end
  endfunction

  function automatic void record_grants();
    logic [2:0] slot;
    slot = 3'(cycle);
    history_phase[slot] = cycle % PATTERN_CYCLES;
    history_window[slot] = 0;
    if (window_left > 0 && (window_cycles > 0 || history_phase[slot] == 0)) begin
      history_window[slot] = 1;
      window_cycles++;
      window_left--;
    end
    for (int s = 0; s < SLICES; s++) begin
      history_valid[s][slot] = grant_valid[s];
      history_judged[s][slot] = blocks_judged;
      for (int l = 0; l < LANES; l++)
        history_client[s][slot][l] = int'(grant_client[s][CLIENT_W*l +: CLIENT_W]);
    end
  endfunction

  // Grants for the cycle that starts now
  function automatic void drive_grants();
    int phase;
    logic [LANES-1:0] valid;
    int client [LANES];
    phase = (cycle + 1) % PATTERN_CYCLES;
    for (int s = 0; s < SLICES; s++) begin
      valid = '0;
      client[0] = 0;
      client[1] = 0;
      if (blocks_judged && grant_list[s].size() != 0) begin
        case (grant_mode[s])
          GRANT_CALENDAR, GRANT_SINGLE: begin
            if (two_grants(phase)) valid = 2'b11;
            else valid = (phase % 2 == 0) ? 2'b01 : 2'b10;
            for (int l = 0; l < LANES; l++)
              if (valid[l]) begin
                if (grant_mode[s] == GRANT_SINGLE) client[l] = grant_list[s][0];
                else client[l] = grant_list[s][grant_slot[s] % grant_list[s].size()];
                grant_slot[s]++;
              end
          end
          GRANT_BOTH: begin
            valid = 2'b11;
            client[0] = grant_list[s][0];
            client[1] = grant_list[s][1 % grant_list[s].size()];
          end
          GRANT_FRAME: begin
            // 8 cycles with both lanes, then 9 with one lane, alternating: 25 blocks in 17 cycles
            if (phase < PATTERN_BLOCKS - PATTERN_CYCLES) valid = 2'b11;
            else valid = (phase % 2 == 0) ? 2'b10 : 2'b01;
            for (int l = 0; l < LANES; l++)
              if (valid[l]) client[l] = grant_list[s][random.chance(FRAME_FIRST_PERCENT) ? 0 : 1];
          end
          GRANT_PAIRS: begin
            valid = 2'b11;
            for (int l = 0; l < LANES; l++)
              client[l] = grant_list[s][random.range(0, grant_list[s].size() - 1)];
          end
          default: ;
        endcase
      end
      if (blocks_judged && grant_mode[s] == GRANT_UNUSED) begin
        valid = 2'b11;
        for (int l = 0; l < LANES; l++)
          client[l] = CLIENTS + (unused_sweep[s] + l) % ((1 << CLIENT_W) - CLIENTS);
        unused_sweep[s]++;
      end
      grant_valid[s] <= valid;
      for (int l = 0; l < LANES; l++)
        grant_client_lane[s][l] <= 4'(client[l]);
    end
  endfunction

  function automatic void generate_traffic();
    ref_cell item;
    int c;
    if (npu.by_queue) begin
      for (int q = 0; q < QUEUES; q++) begin
        c = q % TOTAL_CLIENTS;
        if (generate_on[c] && npu.queue_cells[q].size() == 0)
          npu.add_queue_packet(c, q, random.range(generate_low[c], generate_high[c]), random);
      end
      return;
    end
    for (c = 0; c < TOTAL_CLIENTS; c++) begin
      if (!generate_on[c] || npu.queued[c].size() != 0) continue;
      if (generate_orphans[c]) begin
        item = new(generate_queue[c], c, 0, 1, random.range(1, CELL_BYTES));
        item.fill(random);
        npu.add_cell(item);
      end else begin
        // A start cell without an end, closed as errored by the next packet's start
        if (generate_splice[c] != 0 && random.chance(generate_splice[c])) begin
          item = new(generate_queue[c], c, 1, 0, CELL_BYTES);
          item.fill(random);
          npu.add_cell(item);
        end
        npu.add_packet(c, generate_queue[c], random.range(generate_low[c], generate_high[c]), random);
      end
    end
  endfunction

  function automatic void drive_cell(ref_cell item);
    if (item.client == trace_client)
      note($sformatf("cell for client %0d: queue %0d sop %0d eop %0d bytes %0d first data %h", item.client,
                     item.queue, item.sop, item.eop, item.bytes, 64'(item.data_bits())));
    cell_valid <= 1'b1;
    cell_header <= item.header();
    cell_data <= item.data_bits();
    cells_sent++;
  endfunction

  function automatic ref_cell single_cell_packet(int c);
    ref_cell item;
    item = new(c, c, 1, 1, random.range(1, CELL_BYTES));
    item.fill(random);
    return item;
  endfunction

  function automatic void drive_npu();
    ref_cell item;
    fate_t fate;
    cell_valid <= 1'b0;
    cell_header <= '0;

    if (cycle + 1 >= edge_first && cycle + 1 <= edge_last) begin
      item = single_cell_packet(edge_cells % TOTAL_CLIENTS);
      drive_cell(item);
      void'(model.take_cell(item, 1));
      edge_cells++;
      return;
    end

    // The cell sent after bist_done is judged by the cycle it reached the pins in
    if (done_cell_armed && bist_done === 1'b1) begin
      done_cell_armed = 0;
      done_cell_sent = 1;
      done_cell_cycle = cycle + 1;
      drive_cell(done_cell);
      return;
    end

    // Flood: every cell spends a client credit, and a buffer credit even when the NPU holds none
    if (flood_left > 0) begin
      item = flood_cell[flood_client];
      if (flood_spend) begin
        npu.credits[item.client]--;
        npu.buffer_credits--;
        flood_sent[flood_client]++;
      end
      flood_client = (flood_client + 1) % CLIENTS;
      drive_cell(item);
      flood_cells++;
      flood_left--;
      return;
    end

    if (old_credit_active) begin
      item = single_cell_packet(old_credit_client);
      old_credit_client = (old_credit_client + 1) % TOTAL_CLIENTS;
      drive_cell(item);
      void'(model.take_cell(item, 1));
      old_credit_cells++;
      if (core_up && cycle - core_release_cycle >= 12) old_credit_late_cells++;
      old_credit_left--;
      if (old_credit_left == 0) old_credit_active = 0;
      return;
    end

    if (!npu_on || npu_hold || credit_init_seen || !core_up) return;
    generate_traffic();
    item = npu.by_queue ? npu.pick_queue(random) : npu.pick();
    if (item == null) begin
      if (npu.buffer_credits == 0) stall_buffer++;
      else if (npu.queued_cells() != 0) stall_client++;
      return;
    end
    drive_cell(item);
    fate = model.take_cell(item, 0);
    if (fate == FATE_INIT) fail("model took a cell as sent during initialization");
  endfunction

  function automatic void core_edge();
    cycle++;
    if (max_cycles != 0 && cycle > max_cycles) begin
      fail($sformatf("watchdog: run longer than %0d cycles", max_cycles));
      finished = 1;
      $finish;
    end

    if (!core_up) core_reset_edges++;
    else core_reset_edges = 0;

    if (judge) begin
      check_core_unknowns();
      if (!core_up && core_reset_edges >= 2 && credit_init !== 1'b1)
        fail($sformatf("credit_init is %b in core reset, %0d edges after assertion", credit_init, core_reset_edges));
    end

    if (judge && credit_init === 1'b1 && !credit_init_seen) credit_init_rose();
    if (judge && credit_init === 1'b0 && credit_init_seen) begin
      credit_init_falls++;
      credit_init_fall_cycle = cycle;
    end
    if (judge) credit_init_seen = (credit_init === 1'b1);

    if (judge) take_credits();

    // Blocks of the cycle in which the reset pin fell are not judged, since the model was already cleared
    if (!core_up) begin
      for (int s = 0; s < SLICES; s++)
        for (int h = 0; h < HISTORY; h++)
          history_judged[s][h] = 0;
    end

    if (quiet_resume != 0 && cycle >= quiet_resume) begin
      quiet_resume = 0;
      if (core_up) blocks_judged = 1;
    end

    record_grants();
    if (judge) check_blocks();
    if (judge && watch_packets) watch_blocks();
    if (judge && cut_watch) watch_cut();

    drive_npu();
    drive_grants();
  endfunction

  always @(posedge core_clk) if (!finished) core_edge();

  // Ring clock: master and response monitor

  function automatic void ring_edge();
    bit release_now;
    release_now = 0;
    if (!ring_up) ring_reset_edges++;
    else ring_reset_edges = 0;
    if (ring_up && ring_release_edges <= RING_READY_EDGES) ring_release_edges++;

    if (ring_judge) begin
      if ($isunknown({ring_in_ready, ring_out_valid}))
        fail($sformatf("unknown ring output: ring_in_ready %b ring_out_valid %b", ring_in_ready, ring_out_valid));
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data))
        fail($sformatf("unknown ring_out_data %h", ring_out_data));
      // Ready and valid follow the synchronized ring reset, so they may still be 1 up to the second
      // ring edge after the pin falls
      if (!ring_up && ring_reset_edges >= 3 && (ring_in_ready !== 1'b0 || ring_out_valid !== 1'b0))
        fail($sformatf("ring in reset: ring_in_ready %b ring_out_valid %b", ring_in_ready, ring_out_valid));

      // Ready comes back exactly at the fourth ring edge after the release
      if (ring_up && ring_release_edges <= RING_READY_EDGES && (ring_in_ready !== 1'b0 || ring_out_valid !== 1'b0))
        fail($sformatf("ring edge %0d after the ring reset ended: ring_in_ready %b ring_out_valid %b",
                       ring_release_edges, ring_in_ready, ring_out_valid));
      if (ring_up && ring_release_edges == RING_READY_EDGES + 1) begin
        if (ring_in_ready !== 1'b1)
          fail($sformatf("ring_in_ready %b at ring edge %0d after the ring reset ended, expected 1", ring_in_ready,
                         ring_release_edges));
        ring_release_edges++;
      end
      if (ring_up && ring_out_valid === 1'b1 && ring_out_ready === 1'b1) begin
        if (abandoned_tag >= 0 && int'(ring_out_data[63:56]) == abandoned_tag)
          fail($sformatf("response %h answers a request from before the ring reset", ring_out_data));
        else if (ring_outstanding == 0)
          fail($sformatf("response %h with no request outstanding", ring_out_data));
        else begin
          responses.push_back(ring_out_data);
          ring_outstanding--;
          ring_response_cycle = cycle;
        end
      end
    end

    // Handshake of the request driven in the cycle that just ended
    if (ring_in_valid === 1'b1 && ring_up && ring_in_ready === 1'b1) begin
      void'(requests.pop_front());
      ring_outstanding++;
      ring_accepted++;
      ring_accept_cycle = cycle;
      ring_in_valid <= 1'b0;
    end

    // Ring reset requested by the sequence
    if (ring_reset_left > 0) begin
      if (ring_up) begin
        ring_rst_n <= 1'b0;
        ring_up = 0;
        if (ring_outstanding != 0) abandoned_tag = last_tag;
        ring_outstanding = 0;
        responses.delete();
        ring_in_valid <= 1'b0;
      end
      ring_reset_left--;
      if (ring_reset_left == 0) begin
        ring_rst_n <= 1'b1;
        ring_up = 1;
        release_now = 1;
        ring_release_edges = 0;
      end
    end

    // A queued request goes out at once, also in the first cycle after a ring reset
    if (ring_reset_left == 0 && (ring_up || release_now) && requests.size() != 0
        && !(ring_in_valid === 1'b1 && ring_in_ready !== 1'b1)) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= requests[0];
      last_tag = int'(requests[0][63:56]);
    end
    ring_out_ready <= !ring_out_hold;
  endfunction

  always @(posedge ring_clk) if (!finished) ring_edge();

  // Ring master

  task automatic ring_request(input bit write, input int node, input int offset, input logic [31:0] wdata,
                              output int tag);
    int accepted;
    tag = ring_tag;
    ring_tag = (ring_tag + 1) % 256;
    accepted = ring_accepted;
    requests.push_back({8'(tag), 7'b0, write, 16'(node * 4096 + offset), wdata});
    if (trace_ring) note($sformatf("ring request %h", requests[requests.size() - 1]));
    while (ring_accepted == accepted) @(posedge ring_clk);
  endtask

  task automatic ring_response(input int tag, input bit write, input int node, input int offset);
    logic [RING_W-1:0] response;
    int waited;
    waited = 0;
    while (responses.size() == 0) begin
      @(posedge ring_clk);
      waited++;
      if (waited > RING_TIMEOUT) begin
        fail($sformatf("no ring response to tag %0d (node %0d offset %h) after %0d ring cycles",
                       tag, node, offset, RING_TIMEOUT));
        ring_outstanding = 0;
        ring_data = 'x;
        ring_error = 1;
        return;
      end
    end
    response = responses.pop_front();
    if (trace_ring) note($sformatf("ring response %h", response));
    ring_data = response[31:0];
    ring_error = response[49];
    if (int'(response[63:56]) != tag || int'(response[47:44]) != node || int'(response[43:32]) != offset
        || response[48] != write)
      fail($sformatf("ring response %h does not match request tag %0d node %0d offset %h write %0d",
                     response, tag, node, offset, write));
    if (response[55:50] != 0)
      fail($sformatf("ring response %h has reserved bits set", response));
    if (write && !ring_error && ring_data != 0)
      fail($sformatf("write response %h carries data", response));
  endtask

  // Leaves the answer in ring_data and ring_error
  task automatic register_access(input bit write, input int node, input int offset, input logic [31:0] wdata);
    int tag;
    ring_request(write, node, offset, wdata, tag);
    ring_response(tag, write, node, offset);
  endtask

  task automatic register_write(input int node, input int offset, input logic [31:0] data);
    register_access(1, node, offset, data);
    if (ring_error) fail($sformatf("write to node %0d offset %h answered with error", node, offset));
  endtask

  task automatic register_read(input int node, input int offset, output logic [31:0] data);
    register_access(0, node, offset, '0);
    data = ring_data;
    if (ring_error) fail($sformatf("read of node %0d offset %h answered with error", node, offset));
  endtask

  task automatic register_expect(input int node, input int offset, input logic [31:0] want, input string what);
    logic [31:0] data;
    register_read(node, offset, data);
    if (data !== want) fail($sformatf("%s (node %0d offset %h) reads %0d (%h), expected %0d", what, node, offset,
                                      data, data, want));
  endtask

  // Holds ring_rst_n low for some ring cycles; a queued request goes out in the first cycle after
  task automatic ring_reset(input int edges);
    ring_reset_left = edges;
    while (ring_reset_left != 0) @(posedge ring_clk);
  endtask

  // A write that may meet a core still coming out of reset, which answers with an error
  task automatic map_write(input int queue, input logic [31:0] entry);
    for (int attempt = 0; attempt < 8; attempt++) begin
      register_access(1, NODE_INGRESS, queue, entry);
      if (!ring_error) begin
        model.map[queue] = entry;
        return;
      end
      if (cycle - core_release_cycle > 2000) begin
        fail($sformatf("map write of queue %0d answered with error", queue));
        return;
      end
    end
    fail($sformatf("map write of queue %0d still refused after 8 attempts", queue));
  endtask

  task automatic program_map();
    for (int c = 0; c < TOTAL_CLIENTS; c++)
      map_write(c, map_entry(c));
  endtask

  // Resets and initialization

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic core_reset_assert();
    core_rst_n = 1'b0;
    core_up = 0;
    npu_hold = 1;
    blocks_judged = 0;
    model.core_reset();
    egress.flush();
    npu.drop_queued();
    for (int c = 0; c < TOTAL_CLIENTS; c++)
      npu.limit[c] = model.region_size[c];
  endtask

  task automatic core_reset_release();
    core_rst_n = 1'b1;
    core_up = 1;
    core_release_cycle = cycle;
  endtask

  // credit_init falls CREDIT_INIT_CYCLES after the event, then the full credits arrive
  task automatic wait_initialized(input int start_cycle, input string what);
    int waited;
    waited = 0;
    while (credit_init_seen || credit_init_falls == 0 || credit_init_fall_cycle <= start_cycle) begin
      @(posedge core_clk);
      waited++;
      if (waited > 40000) begin
        fail($sformatf("credit_init still 1 after %s", what));
        return;
      end
    end
    if (credit_init_fall_cycle - start_cycle < CREDIT_INIT_CYCLES)
      fail($sformatf("credit_init fell %0d cycles after %s, expected at least %0d",
                     credit_init_fall_cycle - start_cycle, what, CREDIT_INIT_CYCLES));
    waited = 0;
    while (!npu.full_credits()) begin
      @(posedge core_clk);
      waited++;
      if (waited > FULL_CREDIT_CYCLES) begin
        fail($sformatf("full credits not returned %0d cycles after credit_init fell (%s): buffer %0d",
                       FULL_CREDIT_CYCLES, what, npu.buffer_credits));
        for (int c = 0; c < TOTAL_CLIENTS; c++)
          if (npu.credits[c] != npu.limit[c])
            note($sformatf("client %0d holds %0d of %0d credits", c, npu.credits[c], npu.limit[c]));
        return;
      end
    end
  endtask

  task automatic power_on_reset();
    core_rst_n = 1'b0;
    core_up = 0;
    npu_hold = 1;
    blocks_judged = 0;
    ring_reset_left = 8;
    repeat (4) @(posedge ring_clk);
    judge = 1;
    ring_judge = 1;
    while (ring_reset_left != 0) @(posedge ring_clk);
    @(negedge core_clk);
    core_reset_release();
  endtask

  // After reset release: map programmed, grants running, credits full
  task automatic start_bridge();
    int released;
    released = core_release_cycle;
    fork
      begin
        wait_cycles(16);
        blocks_judged = 1;
      end
    join_none
    register_access(0, NODE_TOP, TOP_ID, '0);
    if (!ring_error && ring_data !== ID_VALUE) fail($sformatf("ID register reads %h", ring_data));
    program_map();
    wait_initialized(released, "core reset");
    if (credit_init_fall_cycle - released > CREDIT_INIT_CYCLES + INIT_SLACK)
      fail($sformatf("credit_init fell %0d cycles after the core reset ended", credit_init_fall_cycle - released));
    npu_hold = 0;
  endtask

  // Traffic and grant setup

  task automatic calendar_all();
    for (int s = 0; s < SLICES; s++) begin
      grant_mode[s] = GRANT_CALENDAR;
      grant_list[s].delete();
      for (int l = 0; l < CLIENTS; l++)
        grant_list[s].push_back(l);
    end
  endtask

  task automatic traffic(input int c, input int low, input int high);
    generate_on[c] = 1;
    generate_low[c] = low;
    generate_high[c] = high;
    generate_queue[c] = c;
    generate_orphans[c] = 0;
  endtask

  task automatic traffic_all(input int low, input int high);
    for (int c = 0; c < TOTAL_CLIENTS; c++)
      traffic(c, low, high);
  endtask

  task automatic traffic_stop();
    for (int c = 0; c < TOTAL_CLIENTS; c++) begin
      generate_on[c] = 0;
      generate_splice[c] = 0;
    end
  endtask

  // NPU stops, every stored packet leaves, every credit comes back
  task automatic drain(input string what);
    int waited;
    traffic_stop();
    waited = 0;
    while (npu.queued_cells() != 0 || !egress.drained()) begin
      @(posedge core_clk);
      waited++;
      if (waited > 30000) begin
        fail($sformatf("%s: not drained, %0d cells queued at the NPU, %0d packets stored", what,
                       npu.queued_cells(), model.stored_packets()));
        for (int c = 0; c < TOTAL_CLIENTS; c++)
          if (model.expected[c].size() != 0 || egress.in_packet[c])
            note($sformatf("client %0d: %0d packets waiting, in packet %0d, %0d credits",
                           c, model.expected[c].size(), egress.in_packet[c], npu.credits[c]));
        return;
      end
    end
    if (model.any_open()) fail($sformatf("%s: a packet is still open in the model", what));
    waited = 0;
    while (!npu.full_credits() && waited < FULL_CREDIT_CYCLES) begin
      @(posedge core_clk);
      waited++;
    end
    wait_cycles(50);
    check_full_credits(what);
  endtask

  function automatic void check_full_credits(string what);
    if (npu.buffer_credits != EB_DEPTH)
      fail($sformatf("%s: NPU holds %0d elastic-buffer credits, expected %0d", what, npu.buffer_credits, EB_DEPTH));
    for (int c = 0; c < TOTAL_CLIENTS; c++)
      if (npu.credits[c] != npu.limit[c])
        fail($sformatf("%s: client %0d holds %0d credits, region is %0d cells", what, c, npu.credits[c],
                       npu.limit[c]));
  endfunction

  // Counters and status of a drained bridge
  task automatic check_counters(input string what);
    int ingress [3];
    int slice [6];
    string names [6];
    logic [31:0] status;
    ingress = '{INGRESS_DROP_MISMATCH, INGRESS_DROP_OVERFLOW, INGRESS_FORWARDED};
    slice = '{SLICE_DROP_FULL, SLICE_DROP_ORPHAN, SLICE_DISCARD_OVERSIZE, SLICE_GRANT_BAD, SLICE_ERROR_PACKETS,
              SLICE_BLOCKS_SENT};
    names = '{"DROP_FULL", "DROP_ORPHAN", "DISCARD_OVERSIZE", "GRANT_BAD", "ERROR_PACKETS", "BLOCKS_SENT"};
    for (int k = 0; k < 3; k++)
      register_expect(NODE_INGRESS, ingress[k], model.counter(NODE_INGRESS, ingress[k]),
                      $sformatf("%s ingress counter %h", what, ingress[k]));
    register_expect(NODE_INGRESS, INGRESS_STATUS, 0, {what, " ingress STATUS"});
    register_expect(NODE_TOP, TOP_CREDIT_DROP, 0, {what, " CREDIT_DROP"});
    register_read(NODE_TOP, TOP_STATUS, status);
    if ((status & 32'h3FD) != status_kept)
      fail($sformatf("%s: top STATUS %h, expected idle with fail bits %h and no refusal", what, status, status_kept));
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < 6; k++)
        register_expect(CFG_NODE_SLICE0 + s, slice[k], model.counter(CFG_NODE_SLICE0 + s, slice[k]),
                        $sformatf("%s slice %0d %s", what, s, names[k]));
      register_read(CFG_NODE_SLICE0 + s, SLICE_STATUS, status);
      if (status[0] !== 1'b1) fail($sformatf("%s: slice %0d STATUS %h, expected idle", what, s, status));
    end
  endtask

  // Throughput over whole calendar patterns
  task automatic measure(input int patterns, output real gbps_total, output real gbps_slice [SLICES]);
    real elapsed;
    for (int s = 0; s < SLICES; s++)
      window_nonidle[s] = 0;
    window_cycles = 0;
    window_left = patterns * PATTERN_CYCLES;
    while (window_left > 0) @(posedge core_clk);
    wait_cycles(GRANT_TO_BLOCK + 2);
    elapsed = window_cycles * period_ns;
    gbps_total = 0.0;
    for (int s = 0; s < SLICES; s++) begin
      gbps_slice[s] = window_nonidle[s] * 64.0 / elapsed;
      gbps_total += gbps_slice[s];
    end
  endtask

  // Runs

  task automatic run_workload();
    real total;
    real per_slice [SLICES];
    start_bridge();
    calendar_all();
    for (int c = 0; c < TOTAL_CLIENTS; c++)
      traffic(c, 64, 1024);
    for (int c = 0; c < TOTAL_CLIENTS; c += 3)
      traffic(c, 64, 200);
    npu_on = 1;
    wait_cycles(1500);
    measure(240, total, per_slice);
    $display("FIGURE egress_gbps %0.2f", total);
    for (int s = 0; s < SLICES; s++)
      note($sformatf("slice %0d: %0.2f Gb/s", s, per_slice[s]));
    if (total < 392.0) fail($sformatf("egress %0.2f Gb/s, target at least 392", total));
    drain("workload");
    check_counters("workload");
  endtask

  // The same offered load from 256 queues, ten or eleven for each client, taken in random order as a queue
  // scheduler would
  task automatic run_random_queues();
    real total;
    real per_slice [SLICES];
    start_bridge();
    for (int q = TOTAL_CLIENTS; q < QUEUES; q++)
      map_write(q, map_entry(q % TOTAL_CLIENTS));
    calendar_all();
    for (int c = 0; c < TOTAL_CLIENTS; c++)
      traffic(c, 64, 1024);
    for (int c = 0; c < TOTAL_CLIENTS; c += 3)
      traffic(c, 64, 200);
    npu.by_queue = 1;
    npu_on = 1;
    wait_cycles(1500);
    measure(240, total, per_slice);
    $display("FIGURE egress_random_gbps %0.2f", total);
    for (int s = 0; s < SLICES; s++)
      note($sformatf("slice %0d: %0.2f Gb/s", s, per_slice[s]));
    note($sformatf("NPU waited %0d cycles for elastic-buffer credits so far", stall_buffer));

    // Reported against the target but not failed. In this order the head of the in-order elastic buffer often
    // waits for one slice's write-buffer credit and holds back the other slices, which the design does not avoid.
    if (total < 392.0) note($sformatf("egress %0.2f Gb/s in random queue order, below the 392 Gb/s target", total));
    drain("random queues");
    check_counters("random queues");
  endtask

  // One 100G client per slice owns all but one cell per other client, then every remainder at every phase
  task automatic run_single();
    real total;
    real per_slice [SLICES];
    int big;
    int missing;
    int started;
    start_bridge();
    big = SLOTS - (CLIENTS - 1);
    for (int s = 0; s < SLICES; s++) begin
      register_write(CFG_NODE_SLICE0 + s, SLICE_SIZE + 0, big);
      model.size_register[s * CLIENTS] = big;
      for (int l = 1; l < CLIENTS; l++) begin
        register_write(CFG_NODE_SLICE0 + s, SLICE_BASE + l, big + l - 1);
        register_write(CFG_NODE_SLICE0 + s, SLICE_SIZE + l, 1);
        model.size_register[s * CLIENTS + l] = 1;
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      register_expect(CFG_NODE_SLICE0 + s, SLICE_BASE + 0, 0, $sformatf("slice %0d base of client 0", s));
      register_expect(CFG_NODE_SLICE0 + s, SLICE_SIZE + 0, big, $sformatf("slice %0d size of client 0", s));
      for (int l = 1; l < CLIENTS; l++) begin
        register_expect(CFG_NODE_SLICE0 + s, SLICE_BASE + l, big + l - 1, $sformatf("slice %0d base of client %0d", s, l));
        register_expect(CFG_NODE_SLICE0 + s, SLICE_SIZE + l, 1, $sformatf("slice %0d size of client %0d", s, l));
      end
    end

    // Re-initialization loads the regions and keeps the map
    started = credit_init_rises;
    register_write(NODE_TOP, TOP_CONTROL, 32'h2);
    wait_cycles(64);
    if (credit_init_rises != started + 1) fail("re-initialization did not raise credit_init");
    wait_initialized(credit_init_rise_cycle, "re-initialization");

    for (int s = 0; s < SLICES; s++) begin
      grant_mode[s] = GRANT_SINGLE;
      grant_list[s].delete();
      grant_list[s].push_back(0);
      traffic(s * CLIENTS, 2000, 2000);
    end
    npu_on = 1;
    wait_cycles(1800);
    measure(100, total, per_slice);
    $display("FIGURE single_client_gbps %0.2f", total / SLICES);
    for (int s = 0; s < SLICES; s++) begin
      note($sformatf("slice %0d client 0: %0.2f Gb/s", s, per_slice[s]));
      if (per_slice[s] < 100.0) fail($sformatf("slice %0d single client %0.2f Gb/s, target at least 100", s,
                                               per_slice[s]));
    end

    // Both lanes on one client, every length remainder over every phase of the pattern
    for (int s = 0; s < SLICES; s++)
      traffic(s * CLIENTS, 64, 200);
    wait_cycles(200);
    cover_on = 1;
    for (int round = 0; round < 20; round++) begin
      wait_cycles(500);
      missing = 0;
      for (int k = 0; k < 8; k++)
        for (int p = 0; p < PATTERN_CYCLES; p++)
          if (!cover_terminate[k][p]) missing++;
      if (missing == 0) break;
    end
    cover_on = 0;
    $display("FIGURE terminate_phase_cases_missing %0d", missing);
    if (missing != 0) fail($sformatf("%0d remainder and phase cases of the terminate block never seen", missing));
    drain("single client");
  endtask

  task automatic run_bist();
    logic [31:0] status;
    int tag;
    int start_cycle;
    int rises;
    int client;
    logic [31:0] drop_init;
    logic [31:0] drop_mismatch;
    start_bridge();
    calendar_all();

    // Refused while cells are stored
    client = CLIENTS + 2;
    grant_list[1].delete();
    grant_list[1].push_back(0);
    traffic(client, 100, 300);
    npu_on = 1;
    wait_cycles(40);
    generate_on[client] = 0;
    wait_cycles(200);
    if (model.expected[client].size() == 0) fail("no packet stored before the refused BIST start");
    rises = credit_init_rises;
    @(negedge core_clk);
    bist_start = 1'b1;
    wait_cycles(40);
    @(negedge core_clk);
    bist_start = 1'b0;
    wait_cycles(100);
    register_read(NODE_TOP, TOP_STATUS, status);
    if (status[3] !== 1'b1 || status[0] !== 1'b0 || status[4] !== 1'b0)
      fail($sformatf("BIST start with stored cells: STATUS %h, expected refused and not busy", status));
    if (credit_init_rises != rises) fail("refused BIST start raised credit_init");
    if (bist_done !== 1'b0) fail("bist_done set by a refused start");
    calendar_all();
    drain("refused BIST");

    // Accepted run from a ring write. The last map entry holds ones, which the run's first element must overwrite
    // before any read.
    map_write(QUEUES - 1, 32'hFFFF_FFFF);
    register_write(NODE_INGRESS, INGRESS_DROP_INIT, 0);
    register_write(NODE_INGRESS, INGRESS_DROP_MISMATCH, 0);
    model.drop_mismatch = 0;
    npu_on = 0;
    done_cell = single_cell_packet(5);
    done_cell_armed = 1;
    npu.spare_open = 1;
    npu.spare_client = done_cell.client;
    ring_request(1, NODE_TOP, TOP_CONTROL, 32'h1, tag);
    start_cycle = ring_accept_cycle;
    ring_response(tag, 1, NODE_TOP, TOP_CONTROL);
    if (ring_error) fail("BIST start write answered with error");

    // Every slice engine runs 10N+4 cycles for its 256 words, so all are busy 2000 cycles in
    while (cycle - start_cycle < 2000) @(posedge core_clk);
    for (int s = 0; s < SLICES; s++) begin
      register_read(CFG_NODE_SLICE0 + s, SLICE_STATUS, status);
      if (status[3:1] !== 3'b001)
        fail($sformatf("slice %0d STATUS %h %0d cycles into the BIST run, expected the engine busy", s, status,
                       cycle - start_cycle));
    end
    register_expect(NODE_INGRESS, INGRESS_STATUS, 1, "ingress STATUS in the BIST run (sweep pending)");
    status = 0;
    while (status[1] !== 1'b1) begin
      register_read(NODE_TOP, TOP_STATUS, status);
      if (cycle - start_cycle > 40000) begin
        fail($sformatf("BIST not done after %0d cycles, STATUS %h", cycle - start_cycle, status));
        break;
      end
    end
    $display("FIGURE bist_cycles %0d", ring_response_cycle - start_cycle);
    if (ring_response_cycle - start_cycle >= 20000)
      fail($sformatf("BIST took %0d cycles, limit 20000", ring_response_cycle - start_cycle));
    if (status[2] !== 1'b0 || status[3] !== 1'b0 || status[0] !== 1'b0 || status[9:5] !== 5'b0)
      fail($sformatf("STATUS after BIST %h, expected done without fail or refusal", status));
    if (bist_done !== 1'b1 || bist_fail !== 1'b0)
      fail($sformatf("pins after BIST: bist_done %b bist_fail %b", bist_done, bist_fail));
    if (credit_init_rises != rises + 1) fail("BIST run did not raise credit_init exactly once");
    model.sweep_map();
    for (int s = 0; s < SLICES; s++) begin
      register_read(CFG_NODE_SLICE0 + s, SLICE_STATUS, status);
      if (status[3:1] !== 3'b010)
        fail($sformatf("slice %0d STATUS %h after the BIST run, expected the engine done without fail", s, status));
    end
    check_macro_fails('0, "fault-free BIST run");

    // The map is swept, so the cell sent after done is either an initialization drop or an invalid queue
    wait_initialized(credit_init_rise_cycle, "BIST");
    note($sformatf("credit_init was 1 for %0d cycles in the BIST run", credit_init_fall_cycle - credit_init_rise_cycle));
    if (credit_init_fall_cycle - credit_init_rise_cycle < BIST_MARCH_CYCLES + CREDIT_INIT_CYCLES
        || credit_init_fall_cycle - credit_init_rise_cycle > BIST_MARCH_CYCLES + CREDIT_INIT_CYCLES + INIT_SLACK)
      fail($sformatf("credit_init was 1 for %0d cycles in the BIST run, expected %0d to %0d",
                     credit_init_fall_cycle - credit_init_rise_cycle, BIST_MARCH_CYCLES + CREDIT_INIT_CYCLES,
                     BIST_MARCH_CYCLES + CREDIT_INIT_CYCLES + INIT_SLACK));
    if (!done_cell_sent) fail("no cell was sent after bist_done");
    wait_cycles(100);
    register_read(NODE_INGRESS, INGRESS_DROP_INIT, drop_init);
    register_read(NODE_INGRESS, INGRESS_DROP_MISMATCH, drop_mismatch);
    note($sformatf("cell after done reached the pins in cycle %0d, credit_init fell in cycle %0d: DROP_INIT %0d DROP_MISMATCH %0d",
                   done_cell_cycle, credit_init_fall_cycle, drop_init, drop_mismatch));
    if (drop_init == 1 && drop_mismatch == 0) begin
      if (done_cell_cycle > credit_init_fall_cycle + 8)
        fail("cell sent well after credit_init fell was counted as an initialization drop");
    end else if (drop_init == 0 && drop_mismatch == 1) begin
      if (done_cell_cycle <= credit_init_fall_cycle - 1)
        fail("cell sent while credit_init was 1 was refunded");
      npu.credits[done_cell.client]--;
      npu.buffer_credits--;
      model.drop_mismatch++;
    end else begin
      fail($sformatf("cell after BIST done: DROP_INIT %0d DROP_MISMATCH %0d, expected exactly one drop", drop_init,
                     drop_mismatch));
    end
    done_cell_sent = 0;
    npu.spare_open = 0;
    wait_cycles(100);
    check_full_credits("after BIST");

    // Traffic again after the map is written
    program_map();
    traffic_all(64, 600);
    npu_on = 1;
    wait_cycles(2000);
    drain("after BIST");
    check_counters("after BIST");

    stuck_walk();
  endtask

  // The map model arms its fault when this word is written to MAP_FAULT_KEY_QUEUE
  localparam logic [31:0] MAP_FAULT_KEY = 32'h5A17_0C8E;
  localparam int MAP_FAULT_KEY_QUEUE = 254;

  // Macros in the order of the BIST_MACRO_FAIL bits: the ingress's register files 0 to 7 and its map are
  // macros 0 to 8, and bank b of slice s is macro 9 + 4s + b
  localparam int MACROS = EB_MACROS + 1 + SLICES * BANKS;
  localparam int MAP_MACRO = EB_MACROS;

  // BIST_MACRO_FAIL of each partition, ingress first
  typedef logic [SLICES:0][31:0] macro_fails_t;

  int in_run_reads = 0;
  int in_run_fail_reads = 0;

  function automatic int macro_partition(int m);
    return (m <= MAP_MACRO) ? 0 : 1 + (m - MAP_MACRO - 1) / BANKS;
  endfunction

  function automatic int macro_bit(int m);
    return (m <= MAP_MACRO) ? m : (m - MAP_MACRO - 1) % BANKS;
  endfunction

  function automatic string macro_name(int m);
    if (m < MAP_MACRO) return $sformatf("u_ingress.u_ebuf.g_bank[%0d].u_bank.u_macro", m);
    if (m == MAP_MACRO) return "u_ingress.u_map.u_map.u_macro";
    return $sformatf("u_slice%0d.g_bank[%0d].u_sram.u_macro", macro_partition(m) - 1, macro_bit(m));
  endfunction

  function automatic int partition_node(int p);
    return (p == 0) ? NODE_INGRESS : CFG_NODE_SLICE0 + p - 1;
  endfunction

  function automatic int macro_fail_offset(int p);
    return (p == 0) ? INGRESS_BIST_MACRO_FAIL : SLICE_BIST_MACRO_FAIL;
  endfunction

  function automatic string partition_name(int p);
    return (p == 0) ? "ingress" : $sformatf("slice %0d", p - 1);
  endfunction

  // Stuck bits planted in the memory models, one per model kind at a time
  function automatic void stuck_clear();
    fakeregfile_64x64_stuck::path = "";
    fakeregfile_64x64_stuck::taken = 0;
    fakeregfile_64x64_stuck::serial++;
    fakeram7_256x32_stuck::path = "";
    fakeram7_256x32_stuck::taken = 0;
    fakeram7_256x32_stuck::serial++;
    fakeram_256x128_stuck::path = "";
    fakeram_256x128_stuck::taken = 0;
    fakeram_256x128_stuck::serial++;
  endfunction

  function automatic void stuck_plant(int m, int word, int bit_index, bit value);
    if (m < MAP_MACRO) begin
      fakeregfile_64x64_stuck::path = macro_name(m);
      fakeregfile_64x64_stuck::word = word;
      fakeregfile_64x64_stuck::bit_index = bit_index;
      fakeregfile_64x64_stuck::value = value;
      fakeregfile_64x64_stuck::taken = 0;
      fakeregfile_64x64_stuck::serial++;
    end else if (m == MAP_MACRO) begin
      fakeram7_256x32_stuck::path = macro_name(m);
      fakeram7_256x32_stuck::word = word;
      fakeram7_256x32_stuck::bit_index = bit_index;
      fakeram7_256x32_stuck::value = value;
      fakeram7_256x32_stuck::taken = 0;
      fakeram7_256x32_stuck::serial++;
    end else begin
      fakeram_256x128_stuck::path = macro_name(m);
      fakeram_256x128_stuck::word = word;
      fakeram_256x128_stuck::bit_index = bit_index;
      fakeram_256x128_stuck::value = value;
      fakeram_256x128_stuck::taken = 0;
      fakeram_256x128_stuck::serial++;
    end
  endfunction

  function automatic int stuck_taken();
    return fakeregfile_64x64_stuck::taken + fakeram7_256x32_stuck::taken + fakeram_256x128_stuck::taken;
  endfunction

  // A read in mid-run returns a subset of the final result and never fewer bits than the read before
  task automatic read_in_run(input int p, input logic [31:0] final_fails, input logic [31:0] earlier,
                             output logic [31:0] data, input string what);
    register_read(partition_node(p), macro_fail_offset(p), data);
    in_run_reads++;
    if (data != 0) in_run_fail_reads++;
    if ($isunknown(data) || (data & ~final_fails) != 0 || (earlier & ~data) != 0)
      fail($sformatf("%s: %s BIST_MACRO_FAIL reads %h in the run, after %h and with %h at the end", what,
                     partition_name(p), data, earlier, final_fails));
  endtask

  task automatic check_macro_fails(input macro_fails_t expected, input string what);
    logic [31:0] data;
    for (int p = 0; p <= SLICES; p++) begin
      register_read(partition_node(p), macro_fail_offset(p), data);
      if (data !== expected[p])
        fail($sformatf("%s: %s BIST_MACRO_FAIL %h, expected %h", what, partition_name(p), data, expected[p]));
    end
  endtask

  function automatic logic [SLICES:0] failing_partitions(macro_fails_t fails);
    logic [SLICES:0] failing;
    for (int p = 0; p <= SLICES; p++)
      failing[p] = fails[p] != 0;
    return failing;
  endfunction

  task automatic bist_begin(input string what, output int start_cycle);
    logic [31:0] status;
    int tag;
    ring_request(1, NODE_TOP, TOP_CONTROL, 32'h1, tag);
    start_cycle = ring_accept_cycle;
    ring_response(tag, 1, NODE_TOP, TOP_CONTROL);
    if (ring_error) fail({what, ": BIST start write answered with error"});
    register_read(NODE_TOP, TOP_STATUS, status);
    if (status[1:0] !== 2'b01)
      fail($sformatf("%s: STATUS %h after the start, expected busy and not done", what, status));
  endtask

  // Waits for done, reading the fail bits of the partitions in watch meanwhile, then checks every result
  task automatic bist_finish(input macro_fails_t expected, input logic [SLICES:0] watch, input int start_cycle,
                             input string what);
    logic [SLICES:0] failing;
    logic [31:0] seen [SLICES + 1];
    logic [31:0] data;
    logic [31:0] status;
    failing = failing_partitions(expected);
    for (int p = 0; p <= SLICES; p++)
      seen[p] = '0;
    status = 0;
    while (status[1] !== 1'b1) begin
      for (int p = 0; p <= SLICES; p++)
        if (watch[p]) begin
          read_in_run(p, expected[p], seen[p], data, what);
          seen[p] = data;
        end
      register_read(NODE_TOP, TOP_STATUS, status);
      if (cycle - start_cycle > 40000) begin
        fail($sformatf("%s: BIST not done after %0d cycles, STATUS %h", what, cycle - start_cycle, status));
        return;
      end
    end
    note($sformatf("%s: STATUS %h after %0d cycles", what, status, ring_response_cycle - start_cycle));
    if (status[0] !== 1'b0 || status[2] !== |failing || status[3] !== 1'b0 || status[9:5] !== failing)
      fail($sformatf("%s: STATUS %h, expected done with partition fails %b", what, status, failing));
    if (bist_done !== 1'b1 || bist_fail !== |failing)
      fail($sformatf("%s: bist_done %b bist_fail %b, expected 1 and %b", what, bist_done, bist_fail, |failing));
    for (int s = 0; s < SLICES; s++) begin
      register_read(CFG_NODE_SLICE0 + s, SLICE_STATUS, status);
      if (status[3:1] !== {failing[s + 1], 2'b10})
        fail($sformatf("%s: slice %0d STATUS %h, expected the engine done with fail %b", what, s, status,
                       failing[s + 1]));
    end
    check_macro_fails(expected, what);
    status_kept = {22'b0, failing, 2'b0, |failing, 2'b0};
    model.sweep_map();
    wait_initialized(credit_init_rise_cycle, what);
  endtask

  task automatic bist_check(input macro_fails_t expected, input logic [SLICES:0] watch, input string what);
    int start_cycle;
    bist_begin(what, start_cycle);
    bist_finish(expected, watch, start_cycle, what);
  endtask

  // Every macro in turn with one stuck bit, at the first, the last or a middle word and at either value, and
  // the ring must name exactly that macro
  task automatic stuck_walk();
    macro_fails_t expected;
    int named;
    int failures_before;
    int words;
    int width;
    int word;
    named = 0;
    in_run_reads = 0;
    in_run_fail_reads = 0;
    for (int m = 0; m < MACROS; m++) begin
      words = (m < MAP_MACRO) ? EB_DEPTH : SLOTS;
      width = (m < MAP_MACRO) ? 64 : (m == MAP_MACRO) ? 32 : BANK_W;
      word = (m % 3 == 0) ? 0 : (m % 3 == 1) ? words - 1 : (m * 37 + 11) % words;
      stuck_clear();
      stuck_plant(m, word, (m * 29 + 3) % width, m % 2);
      expected = '0;
      expected[macro_partition(m)] = 32'd1 << macro_bit(m);
      failures_before = failures;
      bist_check(expected, failing_partitions(expected), macro_name(m));
      if (stuck_taken() != 1) fail($sformatf("%s: %0d models took the stuck bit", macro_name(m), stuck_taken()));
      if (failures == failures_before) named++;
    end
    stuck_clear();
    note($sformatf("%0d reads of BIST_MACRO_FAIL in the runs, %0d of them with a fail", in_run_reads,
                   in_run_fail_reads));
    if (in_run_fail_reads == 0 || in_run_fail_reads == in_run_reads)
      fail("the reads in the runs never saw the fail bit rise");
    $display("FIGURE bist_macros_named %0d", named);
    if (named != MACROS) fail($sformatf("%0d of %0d macros named exactly by the ring", named, MACROS));
  endtask

  // BIST with faults in the memory models, chosen by plusargs: +fault_slice=S (stuck-at in every bank of slice
  // S), +fault_buffer (coupling fault in every elastic-buffer register file, seen by the first run only) and
  // +fault_map (stuck-at in the queue map, present from the key write between the two runs on). Then stuck bits
  // planted at run time, which replace those of the plusargs.
  task automatic run_bist_fault();
    macro_fails_t first;
    macro_fails_t second;
    macro_fails_t expected;
    logic [31:0] seen;
    logic [31:0] data;
    int faulty_slice;
    int start_cycle;
    int tag;
    int waited;
    int errors;
    first = '0;
    if ($value$plusargs("fault_slice=%d", faulty_slice)) first[faulty_slice % SLICES + 1] = 32'hF;
    second = first;
    if ($test$plusargs("fault_buffer")) first[0] = 32'hFF;
    if ($test$plusargs("fault_map")) second[0] = 32'h100;
    if (second == '0 && first == '0) fail("bist_fault without a fault plusarg");
    start_bridge();
    bist_check(first, failing_partitions(first), "first BIST run");
    map_write(MAP_FAULT_KEY_QUEUE, MAP_FAULT_KEY);
    register_expect(NODE_INGRESS, MAP_FAULT_KEY_QUEUE, MAP_FAULT_KEY, "map entry written with reserved bits");
    bist_check(second, failing_partitions(second), "second BIST run");

    // Writes of the inverse leave every BIST_MACRO_FAIL as it was
    for (int p = 0; p <= SLICES; p++) begin
      register_write(partition_node(p), macro_fail_offset(p), ~second[p]);
      register_expect(partition_node(p), macro_fail_offset(p), second[p],
                      $sformatf("%s BIST_MACRO_FAIL after a write", partition_name(p)));
    end

    // Two partitions fail in one run, slice 3 in bank 0 and the ingress in register file 5
    stuck_clear();
    stuck_plant(MAP_MACRO + 1 + 3 * BANKS, 77, 100, 1'b1);
    stuck_plant(5, 40, 63, 1'b0);
    expected = '0;
    expected[0] = 32'h20;
    expected[4] = 32'h1;
    bist_check(expected, failing_partitions(expected), "faults in slice 3 and the ingress");
    if (stuck_taken() != 2) fail($sformatf("%0d models took the two stuck bits", stuck_taken()));

    // Ring reset in mid-run, once register file 2 has failed and before the map fails in its last word.
    // The first read after the reset must still hold register file 2, and the run ends with both.
    stuck_clear();
    stuck_plant(2, 10, 17, 1'b1);
    stuck_plant(MAP_MACRO, SLOTS - 1, 20, 1'b0);
    expected = '0;
    expected[0] = 32'h104;
    bist_begin("ring reset in mid-run", start_cycle);
    seen = '0;
    for (waited = 0; waited < 40 && seen == 0; waited++) begin
      read_in_run(0, expected[0], seen, data, "ring reset in mid-run");
      seen = data;
    end
    if (seen != 32'h4)
      fail($sformatf("ring reset in mid-run: ingress BIST_MACRO_FAIL %h before the reset, expected 004", seen));
    ring_reset_left = 4;
    ring_request(0, NODE_INGRESS, INGRESS_BIST_MACRO_FAIL, '0, tag);
    ring_response(tag, 0, NODE_INGRESS, INGRESS_BIST_MACRO_FAIL);
    note($sformatf("ring reset %0d cycles into the run: ingress BIST_MACRO_FAIL %h error %0d after it",
                   ring_accept_cycle - start_cycle, ring_data, ring_error));
    if (ring_error || (ring_data & ~expected[0]) != 0 || (seen & ~ring_data) != 0)
      fail($sformatf("first read after a ring reset in mid-run: %h error %0d, expected at least %h and within %h",
                     ring_data, ring_error, seen, expected[0]));
    abandoned_tag = -1;
    bist_finish(expected, 5'b00001, start_cycle, "ring reset in mid-run");

    // Core reset in mid-run, once bank 3 of slice 1 has failed. The first read without error after the reset
    // returns 0, and so does every other partition's.
    stuck_clear();
    stuck_plant(MAP_MACRO + 1 + BANKS + 3, 3, 90, 1'b1);
    bist_begin("core reset in mid-run", start_cycle);
    seen = '0;
    for (waited = 0; waited < 40 && seen == 0; waited++) begin
      read_in_run(2, 32'h8, seen, data, "core reset in mid-run");
      seen = data;
    end
    if (seen != 32'h8)
      fail($sformatf("core reset in mid-run: slice 1 BIST_MACRO_FAIL %h before the reset, expected 8", seen));
    @(negedge core_clk);
    core_reset_assert();
    wait_cycles(16);
    @(negedge core_clk);
    core_reset_release();
    stuck_clear();
    status_kept = '0;
    note($sformatf("core reset %0d cycles into the run", core_release_cycle - start_cycle));
    @(posedge ring_clk);
    errors = 0;
    ring_error = 1;
    while (ring_error && errors < 8) begin
      register_access(0, CFG_NODE_SLICE0 + 1, SLICE_BIST_MACRO_FAIL, '0);
      if (ring_error) errors++;
    end
    note($sformatf("%0d reads answered with error after the core reset", errors));
    if (ring_error || ring_data !== 0)
      fail($sformatf("first read after a core reset in mid-run: slice 1 BIST_MACRO_FAIL %h error %0d, expected 0",
                     ring_data, ring_error));
    check_macro_fails('0, "after a core reset in mid-run");
    register_read(NODE_TOP, TOP_STATUS, data);
    if (data[3:0] !== 4'b0 || data[9:5] !== 5'b0)
      fail($sformatf("STATUS %h after a core reset in mid-run, expected neither busy nor done nor fail", data));
    blocks_judged = 1;

    // Traffic again without faults
    program_map();
    wait_initialized(core_release_cycle, "core reset in mid-run");
    npu_hold = 0;
    calendar_all();
    traffic_all(64, 600);
    npu_on = 1;
    wait_cycles(1500);
    drain("after faulty BIST");
    check_counters("after faulty BIST");
  endtask

  task automatic run_core_reset();
    logic [31:0] data;
    int tag;
    start_bridge();
    calendar_all();
    traffic_all(64, 1024);
    npu_on = 1;
    wait_cycles(1500);

    // Short reset in mid-traffic, the NPU keeps sending on old credits
    old_credit_mode = 1;
    old_credit_cells = 0;
    old_credit_late_cells = 0;
    @(negedge core_clk);
    core_reset_assert();
    wait_cycles(16);
    @(negedge core_clk);
    core_reset_release();
    @(posedge ring_clk);
    register_access(0, NODE_TOP, TOP_ID, '0);
    if (!ring_error && ring_data !== ID_VALUE)
      fail($sformatf("first access after the core reset read ID %h", ring_data));
    note($sformatf("access in the first ring cycle after the core reset: error %0d", ring_error));
    blocks_judged = 1;
    program_map();
    wait_initialized(core_release_cycle, "core reset");
    old_credit_mode = 0;
    npu_hold = 0;
    note($sformatf("%0d cells on old credits, %0d of them 12 cycles or more after release", old_credit_cells,
                   old_credit_late_cells));
    if (old_credit_late_cells == 0) fail("no cell was sent on old credits after the reset ended");
    register_read(NODE_INGRESS, INGRESS_DROP_INIT, data);
    if (data < old_credit_late_cells || data > old_credit_cells)
      fail($sformatf("DROP_INIT %0d after the core reset, cells sent on old credits %0d (late %0d)", data,
                     old_credit_cells, old_credit_late_cells));
    register_write(NODE_INGRESS, INGRESS_DROP_INIT, 0);
    model.drop_init = 0;
    wait_cycles(1500);

    // Reset while a ring read is in the core chain
    ring_request(0, CFG_NODE_SLICE0 + 3, SLICE_SIZE + 1, '0, tag);
    @(posedge ring_clk);
    @(negedge core_clk);
    core_reset_assert();
    ring_response(tag, 0, CFG_NODE_SLICE0 + 3, SLICE_SIZE + 1);
    if (!ring_error) fail("read in flight at a core reset was answered without error");
    wait_cycles(40);
    core_reset_release();
    @(posedge ring_clk);
    register_access(0, NODE_TOP, TOP_ID, '0);
    if (!ring_error && ring_data !== ID_VALUE)
      fail($sformatf("first access after the second core reset read ID %h", ring_data));
    note($sformatf("access in the first ring cycle after the second core reset: error %0d", ring_error));
    blocks_judged = 1;
    program_map();
    wait_initialized(core_release_cycle, "core reset");
    npu_hold = 0;
    wait_cycles(1500);
    drain("core reset");
    check_counters("core reset");

    // Re-initialization in mid-packet
    clear_cut();
  endtask

  task automatic run_ring_reset();
    logic [31:0] data;
    logic [31:0] again;
    logic [31:0] entry;
    int tag;
    int queue;
    start_bridge();
    calendar_all();
    traffic_all(64, 800);
    npu_on = 1;
    wait_cycles(800);

    // Ring reset during a map write, then a read of the same entry in the first cycle after
    queue = 100;
    entry = map_entry(7) | 32'h0001_2300;
    ring_request(1, NODE_INGRESS, queue, entry, tag);
    @(posedge ring_clk);
    ring_reset_left = 4;
    ring_request(0, NODE_INGRESS, queue, '0, tag);
    ring_response(tag, 0, NODE_INGRESS, queue);
    data = ring_data;
    if (ring_error) fail("read after a ring reset answered with error");
    if (data !== 0 && data !== entry)
      fail($sformatf("map entry %0d reads %h after a ring reset during its write, expected 0 or %h", queue, data,
                     entry));
    register_read(NODE_INGRESS, queue, again);
    if (again !== data) fail($sformatf("map entry %0d changed from %h to %h after the ring reset", queue, data, again));
    model.map[queue] = again;

    // Ring reset with a response waiting at the ring port
    ring_out_hold = 1;
    ring_request(0, NODE_TOP, TOP_ID, '0, tag);
    begin
      int waited;
      waited = 0;
      while (ring_out_valid !== 1'b1 && waited < RING_TIMEOUT) begin
        @(posedge ring_clk);
        waited++;
      end
      if (ring_out_valid !== 1'b1) fail("no response offered while ring_out_ready was 0");
    end
    ring_reset_left = 4;
    ring_out_hold = 0;
    ring_request(0, NODE_INGRESS, queue, '0, tag);
    ring_response(tag, 0, NODE_INGRESS, queue);
    if (ring_error || ring_data !== again)
      fail($sformatf("read after a ring reset returned %h error %0d, expected %h", ring_data, ring_error,
                     again));

    // Ring reset with nothing outstanding
    wait_cycles(300);
    ring_reset_left = 4;
    ring_request(0, NODE_TOP, TOP_ID, '0, tag);
    ring_response(tag, 0, NODE_TOP, TOP_ID);
    if (ring_error || ring_data !== ID_VALUE)
      fail($sformatf("ID read after a ring reset returned %h error %0d", ring_data, ring_error));
    abandoned_tag = -1;

    wait_cycles(800);
    drain("ring reset");
    check_counters("ring reset");
  endtask

  // Directed errors, each on its own client, with traffic on the others
  task automatic run_errors();
    ref_cell item;
    int oversize;
    int splice;
    int lost_middle;
    int lost_start;
    int full;
    int extra_queue;
    start_bridge();
    oversize = 1;
    splice = 2;
    lost_middle = 3;
    lost_start = 4;
    full = CLIENTS + 1;
    extra_queue = 64 + splice;
    map_write(extra_queue, map_entry(splice));

    calendar_all();
    grant_list[1].delete();
    for (int l = 0; l < CLIENTS; l++)
      if (CLIENTS + l != full) grant_list[1].push_back(l);
    grant_mode[3] = GRANT_BOTH;
    grant_list[3].delete();
    grant_list[3].push_back(0);
    grant_list[3].push_back(1);

    // Background traffic
    for (int c = 0; c < 3 * CLIENTS; c++)
      if (c != oversize && c != splice && c != lost_middle && c != lost_start && c != full)
        traffic(c, 64, 700);
    traffic(3 * CLIENTS, 64, 64);
    traffic(3 * CLIENTS + 1, 64, 64);
    traffic(3 * CLIENTS + 2, 0, 0);
    generate_orphans[3 * CLIENTS + 2] = 1;
    count_bad_grants = 1;

    // DR-01: one cell over the region, then a short packet
    npu.add_packet(oversize, oversize, (REGION_DEFAULT + 1) * CELL_BYTES - 10, random);
    npu.add_packet(oversize, oversize, 40, random);
    npu.add_packet(oversize, oversize, 300, random);

    // DR-03: two queues of one client interleaved
    for (int k = 0; k < 4; k++) begin
      item = new((k % 2 == 0) ? splice : extra_queue, splice, k < 2, k >= 2, (k >= 2) ? 30 + 10 * k : CELL_BYTES);
      item.fill(random);
      npu.add_cell(item);
    end
    npu.add_packet(splice, splice, 250, random);

    // DR-08: invalid queue in the middle, mismatched start, whole mismatched and invalid packets
    npu.add_packet(lost_middle, lost_middle, 5 * CELL_BYTES - 3, random);
    npu.queued[lost_middle][2].queue = 8'd250;
    npu.add_packet(lost_middle, lost_middle, 130, random);
    npu.add_packet(lost_start, lost_start, 4 * CELL_BYTES, random);
    npu.queued[lost_start][0].queue = 8'd5;
    npu.add_packet(lost_start, lost_start, 70, random);
    npu.add_packet(lost_start, 6, 50, random);
    npu.add_packet(lost_start, 251, 50, random);
    npu.add_packet(lost_start, lost_start, 190, random);

    // Fill the region of a client that is not granted
    for (int cells = 0; cells < REGION_DEFAULT; cells += 10)
      npu.add_packet(full, full, ((REGION_DEFAULT - cells < 10) ? REGION_DEFAULT - cells : 10) * CELL_BYTES - 1,
                     random);

    npu_on = 1;
    for (int waited = 0; waited < 5000 && npu.queued[full].size() != 0; waited++)
      wait_cycles(1);
    wait_cycles(100);
    if (npu.credits[full] != 0 || npu.queued[full].size() != 0)
      fail($sformatf("region of client %0d not filled: %0d credits, %0d cells queued", full, npu.credits[full],
                     npu.queued[full].size()));
    item = single_cell_packet(full);
    item.no_credit = 1;
    npu.add_cell(item);

    // DR-15: every unused client number on both lanes
    grant_mode[2] = GRANT_UNUSED;
    wait_cycles(2 * ((1 << CLIENT_W) - CLIENTS) + 4);
    grant_mode[2] = GRANT_CALENDAR;

    wait_cycles(400);
    grant_list[1].push_back(1);
    npu.add_packet(full, full, 500, random);
    wait_cycles(3000);
    drain("errors");
    count_bad_grants = 0;
    check_counters("errors");
    note($sformatf("bad grants %0d on slice 2, errored packets sent %0d", model.grant_bad[2], egress.sent_errored));
    if (egress.sent_errored != model.error_packets[0] + model.error_packets[1] || egress.sent_errored < 2)
      fail($sformatf("%0d errored packets were sent, the model closed %0d on slice 0 and %0d on slice 1",
                     egress.sent_errored, model.error_packets[0], model.error_packets[1]));
    close_every_slot();
  endtask

  // Every descriptor slot of every slice ends an errored packet once. The last client of each slice takes the four
  // slots that no default region holds, then every client sends a start cell without an end into each slot of its
  // region, and the next start closes it.
  task automatic close_every_slot();
    ref_cell item;
    int last;
    int size;
    int rises;
    int closed;
    last = CLIENTS - 1;
    size = SLOTS - last * REGION_DEFAULT;
    for (int s = 0; s < SLICES; s++) begin
      register_write(CFG_NODE_SLICE0 + s, SLICE_SIZE + last, size);
      model.size_register[s * CLIENTS + last] = size;
    end
    rises = credit_init_rises;
    register_write(NODE_TOP, TOP_CONTROL, 32'h2);
    while (credit_init_rises == rises) @(posedge core_clk);
    wait_initialized(credit_init_rise_cycle, "re-initialization before the slot sweep");

    closed = egress.sent_errored;
    calendar_all();
    for (int c = 0; c < TOTAL_CLIENTS; c++) begin
      for (int k = 0; k < model.region_size[c]; k++) begin
        item = new(c, c, 1, 0, CELL_BYTES);
        item.fill(random);
        npu.add_cell(item);
      end
      npu.add_packet(c, c, random.range(1, CELL_BYTES), random);
    end
    npu_on = 1;
    drain("slot sweep");
    check_counters("slot sweep");
    if (egress.sent_errored - closed != SLICES * SLOTS)
      fail($sformatf("slot sweep: %0d errored packets sent, expected one for each of the %0d slots",
                     egress.sent_errored - closed, SLICES * SLOTS));
  endtask

  // DR-06: a map write while the NPU sends a cell every cycle
  task automatic run_map_load();
    int mark;
    int idle_cycles;
    int load_cycles;
    int sent_before;
    real rate;
    logic [31:0] data;
    start_bridge();
    mark = cycle;
    map_write(200, map_entry(9));
    idle_cycles = cycle - mark;

    calendar_all();
    traffic_all(65, 65);
    npu_on = 1;
    wait_cycles(800);
    sent_before = npu.sent;
    wait_cycles(340);
    rate = (npu.sent - sent_before) / 340.0;
    $display("FIGURE map_load_cell_rate %0.3f", rate);
    if (rate < 0.9) fail($sformatf("NPU sent %0.3f cells a cycle, the case needs nearly one", rate));

    mark = cycle;
    map_write(201, map_entry(10));
    load_cycles = cycle - mark;
    $display("FIGURE map_write_cycles_idle %0d", idle_cycles);
    $display("FIGURE map_write_cycles_loaded %0d", load_cycles);
    if (load_cycles > idle_cycles + 256)
      fail($sformatf("map write took %0d cycles under load, %0d idle, bound %0d more", load_cycles, idle_cycles, 256));
    mark = cycle;
    register_read(NODE_INGRESS, 201, data);
    if (data !== map_entry(10)) fail($sformatf("map entry 201 reads %h under load", data));
    if (cycle - mark > idle_cycles + 256)
      fail($sformatf("map read took %0d cycles under load", cycle - mark));
    wait_cycles(500);
    drain("map load");
    check_counters("map load");
  endtask

  // Counters of every node are written and read back as 0
  task automatic clear_counters(input string what);
    int ingress [4];
    int slice [6];
    ingress = '{INGRESS_DROP_MISMATCH, INGRESS_DROP_OVERFLOW, INGRESS_DROP_INIT, INGRESS_FORWARDED};
    slice = '{SLICE_DROP_FULL, SLICE_DROP_ORPHAN, SLICE_DISCARD_OVERSIZE, SLICE_GRANT_BAD, SLICE_ERROR_PACKETS,
              SLICE_BLOCKS_SENT};
    for (int k = 0; k < 4; k++) begin
      register_write(NODE_INGRESS, ingress[k], 32'hFFFF_FFFF);
      register_expect(NODE_INGRESS, ingress[k], 0, $sformatf("%s: ingress counter %h after its clear", what,
                                                             ingress[k]));
    end
    for (int s = 0; s < SLICES; s++)
      for (int k = 0; k < 6; k++) begin
        register_write(CFG_NODE_SLICE0 + s, slice[k], 32'h0);
        register_expect(CFG_NODE_SLICE0 + s, slice[k], 0, $sformatf("%s: slice %0d counter %h after its clear", what,
                                                                    s, slice[k]));
      end
    register_write(NODE_TOP, TOP_CREDIT_DROP, 32'h1);
    register_expect(NODE_TOP, TOP_CREDIT_DROP, 0, {what, ": CREDIT_DROP after its clear"});
    model.clear_counters();
  endtask

  task automatic wait_ingress_empty(input string what);
    logic [31:0] status;
    status = 32'hFFFF_FFFF;
    for (int k = 0; k < 40 && status[7:1] != 0; k++)
      register_read(NODE_INGRESS, INGRESS_STATUS, status);
    if (status[7:1] != 0) fail($sformatf("%s: elastic buffer still holds %0d cells", what, status[7:1]));
  endtask

  // One-cell packets on every cycle to the clients of one slice, then the refunds settle
  task automatic flood(input int slice, input int cells);
    while (npu.buffer_credits != EB_DEPTH) @(posedge core_clk);
    // Whole cells, so that the egress checks every byte of the cells that waited at the head of the full buffer
    for (int l = 0; l < CLIENTS; l++) begin
      flood_cell[l] = single_cell_packet(slice * CLIENTS + l);
      flood_cell[l].bytes = CELL_BYTES;
      flood_sent[l] = 0;
    end
    flood_client = 0;
    flood_cells = 0;
    flood_spend = 1;
    flood_left = cells;
    while (flood_left != 0) @(posedge core_clk);
    wait_cycles(20);
    wait_ingress_empty("flood");
    wait_cycles(4 * TOTAL_CLIENTS + 40);
  endtask

  // Register map: top writes other than CONTROL, the map after a core reset, overflow and clears
  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] forwarded;
    logic [31:0] overflow;
    int refunds;
    int stored;
    int client;
    int window;
    int rises;
    int top_offsets [6];
    int unlisted [7];
    int stale [8];
    int stale_client [8];
    int probe [6];
    ref_cell item;
    start_bridge();

    // Writes of all ones to top registers other than CONTROL start nothing
    top_offsets = '{TOP_ID, TOP_STATUS, TOP_CREDIT_DROP, 'h004, 'h0FF, 'hFFF};
    for (int k = 0; k < 6; k++) begin
      rises = credit_init_rises;
      register_write(NODE_TOP, top_offsets[k], 32'hFFFF_FFFF);
      wait_cycles(40);
      if (credit_init_rises != rises || credit_init !== 1'b0)
        fail($sformatf("write to top offset %h raised credit_init", top_offsets[k]));
      register_read(NODE_TOP, TOP_STATUS, data);
      if (data[9:0] !== 10'h0)
        fail($sformatf("STATUS %h after a write to top offset %h, expected 0", data, top_offsets[k]));
      if (bist_done !== 1'b0) fail($sformatf("bist_done after a write to top offset %h", top_offsets[k]));
    end
    register_expect(NODE_TOP, TOP_ID, ID_VALUE, "ID after writes");
    register_write(NODE_INGRESS, INGRESS_STATUS, 32'hFFFF_FFFF);
    register_expect(NODE_INGRESS, INGRESS_STATUS, 0, "ingress STATUS after a write");
    register_write(CFG_NODE_SLICE0 + 1, SLICE_STATUS, 32'hFFFF_FFFF);
    register_expect(CFG_NODE_SLICE0 + 1, SLICE_STATUS, 1, "slice 1 STATUS after a write");

    // BIST_MACRO_FAIL reads 0 before any run and ignores writes, and the offsets around it read 0
    for (int p = 0; p <= SLICES; p++) begin
      register_write(partition_node(p), macro_fail_offset(p), 32'hFFFF_FFFF);
      register_expect(partition_node(p), macro_fail_offset(p), 0,
                      $sformatf("%s BIST_MACRO_FAIL after a write", partition_name(p)));
    end
    unlisted = '{'h106, 'h1FF, 'hFFF, 'h062, 'h07F, 'h080, 'hFFF};
    for (int k = 0; k < 7; k++) begin
      register_write((k < 3) ? NODE_INGRESS : CFG_NODE_SLICE0 + 2, unlisted[k], 32'hFFFF_FFFF);
      register_expect((k < 3) ? NODE_INGRESS : CFG_NODE_SLICE0 + 2, unlisted[k], 0,
                      $sformatf("%s offset %h after a write", (k < 3) ? "ingress" : "slice 2", unlisted[k]));
    end

    // Valid entries in both halves of the map, then a core reset, which must sweep them all
    stale = '{64, 77, 101, 127, 128, 130, 200, 255};
    stale_client = '{5, 3, 9, 21, 0, 15, 17, 11};
    for (int k = 0; k < 8; k++) begin
      map_write(stale[k], map_entry(stale_client[k]));
      register_expect(NODE_INGRESS, stale[k], map_entry(stale_client[k]), $sformatf("map entry %0d", stale[k]));
    end
    @(negedge core_clk);
    core_reset_assert();
    wait_cycles(16);
    @(negedge core_clk);
    core_reset_release();

    // No map access until the sweep is over, since a waiting write would hide a sweep that writes nothing
    wait_cycles(600);
    for (int k = 0; k < 8; k++)
      register_expect(NODE_INGRESS, stale[k], 0, $sformatf("map entry %0d after the core reset", stale[k]));
    probe = '{24, 25, 126, 129, 199, 254};
    for (int k = 0; k < 6; k++)
      register_expect(NODE_INGRESS, probe[k], 0, $sformatf("map entry %0d after the core reset", probe[k]));
    start_bridge();

    // Two errored packets leave side by side, so both lanes send E in one cycle
    for (int s = 0; s < SLICES; s++) begin
      grant_mode[s] = GRANT_OFF;
      for (int l = 1; l <= 2; l++) begin
        item = new(s * CLIENTS + l, s * CLIENTS + l, 1, 0, CELL_BYTES);
        item.fill(random);
        npu.add_cell(item);
        npu.add_packet(s * CLIENTS + l, s * CLIENTS + l, CELL_BYTES, random);
      end
    end
    npu_on = 1;
    while (npu.queued_cells() != 0) @(posedge core_clk);
    wait_cycles(200);
    for (int s = 0; s < SLICES; s++) begin
      grant_list[s].delete();
      grant_list[s].push_back(1);
      grant_list[s].push_back(2);
      grant_mode[s] = GRANT_BOTH;
    end
    wait_cycles(60);
    if (!egress.drained()) fail("packets of clients 1 and 2 not sent on both lanes");

    // Traffic with an event for every slice counter, stale queues give mismatches
    calendar_all();
    for (int s = 0; s < SLICES; s++) begin
      traffic(s * CLIENTS, 0, 0);
      generate_orphans[s * CLIENTS] = 1;
      for (int l = 0; l < CLIENTS; l++) begin
        npu.add_packet(s * CLIENTS + l, s * CLIENTS + l, (REGION_DEFAULT + 1) * CELL_BYTES - 5 - l, random);
        item = new(s * CLIENTS + l, s * CLIENTS + l, 0, 1, 20 + l);
        item.fill(random);
        npu.add_cell(item);
      end
      traffic(s * CLIENTS + 1, 64, 300);
      item = new(s * CLIENTS + 2, s * CLIENTS + 2, 1, 0, CELL_BYTES);
      item.fill(random);
      npu.add_cell(item);
      npu.add_packet(s * CLIENTS + 2, s * CLIENTS + 2, 100, random);
      traffic(s * CLIENTS + 2, 64, 200);
      generate_splice[s * CLIENTS + 2] = 40;
      for (int l = 3; l < CLIENTS; l++)
        traffic(s * CLIENTS + l, 64, 400);
    end
    generate_queue[3] = 77;
    generate_queue[15] = 130;
    npu_on = 1;
    wait_cycles(600);
    count_bad_grants = 1;
    for (int s = 0; s < SLICES; s++)
      grant_mode[s] = GRANT_UNUSED;
    wait_cycles(2 * ((1 << CLIENT_W) - CLIENTS) + 4);
    calendar_all();
    wait_cycles(GRANT_TO_BLOCK + 2);
    count_bad_grants = 0;
    wait_cycles(600);
    drain("register traffic");
    check_counters("register traffic");
    for (int s = 0; s < SLICES; s++)
      if (model.drop_orphan[s] == 0 || model.discard_oversize[s] == 0 || model.error_packets[s] == 0
          || model.grant_bad[s] == 0)
        fail($sformatf("slice %0d: a counter had no event (orphan %0d oversize %0d errored %0d bad grants %0d)", s,
                       model.drop_orphan[s], model.discard_oversize[s], model.error_packets[s],
                       model.grant_bad[s]));
    if (model.drop_mismatch == 0) fail("no cell on a stale queue was dropped");

    // Flood slice 0 without buffer credits while it has no grants, so the elastic buffer overflows
    grant_mode[0] = GRANT_OFF;
    wait_cycles(20);
    flood(0, 160);
    register_read(NODE_INGRESS, INGRESS_DROP_OVERFLOW, overflow);
    register_read(NODE_INGRESS, INGRESS_FORWARDED, forwarded);
    note($sformatf("flood of %0d cells: DROP_OVERFLOW %0d, CELLS_FORWARDED %0d more", flood_cells, overflow,
                   forwarded - model.forwarded));
    if (overflow == 0) fail("flood of one slice did not overflow the elastic buffer");
    if (forwarded - model.forwarded + overflow != flood_cells)
      fail($sformatf("flood of %0d cells: %0d forwarded and %0d overflowed", flood_cells,
                     forwarded - model.forwarded, overflow));

    // Every overflow drop refunds one client credit and no buffer credit
    if (npu.buffer_credits != EB_DEPTH - int'(overflow))
      fail($sformatf("flood: NPU holds %0d elastic-buffer credits after %0d overflow drops, expected %0d",
                     npu.buffer_credits, overflow, EB_DEPTH - int'(overflow)));
    refunds = 0;
    for (int l = 0; l < CLIENTS; l++) begin
      client = flood_cell[l].client;
      stored = npu.limit[client] - npu.credits[client];
      if (stored < 0 || stored > flood_sent[l])
        fail($sformatf("flood: client %0d holds %0d of %0d credits after %0d cells", client, npu.credits[client],
                       npu.limit[client], flood_sent[l]));
      refunds += flood_sent[l] - stored;
      for (int k = 0; k < stored; k++)
        void'(model.take_cell(flood_cell[l], 0));
    end
    if (refunds != overflow)
      fail($sformatf("flood: %0d client credits refunded for %0d overflow drops", refunds, overflow));
    model.drop_overflow += overflow;

    // The dropped cells never held a buffer credit, so the NPU takes them off its spending
    npu.buffer_credits += overflow;
    calendar_all();
    drain("flood");
    check_counters("flood");

    // Cells inside the window of a re-initialization are init drops
    rises = credit_init_rises;
    register_write(NODE_TOP, TOP_CONTROL, 32'h2);
    while (credit_init_rises == rises) @(posedge core_clk);
    wait_cycles(10);
    flood_spend = 0;
    flood_cells = 0;
    flood_left = 24;
    while (flood_left != 0) @(posedge core_clk);
    model.drop_init += flood_cells;
    flood_spend = 1;
    wait_initialized(credit_init_rise_cycle, "re-initialization");
    register_expect(NODE_INGRESS, INGRESS_DROP_INIT, model.drop_init, "DROP_INIT after cells in the window");
    check_counters("re-initialization");

    // The partitions see cfg_clear fall two cycles after credit_init, so cells up to the second cycle after the
    // fall are still init drops. The window of a re-initialization has a fixed length, so the fall is placed
    // from the one before.
    window = credit_init_fall_cycle - credit_init_rise_cycle;
    rises = credit_init_rises;
    register_write(NODE_TOP, TOP_CONTROL, 32'h2);
    while (credit_init_rises == rises) @(posedge core_clk);
    edge_cells = 0;
    edge_first = credit_init_rise_cycle + window - 2;
    edge_last = credit_init_rise_cycle + window + 1;
    wait_initialized(credit_init_rise_cycle, "re-initialization");
    if (credit_init_fall_cycle != edge_first + 2)
      fail($sformatf("re-initialization window of %0d cycles, the one before was %0d, so the cells missed the fall",
                     credit_init_fall_cycle - credit_init_rise_cycle, window));
    if (edge_cells != 4) fail($sformatf("%0d cells sent around the fall of credit_init, expected 4", edge_cells));
    register_expect(NODE_INGRESS, INGRESS_DROP_INIT, model.drop_init, "DROP_INIT after cells around the fall");
    check_counters("cells around the fall of credit_init");
    clear_counters("flood");

    // Counting starts again from 0
    traffic_all(64, 500);
    npu_on = 1;
    wait_cycles(800);
    drain("after clears");
    check_counters("after clears");

    // Region registers hold what was written, client numbers without a client read 0
    for (int s = 0; s < SLICES; s++)
      for (int l = 0; l < CLIENTS + 1; l++) begin
        register_write(CFG_NODE_SLICE0 + s, SLICE_BASE + l, (s * 37 + l * 11 + 5) % SLOTS);
        register_write(CFG_NODE_SLICE0 + s, SLICE_SIZE + l, 1 + (s * 53 + l * 29 + 200) % SLOTS);
      end
    for (int s = 0; s < SLICES; s++)
      for (int l = 0; l < CLIENTS + 1; l++) begin
        register_expect(CFG_NODE_SLICE0 + s, SLICE_BASE + l, (l < CLIENTS) ? (s * 37 + l * 11 + 5) % SLOTS : 0,
                        $sformatf("slice %0d BASE %0d", s, l));
        register_expect(CFG_NODE_SLICE0 + s, SLICE_SIZE + l, (l < CLIENTS) ? 1 + (s * 53 + l * 29 + 200) % SLOTS : 0,
                        $sformatf("slice %0d SIZE %0d", s, l));
      end

    // A core reset returns every counter and region register to its reset value, an overflow count included
    grant_mode[0] = GRANT_OFF;
    wait_cycles(20);
    flood(0, 160);
    register_read(NODE_INGRESS, INGRESS_DROP_OVERFLOW, overflow);
    if (overflow == 0) fail("second flood did not overflow the elastic buffer");
    @(negedge core_clk);
    core_reset_assert();
    wait_cycles(16);
    @(negedge core_clk);
    core_reset_release();
    wait_cycles(600);
    start_bridge();
    check_counters("core reset after a flood");
    for (int s = 0; s < SLICES; s++)
      for (int l = 0; l < CLIENTS; l++) begin
        register_expect(CFG_NODE_SLICE0 + s, SLICE_BASE + l, l * REGION_DEFAULT, $sformatf("slice %0d BASE %0d after reset", s, l));
        register_expect(CFG_NODE_SLICE0 + s, SLICE_SIZE + l, REGION_DEFAULT, $sformatf("slice %0d SIZE %0d after reset", s, l));
      end
  endtask

  // Bursts of cells for one slice, longer than its write-buffer credits and the elastic buffer
  task automatic run_burst();
    start_bridge();
    calendar_all();
    npu_on = 1;
    for (int round = 0; round < 2; round++)
      for (int s = 0; s < SLICES; s++) begin
        while (npu.buffer_credits != EB_DEPTH) @(posedge core_clk);
        npu.slice_only = s;
        for (int l = 0; l < CLIENTS; l++)
          for (int k = 0; k < (round == 0 ? 2 : 4); k++)
            npu.add_packet(s * CLIENTS + l, s * CLIENTS + l, random.range(4 * CELL_BYTES + 1, 5 * CELL_BYTES), random);
        while (npu.queued_cells() != 0) @(posedge core_clk);
        npu.slice_only = -1;
      end

    // Both lanes of every slice on client 0, long packets
    for (int s = 0; s < SLICES; s++) begin
      grant_list[s].delete();
      grant_list[s].push_back(0);
      grant_mode[s] = GRANT_BOTH;
      traffic(s * CLIENTS, 1000, 2500);
    end
    wait_cycles(1500);
    traffic_stop();
    calendar_all();
    drain("burst");
    check_counters("burst");

    // Started packets at the PHY's rate and at two grants every cycle
    dry_runs();

    // Grants that move to both lanes of one client while every client is inside a packet
    grant_moves();

    held_bank_writes();
  endtask

  // Bank writes held back by reads. Both lanes of a slice send one-cell packets of a few bytes, so every refill read
  // goes to bank 0 and the cells behind wait in the write buffer. Meanwhile the last client, with a region of three
  // slots, discards a packet and starts the next one in the discarded packet's first slot, so two waiting entries hold
  // one slot and must reach every bank in order. The write buffer starts at entry 0 after the window, and the cells
  // sent before the stall are counted so that the discarded start cell lands in entry 0, behind the stalled last entry.
  task automatic held_bank_writes();
    localparam int SMALL_REGION = 3;
    localparam int STALL_ENTRY = WB_CELLS - 1;
    ref_cell item;
    int last;
    int rises;
    int entries;
    last = CLIENTS - 1;
    for (int s = 0; s < SLICES; s++) begin
      register_write(CFG_NODE_SLICE0 + s, SLICE_SIZE + last, SMALL_REGION);
      model.size_register[s * CLIENTS + last] = SMALL_REGION;
    end
    rises = credit_init_rises;
    register_write(NODE_TOP, TOP_CONTROL, 32'h2);
    while (credit_init_rises == rises) @(posedge core_clk);
    wait_initialized(credit_init_rise_cycle, "re-initialization before the held bank writes");
    calendar_all();
    npu_on = 1;

    for (int s = 0; s < SLICES; s++) begin
      // Short packets of clients 0 and 1 fill their regions, and fillers of client 2 leave the last entry next
      grant_mode[s] = GRANT_OFF;
      entries = 0;
      for (int k = 0; k < REGION_DEFAULT; k++)
        for (int l = 0; l < 2; l++) begin
          npu.add_packet(s * CLIENTS + l, s * CLIENTS + l, random.range(1, 7), random);
          entries++;
        end
      while (entries % WB_CELLS != STALL_ENTRY) begin
        npu.add_packet(s * CLIENTS + 2, s * CLIENTS + 2, random.range(1, 7), random);
        entries++;
      end
      while (npu.queued_cells() != 0 || npu.buffer_credits != EB_DEPTH) @(posedge core_clk);
      wait_cycles(30);

      // Both lanes on clients 0 and 1, then a filler that waits for bank 0, and the discard behind it
      grant_list[s].delete();
      grant_list[s].push_back(0);
      grant_list[s].push_back(1);
      grant_mode[s] = GRANT_BOTH;
      wait_cycles(12);
      npu.add_packet(s * CLIENTS + 2, s * CLIENTS + 2, random.range(1, 7), random);
      while (npu.queued_cells() != 0) @(posedge core_clk);
      for (int k = 0; k < SMALL_REGION; k++) begin
        item = new(s * CLIENTS + last, s * CLIENTS + last, k == 0, 0, CELL_BYTES);
        item.fill(random);
        npu.add_cell(item);
      end
      npu.add_packet(s * CLIENTS + last, s * CLIENTS + last, CELL_BYTES, random);
      while (npu.queued_cells() != 0) @(posedge core_clk);
      wait_cycles(100);
      calendar_all();
    end
    drain("held bank writes");
    check_counters("held bank writes");
  endtask

  function automatic bit granted(int s, int local_client, int at);
    for (int l = 0; l < LANES; l++)
      if (history_valid[s][3'(at)][l] && history_client[s][3'(at)][l] == local_client) return 1;
    return 0;
  endfunction

  // Both lanes of a slice move to one client while every client of the slice is inside a long packet
  task automatic run_grant_move();
    start_bridge();
    grant_moves();
  endtask

  task automatic grant_moves();
    int target;
    int waited;
    bit ready;
    calendar_all();
    watch_packets = 1;
    traffic_all(1000, 2500);
    npu_on = 1;

    // Client s of slice s, four times per slice. The move follows a calendar grant of the client in the cycle before,
    // so that its prefetch is at its lowest when both lanes arrive.
    for (int s = 0; s < SLICES; s++)
      for (int round = 0; round < 4; round++) begin
        target = s * CLIENTS + s;
        ready = 0;
        for (waited = 0; waited < 4000 && !ready; waited++) begin
          @(posedge core_clk);
          ready = egress.remaining[target].size() >= 100 && granted(s, s, cycle - 1) && !granted(s, s, cycle);
          for (int l = 0; l < CLIENTS; l++)
            if (!port_in_packet[s * CLIENTS + l]) ready = 0;
        end
        if (!ready) begin
          fail($sformatf("slice %0d: never saw all its clients inside a packet", s));
          continue;
        end
        note($sformatf("slice %0d: both lanes on client %0d, %0d blocks left in its packet", s, s,
                       egress.remaining[target].size()));
        grant_list[s].delete();
        grant_list[s].push_back(s);
        grant_mode[s] = GRANT_BOTH;
        wait_cycles(300);
        calendar_all();
      end

    drain("grant move");
    check_counters("grant move");
    $display("FIGURE grant_move_packet_blocks %0d", packet_blocks);
    $display("FIGURE grant_move_paired_blocks %0d", paired_blocks);
    $display("FIGURE grant_move_idle_in_packet %0d", idle_in_packet);
    if (paired_blocks < SLICES * 200)
      fail($sformatf("only %0d blocks inside packets came from both lanes on one client", paired_blocks));
  endtask

  // Slice 2 at the PHY's rate, 70% of lane grants on client 5 with long stored packets and the rest on client 1
  // with short ones, then two grants every cycle over all its clients. No started packet may get an idle block.
  task automatic dry_runs();
    localparam int DRY_SLICE = 2;
    localparam int LONG_CLIENT = 5;
    localparam int SHORT_CLIENT = 1;
    int idle_before;
    idle_before = idle_in_packet;
    calendar_all();
    watch_packets = 1;
    grant_mode[DRY_SLICE] = GRANT_OFF;
    traffic(DRY_SLICE * CLIENTS + LONG_CLIENT, 300, REGION_DEFAULT * CELL_BYTES);
    traffic(DRY_SLICE * CLIENTS + SHORT_CLIENT, 1, 24);
    npu_on = 1;
    wait_cycles(DRY_FILL_CYCLES);

    grant_list[DRY_SLICE].delete();
    grant_list[DRY_SLICE].push_back(LONG_CLIENT);
    grant_list[DRY_SLICE].push_back(SHORT_CLIENT);
    grant_mode[DRY_SLICE] = GRANT_FRAME;
    wait_cycles(DRY_FRAME_CYCLES);

    // The same two clients with two grants every cycle
    grant_mode[DRY_SLICE] = GRANT_PAIRS;
    wait_cycles(DRY_PAIR_CYCLES);
    traffic_stop();
    calendar_all();
    drain("PHY-rate frames");

    // Every client inside long packets, two grants every cycle
    for (int l = 0; l < CLIENTS; l++)
      traffic(DRY_SLICE * CLIENTS + l, 1000, 2500);
    grant_mode[DRY_SLICE] = GRANT_OFF;
    wait_cycles(DRY_FILL_CYCLES);
    grant_mode[DRY_SLICE] = GRANT_PAIRS;
    wait_cycles(DRY_PAIR_CYCLES);
    traffic_stop();
    calendar_all();
    drain("two grants every cycle");
    check_counters("dry runs");
    $display("FIGURE dry_run_idle_in_packet %0d", idle_in_packet - idle_before);
  endtask

  // One stored packet of client 1 of slice 1 on both lanes, cut by a re-initialization
  task automatic clear_cut();
    localparam int CUT_BYTES = 2406;
    localparam int CUT_CLIENT = 1;
    localparam int CUT_DELAY = 60;
    ref_packet packet;
    int c;
    int waited;
    cut_slice = 1;
    c = cut_slice * CLIENTS + CUT_CLIENT;
    for (int s = 0; s < SLICES; s++)
      grant_mode[s] = GRANT_OFF;
    npu.add_packet(c, c, CUT_BYTES, random);
    npu_on = 1;
    for (waited = 0; waited < 2000 && model.expected[c].size() == 0; waited++)
      @(posedge core_clk);
    if (model.expected[c].size() == 0) begin
      fail("cut: the packet was never stored");
      return;
    end
    packet = model.expected[c][0];
    packet.blocks(cut_blocks);
    cut_bytes = packet.data;
    cut_rise = -1;
    cut_next = 0;
    cut_idle = 0;
    cut_watch = 1;
    grant_list[cut_slice].delete();
    grant_list[cut_slice].push_back(CUT_CLIENT);
    grant_mode[cut_slice] = GRANT_BOTH;

    // The write reaches credit_init about 20 cycles after it starts, so the cut falls near the packet's middle
    for (waited = 0; waited < 2000 && cut_next == 0; waited++)
      @(posedge core_clk);
    wait_cycles(CUT_DELAY);
    register_write(NODE_TOP, TOP_CONTROL, 32'h2);
    for (waited = 0; waited < 2000 && cut_rise < 0; waited++)
      @(posedge core_clk);
    wait_cycles(GRANT_TO_BLOCK + 4);
    grant_mode[cut_slice] = GRANT_OFF;
    wait_cycles(GRANT_TO_BLOCK + 2);
    cut_watch = 0;
    note($sformatf("cut: credit_init rose in cycle %0d, after %0d of the packet's %0d blocks", cut_rise, cut_next,
                   cut_blocks.size()));
    if (cut_rise < 0) fail("cut: credit_init never rose");
    else if (cut_next >= cut_blocks.size()) fail("cut: the packet ended before credit_init rose");
    if (cut_idle == 0) fail("cut: no grant after the cut");
    wait_initialized(credit_init_rise_cycle, "the re-initialization that cut a packet");
    calendar_all();
  endtask

  // Regions kept full while every slot of every region is written, closed and read
  task automatic run_full();
    int waited;
    bit full;
    start_bridge();
    calendar_all();
    for (int s = 0; s < SLICES; s++)
      grant_mode[s] = GRANT_OFF;
    traffic_all(CELL_BYTES + 1, 3 * CELL_BYTES);
    for (int c = 0; c < TOTAL_CLIENTS; c++)
      generate_splice[c] = 35;
    npu_on = 1;
    full = 0;
    for (waited = 0; waited < 3000 && !full; waited++) begin
      @(posedge core_clk);
      full = 1;
      for (int c = 0; c < TOTAL_CLIENTS; c++)
        if (npu.credits[c] != 0) full = 0;
    end
    note($sformatf("regions full after %0d cycles", waited));
    if (!full) fail("regions not filled");
    calendar_all();
    wait_cycles(2000);

    // Re-initialization with the regions still full, counting again from 0 after it
    quiet_window = 1;
    register_write(NODE_TOP, TOP_CONTROL, 32'h2);
    npu_on = 0;
    wait_initialized(credit_init_rise_cycle, "re-initialization under traffic");
    quiet_window = 0;
    clear_counters("re-initialization under traffic");
    traffic_stop();
    npu_on = 1;

    // From the region starts the window left, the last slot of every region is the first cell of a packet that
    // fills the rest of the region, so every later cell is written while that first one waits for the end
    for (int c = 0; c < TOTAL_CLIENTS; c++) begin
      for (int k = 0; k < REGION_DEFAULT - 1; k++)
        npu.add_packet(c, c, random.range(1, 8), random);
      npu.add_packet(c, c, (REGION_DEFAULT - 1) * CELL_BYTES - random.range(0, CELL_BYTES - 1), random);
    end
    drain("full regions");
    check_counters("full regions");
  endtask

  // Main sequence

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace_ring = $test$plusargs("trace_ring");
    if (!$value$plusargs("trace_client=%d", trace_client)) trace_client = -1;
    model = new();
    egress = new(model);
    npu = new();
    random = new(seed);
    abandoned_tag = -1;
    for (int s = 0; s < SLICES; s++) begin
      grant_valid[s] = '0;
      grant_client_lane[s][0] = '0;
      grant_client_lane[s][1] = '0;
      grant_mode[s] = GRANT_OFF;
      for (int h = 0; h < HISTORY; h++) begin
        history_judged[s][h] = 0;
        history_valid[s][h] = '0;
        history_client[s][h][0] = 0;
        history_client[s][h][1] = 0;
      end
    end
    for (int k = 0; k < 8; k++)
      for (int p = 0; p < PATTERN_CYCLES; p++)
        cover_terminate[k][p] = 0;
    case (test_name)
      "workload": max_cycles = 30000;
      "single": max_cycles = 30000;
      "bist": max_cycles = 120000;
      "core_reset": max_cycles = 30000;
      "ring_reset": max_cycles = 20000;
      "errors": max_cycles = 25000;
      "map_load": max_cycles = 20000;
      "registers": max_cycles = 60000;
      "burst": max_cycles = 45000;
      "full": max_cycles = 20000;
      "random_queues": max_cycles = 60000;
      "bist_fault": max_cycles = 30000;
      "grant_move": max_cycles = 25000;
      default: max_cycles = 1000;
    endcase
    note($sformatf("test %s seed %0d period %0.3f ns", test_name, seed, period_ns));

    power_on_reset();
    case (test_name)
      "workload": run_workload();
      "single": run_single();
      "bist": run_bist();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "errors": run_errors();
      "map_load": run_map_load();
      "registers": run_registers();
      "burst": run_burst();
      "full": run_full();
      "random_queues": run_random_queues();
      "bist_fault": run_bist_fault();
      "grant_move": run_grant_move();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    note($sformatf("%0d cells sent, %0d non-idle and %0d idle blocks checked", cells_sent, egress.nonidle,
                   egress.idle));
    note($sformatf("NPU waited %0d cycles for elastic-buffer credits and %0d for client credits", stall_buffer,
                   stall_client));
    if (header_errors != 0) fail($sformatf("%0d blocks with a wrong sync header", header_errors));
    finished = 1;
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

endmodule
