// BIST engines on the three wrapper shapes, with stuck-at faults injected into the macro models
`timescale 1ns / 1ps

module bist_engine_tb;
  import bsar_pkg::*;

  localparam int RF_MACROS = 8;
  localparam int WIDE_MACROS = 4;
  localparam int ROUNDS = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  int errors = 0;

  always #0.5 clk = ~clk;

  // Register files, two-port engine
  logic                      rf_ce;
  logic                      rf_we;
  logic [5:0]                rf_waddr;
  logic [63:0]               rf_wdata;
  logic                      rf_re;
  logic [5:0]                rf_raddr;
  logic [RF_MACROS*64-1:0]   rf_rdata;
  logic                      rf_busy;
  logic                      rf_done;
  logic                      rf_fail;
  logic [RF_MACROS-1:0]      rf_fail_macro;
  int                        rf_fault = -1;

  bsar_bist_engine #(
    .ADDR_W   (6),
    .DATA_W   (64),
    .MACROS   (RF_MACROS),
    .TWO_PORT (1'b1)
  ) u_rf_engine (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .bist_ce    (rf_ce),
    .bist_we    (rf_we),
    .bist_addr  (rf_waddr),
    .bist_wdata (rf_wdata),
    .bist_re    (rf_re),
    .bist_raddr (rf_raddr),
    .rdata      (rf_rdata),
    .busy       (rf_busy),
    .done       (rf_done),
    .fail       (rf_fail),
    .fail_macro (rf_fail_macro)
  );

  for (genvar i = 0; i < RF_MACROS; i++) begin : gen_rf
    bsar_rf_64x64 u_rf (
      .clk        (clk),
      .bist_mode  (1'b1),
      .we         (1'b0),
      .waddr      (6'd0),
      .wdata      (64'd0),
      .re         (1'b0),
      .raddr      (6'd0),
      .bist_we    (rf_we),
      .bist_waddr (rf_waddr),
      .bist_wdata (rf_wdata),
      .bist_re    (rf_re),
      .bist_raddr (rf_raddr),
      .rdata      (rf_rdata[i*64 +: 64])
    );

    always @(rf_fault) begin
      if (rf_fault == i) begin
        u_rf.u_macro.fault_addr = 6'((i * 23 + 5) % 64);
        u_rf.u_macro.fault_mask = 64'd1 << ((i * 37 + 3) % 64);
        u_rf.u_macro.fault_value = (i % 2 == 0) ? '1 : '0;
        u_rf.u_macro.fault_enable = 1'b1;
      end else begin
        u_rf.u_macro.fault_enable = 1'b0;
      end
    end
  end

  // 256x128 SRAMs
  logic                      wide_ce;
  logic                      wide_we;
  logic [7:0]                wide_addr;
  logic [127:0]              wide_wdata;
  logic [WIDE_MACROS*128-1:0] wide_rdata;
  logic                      wide_busy;
  logic                      wide_done;
  logic                      wide_fail;
  logic [WIDE_MACROS-1:0]    wide_fail_macro;
  int                        wide_fault = -1;

  bsar_bist_engine #(
    .ADDR_W   (8),
    .DATA_W   (128),
    .MACROS   (WIDE_MACROS),
    .TWO_PORT (1'b0)
  ) u_wide_engine (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .bist_ce    (wide_ce),
    .bist_we    (wide_we),
    .bist_addr  (wide_addr),
    .bist_wdata (wide_wdata),
    .bist_re    (),
    .bist_raddr (),
    .rdata      (wide_rdata),
    .busy       (wide_busy),
    .done       (wide_done),
    .fail       (wide_fail),
    .fail_macro (wide_fail_macro)
  );

  for (genvar i = 0; i < WIDE_MACROS; i++) begin : gen_wide
    bsar_sram_256x128 u_sram (
      .clk        (clk),
      .bist_mode  (1'b1),
      .ce         (1'b0),
      .we         (1'b0),
      .addr       (8'd0),
      .wdata      (128'd0),
      .bist_ce    (wide_ce),
      .bist_we    (wide_we),
      .bist_addr  (wide_addr),
      .bist_wdata (wide_wdata),
      .rdata      (wide_rdata[i*128 +: 128])
    );

    always @(wide_fault) begin
      if (wide_fault == i) begin
        u_sram.u_macro.fault_addr = 8'((i * 91 + 255) % 256);
        u_sram.u_macro.fault_mask = 128'd1 << ((i * 45 + 127) % 128);
        u_sram.u_macro.fault_value = (i % 2 == 1) ? '1 : '0;
        u_sram.u_macro.fault_enable = 1'b1;
      end else begin
        u_sram.u_macro.fault_enable = 1'b0;
      end
    end
  end

  // 256x32 SRAM
  logic        map_ce;
  logic        map_we;
  logic [7:0]  map_addr;
  logic [31:0] map_wdata;
  logic [31:0] map_rdata;
  logic        map_busy;
  logic        map_done;
  logic        map_fail;
  logic        map_fail_macro;
  int          map_fault = -1;

  bsar_bist_engine #(
    .ADDR_W   (8),
    .DATA_W   (32),
    .MACROS   (1),
    .TWO_PORT (1'b0)
  ) u_map_engine (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .bist_ce    (map_ce),
    .bist_we    (map_we),
    .bist_addr  (map_addr),
    .bist_wdata (map_wdata),
    .bist_re    (),
    .bist_raddr (),
    .rdata      (map_rdata),
    .busy       (map_busy),
    .done       (map_done),
    .fail       (map_fail),
    .fail_macro (map_fail_macro)
  );

  bsar_sram_256x32 u_map (
    .clk        (clk),
    .bist_mode  (1'b1),
    .ce         (1'b0),
    .we         (1'b0),
    .addr       (8'd0),
    .wdata      (32'd0),
    .bist_ce    (map_ce),
    .bist_we    (map_we),
    .bist_addr  (map_addr),
    .bist_wdata (map_wdata),
    .rdata      (map_rdata)
  );

  always @(map_fault) begin
    if (map_fault == 0) begin
      u_map.u_macro.fault_addr = 8'd128;
      u_map.u_macro.fault_mask = 32'h0001_0000;
      u_map.u_macro.fault_value = 32'hffff_ffff;
      u_map.u_macro.fault_enable = 1'b1;
    end else begin
      u_map.u_macro.fault_enable = 1'b0;
    end
  end

  // The fail flags of the macros rise in the same cycle as the engine's fail, and only start or reset clears them
  logic [RF_MACROS-1:0]   rf_flags_last = '0;
  logic [WIDE_MACROS-1:0] wide_flags_last = '0;
  logic                   map_flags_last = 1'b0;
  logic                   start_taken = 1'b0;

  always @(posedge clk) start_taken <= start;

  always @(negedge clk) begin
    if (rst_n && ((rf_fail_macro != '0) !== rf_fail || (wide_fail_macro != '0) !== wide_fail
                  || map_fail_macro !== map_fail)) begin
      $error("fail flags %b %b %b against fail %b %b %b", rf_fail_macro, wide_fail_macro, map_fail_macro, rf_fail,
             wide_fail, map_fail);
      errors++;
    end
    if (rst_n && !start_taken && ((rf_flags_last & ~rf_fail_macro) != '0 || (wide_flags_last & ~wide_fail_macro) != '0
                                  || (map_flags_last && !map_fail_macro))) begin
      $error("fail flags fell within a run: %b %b %b after %b %b %b", rf_fail_macro, wide_fail_macro, map_fail_macro,
             rf_flags_last, wide_flags_last, map_flags_last);
      errors++;
    end
    rf_flags_last = rf_fail_macro;
    wide_flags_last = wide_fail_macro;
    map_flags_last = map_fail_macro;
  end

  function automatic logic [31:0] named(input int fault);
    return (fault < 0) ? 32'd0 : 32'd1 << fault;
  endfunction

  // Run all three engines and check cycles and verdicts
  task automatic run_engines(input bit rf_expect_fail, input bit wide_expect_fail, input bit map_expect_fail);
    int cycles = 0;
    int rf_cycles = 0;
    int wide_cycles = 0;
    int map_cycles = 0;

    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    if (rf_done !== 1'b0 || wide_done !== 1'b0 || map_done !== 1'b0) begin
      $error("done still set after start");
      errors++;
    end
    if (rf_busy !== 1'b1 || wide_busy !== 1'b1 || map_busy !== 1'b1) begin
      $error("busy not set after start");
      errors++;
    end
    if (rf_fail_macro !== '0 || wide_fail_macro !== '0 || map_fail_macro !== 1'b0) begin
      $error("fail flags %b %b %b not cleared by start", rf_fail_macro, wide_fail_macro, map_fail_macro);
      errors++;
    end
    cycles = 0;
    while (!(rf_done && wide_done && map_done) && cycles < 4000) begin
      if (rf_done && rf_cycles == 0) begin
        rf_cycles = cycles;
      end
      if (wide_done && wide_cycles == 0) begin
        wide_cycles = cycles;
      end
      if (map_done && map_cycles == 0) begin
        map_cycles = cycles;
      end
      @(negedge clk);
      cycles++;
    end
    if (rf_cycles == 0) begin
      rf_cycles = cycles;
    end
    if (wide_cycles == 0) begin
      wide_cycles = cycles;
    end
    if (map_cycles == 0) begin
      map_cycles = cycles;
    end

    if (rf_cycles != 10 * 64 + 4 || wide_cycles != 10 * 256 + 4 || map_cycles != 10 * 256 + 4) begin
      $error("run lengths %0d %0d %0d cycles, expected %0d %0d %0d", rf_cycles, wide_cycles, map_cycles, 10 * 64 + 4, 10 * 256 + 4, 10 * 256 + 4);
      errors++;
    end
    if (rf_busy !== 1'b0 || wide_busy !== 1'b0 || map_busy !== 1'b0) begin
      $error("busy still set at done");
      errors++;
    end
    if (rf_fail !== rf_expect_fail) begin
      $error("register file engine fail=%b, expected %b (fault in macro %0d)", rf_fail, rf_expect_fail, rf_fault);
      errors++;
    end
    if (wide_fail !== wide_expect_fail) begin
      $error("256x128 engine fail=%b, expected %b (fault in macro %0d)", wide_fail, wide_expect_fail, wide_fault);
      errors++;
    end
    if (map_fail !== map_expect_fail) begin
      $error("256x32 engine fail=%b, expected %b", map_fail, map_expect_fail);
      errors++;
    end
    if (rf_fail_macro !== RF_MACROS'(named(rf_fault)) || wide_fail_macro !== WIDE_MACROS'(named(wide_fault))
        || map_fail_macro !== map_expect_fail) begin
      $error("fail flags %b %b %b, expected register file %0d, 256x128 macro %0d and map %b", rf_fail_macro,
             wide_fail_macro, map_fail_macro, rf_fault, wide_fault, map_expect_fail);
      errors++;
    end

    // Results hold until the next start
    repeat (20) @(negedge clk);
    if (rf_done !== 1'b1 || wide_done !== 1'b1 || map_done !== 1'b1 || rf_fail !== rf_expect_fail || wide_fail !== wide_expect_fail || map_fail !== map_expect_fail) begin
      $error("done or fail did not hold");
      errors++;
    end
    if (rf_fail_macro !== RF_MACROS'(named(rf_fault)) || wide_fail_macro !== WIDE_MACROS'(named(wide_fault))
        || map_fail_macro !== map_expect_fail) begin
      $error("fail flags did not hold");
      errors++;
    end
    $display("BIST run: %0d, %0d and %0d cycles, fail %b %b %b, macros %b %b %b", rf_cycles, wide_cycles, map_cycles,
             rf_fail, wide_fail, map_fail, rf_fail_macro, wide_fail_macro, map_fail_macro);
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (rf_busy !== 1'b0 || rf_done !== 1'b0 || rf_fail !== 1'b0 || wide_busy !== 1'b0 || wide_done !== 1'b0 || wide_fail !== 1'b0 || map_busy !== 1'b0 || map_done !== 1'b0 || map_fail !== 1'b0) begin
      $error("status outputs not cleared by reset");
      errors++;
    end
    if (rf_fail_macro !== '0 || wide_fail_macro !== '0 || map_fail_macro !== 1'b0) begin
      $error("fail flags %b %b %b not cleared by reset", rf_fail_macro, wide_fail_macro, map_fail_macro);
      errors++;
    end

    // Clean macros pass, unless the bench is told to break one
    if ($test$plusargs("fault_in_pass_run")) begin
      rf_fault = 2;
    end
    run_engines(1'b0, 1'b0, 1'b0);
    rf_fault = -1;

    // One stuck-at bit in one macro of each shape a round
    for (int round = 0; round < ROUNDS; round++) begin
      rf_fault = round;
      wide_fault = round % WIDE_MACROS;
      map_fault = (round % 2 == 0) ? 0 : -1;
      run_engines(1'b1, 1'b1, round % 2 == 0);
    end

    // A reset in mid-run clears the fail flags
    rf_fault = 1;
    wide_fault = 2;
    map_fault = 0;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    for (int cycles = 0; cycles < 4000 && !(rf_fail_macro != '0 && wide_fail_macro != '0 && map_fail_macro); cycles++)
      @(negedge clk);
    if (rf_fail_macro !== 8'b0000_0010 || wide_fail_macro !== 4'b0100 || map_fail_macro !== 1'b1) begin
      $error("fail flags %b %b %b in mid-run, expected register file 1, 256x128 macro 2 and the map", rf_fail_macro,
             wide_fail_macro, map_fail_macro);
      errors++;
    end
    rst_n = 1'b0;
    @(negedge clk);
    @(negedge clk);
    if (rf_fail_macro !== '0 || wide_fail_macro !== '0 || map_fail_macro !== 1'b0) begin
      $error("fail flags %b %b %b after a reset in mid-run", rf_fail_macro, wide_fail_macro, map_fail_macro);
      errors++;
    end
    rst_n = 1'b1;
    @(negedge clk);

    // Faults removed: the next run passes again
    rf_fault = -1;
    wide_fault = -1;
    map_fault = -1;
    run_engines(1'b0, 1'b0, 1'b0);

    if (errors != 0) begin
      $fatal(1, "bist_engine_tb: %0d errors", errors);
    end
    $display("bist_engine_tb: PASS");
    $finish;
  end

endmodule
