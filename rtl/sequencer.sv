// Calibration sequence from tone enable through capture, solve and fit to the coefficient writes.
module sequencer #(
  parameter int SOLVER_CELLS = 9
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cal_start,
  input  logic [15:0] settle_cycles,
  input  logic [23:0] phase_inc,
  input  logic [15:0] trim_scale,
  input  logic [95:0] samples,
  input  logic        sample_valid,
  input  logic        sample_frame,
  output logic        tone_en,
  output logic        busy,
  output logic        done,
  output logic [31:0] solve_cycles,
  output logic [63:0] res_offset,
  output logic [63:0] res_gain,
  output logic [63:0] res_phase,
  output logic [63:0] res_amplitude,
  output logic        cal_wen,
  input  logic        cal_ack,
  output logic [63:0] cal_offset,
  output logic [63:0] cal_gain,
  output logic [39:0] cal_trim,
  output logic [3:0]  cal_trim_clipped
);

  localparam int WIDTH = 26;

  typedef enum logic [3:0] {
    IDLE,
    SETTLE,
    CAPTURE,
    PRIME,
    FIRST_ROW,
    SOLVE,
    FIT,
    FINAL,
    WRITE
  } state_t;

  state_t      state;
  logic [15:0] settle_count;
  logic [1:0]  lane;
  logic        last_lane;
  logic [8:0]  row;
  logic        row_last;
  logic        counting;

  logic                    arm;
  logic                    captured;
  logic                    read;
  logic [8:0]              read_index;
  logic signed [11:0]      read_sample;
  logic                    row_start;
  logic                    row_first;
  logic                    row_busy;
  logic                    row_ready;
  logic signed [WIDTH-1:0] row_cos;
  logic signed [WIDTH-1:0] row_sin;
  logic                    array_start;
  logic                    row_take;
  logic                    array_done;
  logic [9*WIDTH-1:0]      r_entries;
  logic                    fit_start_lane;
  logic                    fit_start_final;
  logic                    fit_done;
  logic [39:0]             res_trim;
  logic [3:0]              res_trim_clipped;
  logic                    next_row;

  // CONTROL
  assign next_row = (state == SOLVE) && row_take && !row_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state    <= IDLE;
      tone_en  <= 1'b0;
      done     <= 1'b0;
      counting <= 1'b0;
      cal_wen  <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (cal_start) begin
            state   <= SETTLE;
            tone_en <= 1'b1;
            done    <= 1'b0;
          end
        end
        SETTLE: begin
          if (settle_count == 16'd0) begin
            state <= CAPTURE;
          end
        end
        CAPTURE: begin
          if (captured) begin
            state   <= PRIME;
            tone_en <= 1'b0;
          end
        end
        PRIME: begin
          state <= FIRST_ROW;
        end
        FIRST_ROW: begin
          if (row_ready) begin
            state <= SOLVE;
            if (lane == 2'd0) begin
              counting <= 1'b1;
            end
          end
        end
        SOLVE: begin
          if (array_done) begin
            state <= FIT;
          end
        end
        FIT: begin
          if (fit_done) begin
            if (last_lane) begin
              state <= FINAL;
            end else begin
              state <= PRIME;
            end
          end
        end
        FINAL: begin
          if (fit_done) begin
            state    <= WRITE;
            counting <= 1'b0;
            cal_wen  <= 1'b1;
          end
        end
        WRITE: begin
          if (cal_ack) begin
            state   <= IDLE;
            done    <= 1'b1;
            cal_wen <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((state == IDLE) && cal_start) begin
      settle_count <= settle_cycles;
    end else if (state == SETTLE) begin
      settle_count <= settle_count - 16'd1;
    end
  end

  // The lane advances as its fit starts, so the next lane's start phase settles during the fit.
  always_ff @(posedge clk) begin
    if (state == CAPTURE) begin
      lane      <= 2'd0;
      last_lane <= 1'b0;
    end else if (fit_start_lane) begin
      lane      <= lane + 2'd1;
      last_lane <= (lane == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (state == PRIME) begin
      row      <= 9'd0;
      row_last <= 1'b0;
    end else if (next_row) begin
      row      <= row + 9'd1;
      row_last <= (row == 9'd510);
    end
  end

  assign busy = (state != IDLE);

  // SOLVE CYCLES
  // The count is kept in bytes, each stepping when all bytes below it are full. The full
  // flags are kept, because synthesis otherwise chains the carry through all 32 bits.
  logic       clear_count;
  (* keep *) logic [2:0] byte_full;

  assign clear_count = (state == FIRST_ROW) && row_ready && (lane == 2'd0);

  genvar piece;
  generate
    for (piece = 0; piece < 4; piece++) begin : g_count
      logic step;

      if (piece < 3) begin : g_full
        assign byte_full[piece] = &solve_cycles[8*piece +: 8];
      end

      if (piece == 0) begin : g_lowest
        assign step = counting;
      end else begin : g_upper
        assign step = counting && (&byte_full[piece-1:0]);
      end

      always_ff @(posedge clk) begin
        if (!rst_n || clear_count) begin
          solve_cycles[8*piece +: 8] <= 8'd0;
        end else if (step) begin
          solve_cycles[8*piece +: 8] <= solve_cycles[8*piece +: 8] + 8'd1;
        end
      end
    end
  endgenerate

  // CAPTURE
  assign arm        = (state == SETTLE) && (settle_count == 16'd0);
  assign read       = (state == PRIME) || next_row;
  assign read_index = (state == PRIME) ? 9'd0 : row + 9'd1;

  capture u_capture (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .samples      (samples),
    .sample_valid (sample_valid),
    .sample_frame (sample_frame),
    .arm          (arm),
    .captured     (captured),
    .read         (read),
    .read_lane    (lane),
    .read_index   (read_index),
    .read_sample  (read_sample)
  );

  // ROWS
  // The next row is prepared while the array works on the current one.
  assign row_start = read;
  assign row_first = (state == PRIME);

  row_gen #(
    .WIDTH (WIDTH)
  ) u_row_gen (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .start     (row_start),
    .first     (row_first),
    .lane      (lane),
    .phase_inc (phase_inc),
    .row_cos   (row_cos),
    .row_sin   (row_sin),
    .busy      (row_busy)
  );

  // The array starts one cycle after the first row is ready, from a registered flag.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_ready <= 1'b0;
    end else begin
      row_ready <= !row_busy && !row_start;
    end
  end

  assign array_start = (state == FIRST_ROW) && row_ready;

  qr_array #(
    .SOLVER_CELLS (SOLVER_CELLS),
    .WIDTH        (WIDTH)
  ) u_array (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .start    (array_start),
    .row_cos  (row_cos),
    .row_sin  (row_sin),
    .row_y    (read_sample),
    .row_take (row_take),
    .busy     (),
    .done     (array_done),
    .r_out    (r_entries)
  );

  // FIT
  assign fit_start_lane  = (state == SOLVE) && array_done;
  assign fit_start_final = (state == FIT) && fit_done && last_lane;

  fit_unit #(
    .WIDTH (WIDTH)
  ) u_fit (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .start_lane       (fit_start_lane),
    .lane             (lane),
    .start_final      (fit_start_final),
    .trim_scale       (trim_scale),
    .r_in             (r_entries),
    .busy             (),
    .done             (fit_done),
    .res_offset       (res_offset),
    .res_gain         (res_gain),
    .res_phase        (res_phase),
    .res_amplitude    (res_amplitude),
    .res_trim         (res_trim),
    .res_trim_clipped (res_trim_clipped)
  );

  // COEFFICIENT WRITES
  // The four lanes' results go to the shadow set in one write, which swap_ctrl takes once the set is unlocked,
  // together with the swap request. The write is held until then, so a result is never lost. The results
  // stay in the fit registers until the next calibration, so they need no copy here.
  assign cal_offset       = res_offset;
  assign cal_gain         = res_gain;
  assign cal_trim         = res_trim;
  assign cal_trim_clipped = res_trim_clipped;

endmodule
