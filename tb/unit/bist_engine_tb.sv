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
    .fail       (rf_fail)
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
    .fail       (wide_fail)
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
    .fail       (map_fail)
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

    // Results hold until the next start
    repeat (20) @(negedge clk);
    if (rf_done !== 1'b1 || wide_done !== 1'b1 || map_done !== 1'b1 || rf_fail !== rf_expect_fail || wide_fail !== wide_expect_fail || map_fail !== map_expect_fail) begin
      $error("done or fail did not hold");
      errors++;
    end
    $display("BIST run: %0d, %0d and %0d cycles, fail %b %b %b", rf_cycles, wide_cycles, map_cycles, rf_fail, wide_fail, map_fail);
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (rf_busy !== 1'b0 || rf_done !== 1'b0 || rf_fail !== 1'b0 || wide_busy !== 1'b0 || wide_done !== 1'b0 || wide_fail !== 1'b0 || map_busy !== 1'b0 || map_done !== 1'b0 || map_fail !== 1'b0) begin
      $error("status outputs not cleared by reset");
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
