// Cosine and sine of the calibration tone phase for one solver row.
module row_gen #(
  parameter int WIDTH = 26   // array width, cos and sin carry WIDTH-7 fraction bits
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    start,
  input  logic                    first,       // first row of a lane, sample n = lane
  input  logic [1:0]              lane,
  input  logic [23:0]             phase_inc,   // 2^-24 turn per ADC sample
  output logic signed [WIDTH-1:0] row_cos,
  output logic signed [WIDTH-1:0] row_sin,
  output logic                    busy
);

  // The cell keeps two guard bits below the array's fraction and starts from 1/K, so no gain
  // steps are needed.
  localparam int                     CELL_WIDTH = WIDTH - 3;
  localparam int                     FRACTION   = WIDTH - 5;
  localparam longint                 START_X    = ((64'd1 << FRACTION) * 64'd6072529350 + 64'd5000000000) / 64'd10000000000;
  localparam logic [CELL_WIDTH-1:0]  START_XW   = CELL_WIDTH'(START_X);

  logic [23:0] phase;          // phase of the next row
  logic [1:0]  lane_copy;
  logic [23:0] lane_phase;
  logic [23:0] row_phase;
  logic [1:0]  quadrant;
  logic        loading;
  logic        advance;
  logic        first_row;
  logic        running;
  logic        finish;
  logic        out_clk;

  logic signed [CELL_WIDTH-1:0] cell_x;
  logic signed [CELL_WIDTH-1:0] cell_y;
  logic                         cell_busy;
  logic signed [CELL_WIDTH-1:0] cos_full;
  logic signed [CELL_WIDTH-1:0] sin_full;

  // PHASE OF SAMPLE 4m + lane
  // Both phases are registered ahead of the row, so the cell loads its angle straight from a
  // register.
  // The lanes are solved in order and change long before their first row, so the start phase
  // is cleared for lane 0 and advanced by one sample whenever the lane steps.
  always_ff @(posedge clk) begin
    lane_copy <= lane;
  end

  always_ff @(posedge clk) begin
    if (lane == 2'd0) begin
      lane_phase <= 24'd0;
    end else if (lane != lane_copy) begin
      lane_phase <= lane_phase + phase_inc;
    end
  end

  // The cell loads in the cycle after start.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
    end else begin
      loading <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      first_row <= first;
    end
  end

  assign row_phase = first_row ? lane_phase : phase;

  // The row's phase is taken as the cell loads and advanced by four samples one cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance <= 1'b0;
    end else begin
      advance <= loading;
    end
  end

  always_ff @(posedge clk) begin
    if (loading) begin
      phase    <= row_phase;
      quadrant <= row_phase[23:22] + {1'b0, row_phase[21]};
    end else if (advance) begin
      phase <= phase + {phase_inc[21:0], 2'b00};
    end
  end

  // ROTATION
  // The residual angle is the phase less its nearest quarter turn, within +-1/8 turn.
  cordic_cell #(
    .WIDTH  (CELL_WIDTH),
    .ANGLE  (1'b1),
    .LINEAR (1'b0),
    .GAIN   (1'b0)
  ) u_cell (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (start),
    .steps       (5'd24),
    .first_shift (5'd0),
    .gain_en     (1'b0),
    .circular    (1'b1),
    .dir_mode    (2'd1),
    .dir_in      (1'b0),
    .rounding    (1'b0),
    .x_in        (START_XW),
    .y_in        ('0),
    .z_in        ({{2{row_phase[21]}}, row_phase[21:0], 2'b00}),
    .x           (cell_x),
    .y           (cell_y),
    .z           (),
    .dir         (),
    .dir_next    (),
    .rotating    (),
    .busy        (cell_busy)
  );

  // QUADRANT
  // Negation by inversion is one LSB of the guard bits short, which the truncation below hides.
  always_comb begin
    case (quadrant)
      2'd0: begin
        cos_full = cell_x;
        sin_full = cell_y;
      end
      2'd1: begin
        cos_full = ~cell_y;
        sin_full = cell_x;
      end
      2'd2: begin
        cos_full = ~cell_x;
        sin_full = ~cell_y;
      end
      default: begin
        cos_full = cell_y;
        sin_full = ~cell_x;
      end
    endcase
  end

  // OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (loading) begin
      running <= 1'b1;
    end else if (!cell_busy) begin
      running <= 1'b0;
    end
  end

  assign finish = running && !cell_busy;
  assign busy   = start || loading || running;

  clock_gate u_out_gate (
    .clk     (clk),
    .enable  (finish),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    row_cos <= WIDTH'(cos_full >>> 2);
    row_sin <= WIDTH'(sin_full >>> 2);
  end

endmodule
