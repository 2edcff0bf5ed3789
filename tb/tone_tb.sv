`timescale 1ns/1ps

module tone_tb;

  localparam int  WIDTH       = 26;
  localparam int  ENTRIES     = 4096;
  localparam int  ROW_CYCLES  = 40;        // a row takes 27 cycles from start
  localparam real WATCHDOG_NS = 200000.0;

  localparam logic [3:0] TAG_SWEEP = 4'h1;
  localparam logic [3:0] TAG_ROW   = 4'h2;
  localparam logic [3:0] TAG_END   = 4'hf;

  // ROW GENERATOR
  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    start = 1'b0;
  logic                    first = 1'b0;
  logic [1:0]              lane = 2'd0;
  logic [23:0]             phase_inc = 24'd0;
  logic signed [WIDTH-1:0] row_cos;
  logic signed [WIDTH-1:0] row_sin;
  logic                    busy;

  row_gen u_row_gen (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .start     (start),
    .first     (first),
    .lane      (lane),
    .phase_inc (phase_inc),
    .row_cos   (row_cos),
    .row_sin   (row_sin),
    .busy      (busy)
  );

  real period = 0.941176;

  always begin
    #(period / 2.0);
    clk = ~clk;
  end

  // REPORTING
  logic [63:0] vectors [ENTRIES];
  int          fail_count = 0;
  int          fail_limit = 20;
  int          rows_checked = 0;
  int          sweeps_checked = 0;

  task automatic fail(input string message);
    fail_count++;
    $display("[%0t] BENCH FAIL %s", $time, message);
    if (fail_count >= fail_limit) begin
      $display("BENCH FAIL: stopping after %0d failed checks", fail_count);
      $finish;
    end
  endtask

  // STIMULUS
  // Lanes are stepped in order from lane 0, as the sequencer does. The first row waits two to
  // four cycles after the step, so the start phase is loaded at more than one distance from it.
  task automatic select_lane(input logic [1:0] next_lane);
    @(negedge clk);
    lane = next_lane;
    repeat (2 + sweeps_checked % 3) @(negedge clk);
  endtask

  task automatic run_row(input logic first_row, output logic signed [WIDTH-1:0] cos_value,
                         output logic signed [WIDTH-1:0] sin_value);
    int cycles;
    @(negedge clk);
    start = 1'b1;
    first = first_row;
    @(negedge clk);
    start = 1'b0;
    first = 1'b0;
    cycles = 1;
    while (busy && cycles < ROW_CYCLES) begin
      @(negedge clk);
      cycles++;
    end
    if (busy) fail($sformatf("row generator still busy %0d cycles after start", cycles));
    cos_value = row_cos;
    sin_value = row_sin;
  endtask

  // CHECK AGAINST THE VECTORS
  task automatic check_rows();
    int                      index;
    int                      row_index;
    logic [1:0]              expected_lane;
    logic signed [WIDTH-1:0] expected_cos;
    logic signed [WIDTH-1:0] expected_sin;
    logic signed [WIDTH-1:0] cos_value;
    logic signed [WIDTH-1:0] sin_value;

    index = 0;
    while (index < ENTRIES && vectors[index][63:60] == TAG_SWEEP) begin
      select_lane(2'd0);
      phase_inc = vectors[index][23:0];
      index++;
      sweeps_checked++;
      row_index = 0;
      while (index < ENTRIES && vectors[index][63:60] == TAG_ROW) begin
        expected_lane = vectors[index][57:56];
        expected_cos  = vectors[index][51:26];
        expected_sin  = vectors[index][25:0];
        if (expected_lane != lane) begin
          if (expected_lane != lane + 2'd1) fail($sformatf("vectors step from lane %0d to lane %0d", lane, expected_lane));
          select_lane(expected_lane);
          row_index = 0;
        end
        run_row(row_index == 0, cos_value, sin_value);
        rows_checked++;
        if (cos_value !== expected_cos || sin_value !== expected_sin) begin
          fail($sformatf("PHASE_INC 0x%06x lane %0d row %0d (sample %0d): cos %0d sin %0d, expected %0d %0d",
                         phase_inc, lane, row_index, 4 * row_index + lane, cos_value, sin_value, expected_cos, expected_sin));
        end
        row_index++;
        index++;
      end
    end
    if (index >= ENTRIES || vectors[index][63:60] !== TAG_END) fail($sformatf("vector entry %0d is not a sweep, a row or the end", index));
  endtask

  initial begin
    real requested;
    if ($value$plusargs("period_ns=%f", requested)) period = requested;
    if ($value$plusargs("fail_limit=%d", fail_limit)) $display("stopping after %0d failed checks", fail_limit);
    for (int i = 0; i < ENTRIES; i++) vectors[i] = '0;
    $readmemh("tests/cases/tone_rows.hex", vectors);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    check_rows();

    $display("[%0t] %0d sweeps, %0d rows checked", $time, sweeps_checked, rows_checked);
    if (rows_checked == 0) fail("no row was checked");
    if (fail_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed", fail_count);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: run still going after %0.0f ns", WATCHDOG_NS));
    $display("BENCH FAIL: %0d checks failed", fail_count);
    $finish;
  end

endmodule
