// Back-substitution of R and conversion of each lane's fit to offset, gain, phase and trim.
module fit_unit #(
  parameter int WIDTH = 26   // width of the R entries
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start_lane,
  input  logic [1:0]         lane,
  input  logic               start_final,
  input  logic [15:0]        trim_scale,
  input  logic [9*WIDTH-1:0] r_in,
  output logic               busy,
  output logic               done,
  output logic [63:0]        res_offset,
  output logic [63:0]        res_gain,
  output logic [63:0]        res_phase,
  output logic [63:0]        res_amplitude,
  output logic [39:0]        res_trim,
  output logic [3:0]         res_trim_clipped
);

  // The unknowns q are solved as fractions in 2^-23 of the quotient z/r, which is the fitted
  // value in LSB divided by 2048 because the sample column of R has 11 fewer fraction bits.
  // The cell is wide enough for the exact 16 x 16 trim product.
  localparam int FW = 34;

  // OPERATIONS
  localparam logic [2:0] OP_DIV  = 3'd0;   // z = y / x
  localparam logic [2:0] OP_MSUB = 3'd1;   // y = y - x * z
  localparam logic [2:0] OP_VEC  = 3'd2;   // x = |(x, y)|, z = angle
  localparam logic [2:0] OP_MADD = 3'd3;   // y = y + x * z, 17 steps
  localparam logic [2:0] OP_ADD  = 3'd4;   // y = y + x
  localparam logic [2:0] OP_SUB  = 3'd5;   // y = y - x
  localparam logic [2:0] OP_CORR = 3'd6;   // y = y - (x >>> 16)

  // PROGRAM
  localparam logic [5:0] PC_LANE    = 6'd0;
  localparam logic [5:0] PC_VEC     = 6'd6;
  localparam logic [5:0] PC_AMP     = 6'd7;
  localparam logic [5:0] PC_OFFSET  = 6'd8;
  localparam logic [5:0] PC_FINAL   = 6'd9;
  localparam logic [5:0] PC_SUM_A   = 6'd11;
  localparam logic [5:0] PC_GAIN    = 6'd12;
  localparam logic [5:0] PC_DELTA   = 6'd16;
  localparam logic [5:0] PC_SUM_D   = 6'd21;
  localparam logic [5:0] PC_PHASE   = 6'd22;
  localparam logic [5:0] PC_TRIM    = 6'd26;
  localparam logic [5:0] PC_LAST    = 6'd33;

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    ISSUE,
    WAIT
  } state_t;

  state_t     state;
  logic [5:0] pc;
  logic [1:0] fit_lane;

  // R ENTRIES
  logic signed [FW-1:0] r11;
  logic signed [FW-1:0] r12;
  logic signed [FW-1:0] r13;
  logic signed [FW-1:0] z1;
  logic signed [FW-1:0] r22;
  logic signed [FW-1:0] r23;
  logic signed [FW-1:0] z2;
  logic signed [FW-1:0] r33;
  logic signed [FW-1:0] z3;

  assign r11 = FW'(signed'(r_in[0*WIDTH +: WIDTH]));
  assign r12 = FW'(signed'(r_in[1*WIDTH +: WIDTH]));
  assign r13 = FW'(signed'(r_in[2*WIDTH +: WIDTH]));
  assign z1  = FW'(signed'(r_in[3*WIDTH +: WIDTH]));
  assign r22 = FW'(signed'(r_in[4*WIDTH +: WIDTH]));
  assign r23 = FW'(signed'(r_in[5*WIDTH +: WIDTH]));
  assign z2  = FW'(signed'(r_in[6*WIDTH +: WIDTH]));
  assign r33 = FW'(signed'(r_in[7*WIDTH +: WIDTH]));
  assign z3  = FW'(signed'(r_in[8*WIDTH +: WIDTH]));

  // WORKING REGISTERS
  logic signed [25:0] q3;          // also the sum of amplitudes
  logic signed [25:0] q2;          // also the sum of phase differences less 512
  logic        [21:0] amplitude [4];   // 2^-6 LSB
  logic        [23:0] angle [4];       // 2^-24 turn, then the difference to lane 0

  logic signed [FW-1:0] cell_x;
  logic signed [FW-1:0] cell_y;
  logic signed [25:0]   cell_z;
  logic                 cell_busy;

  // OPERAND SOURCES
  localparam int X_R11       = 0;
  localparam int X_R12       = 1;
  localparam int X_R13       = 2;
  localparam int X_R22       = 3;
  localparam int X_R23       = 4;
  localparam int X_R33       = 5;
  localparam int X_Q1        = 6;
  localparam int X_CONSTANT  = 7;
  localparam int X_AMPLITUDE = 8;
  localparam int X_AMPLITUDE8 = 9;
  localparam int X_ANGLE     = 10;
  localparam int X_Q2        = 11;
  localparam int X_PHASE     = 12;
  localparam int X_CELL      = 13;
  localparam int X_SOURCES   = 14;

  localparam int Y_Z1         = 0;
  localparam int Y_Z2         = 1;
  localparam int Y_Z3         = 2;
  localparam int Y_CELL       = 3;
  localparam int Y_Q2         = 4;
  localparam int Y_AMPLITUDE  = 5;
  localparam int Y_AMPLITUDE0 = 6;
  localparam int Y_Q3         = 7;
  localparam int Y_ANGLE0     = 8;
  localparam int Y_ANGLE1     = 9;
  localparam int Y_ANGLE4     = 10;
  localparam int Y_SOURCES    = 11;

  localparam int Z_Q3      = 0;
  localparam int Z_Q2      = 1;
  localparam int Z_HALF    = 2;
  localparam int Z_ROUND   = 3;
  localparam int Z_TRIM    = 4;
  localparam int Z_SOURCES = 5;

  // DECODE
  // The program step is decoded one cycle ahead into registered one-hot source selects, so
  // the operands reach the cell through a flat AND-OR.
  logic [2:0]           kind;
  logic [X_SOURCES-1:0] x_select;
  logic [Y_SOURCES-1:0] y_select;
  logic [Z_SOURCES-1:0] z_select;
  logic [9:0]           x_constant;
  logic                 invert;

  logic [2:0]           kind_next;
  logic [X_SOURCES-1:0] x_select_next;
  logic [Y_SOURCES-1:0] y_select_next;
  logic [Z_SOURCES-1:0] z_select_next;
  logic [1:0]           sel_lane_next;
  logic [9:0]           x_constant_next;
  logic                 q1_negative;

  assign q1_negative = cell_z[25];

  always_comb begin
    kind_next       = OP_ADD;
    x_select_next   = '0;
    y_select_next   = '0;
    z_select_next   = '0;
    sel_lane_next   = fit_lane;
    x_constant_next = '0;
    case (pc)
      // lane fit
      6'd0: begin
        kind_next            = OP_DIV;
        x_select_next[X_R33] = 1'b1;
        y_select_next[Y_Z3]  = 1'b1;
      end
      6'd1: begin
        kind_next            = OP_MSUB;
        x_select_next[X_R23] = 1'b1;
        y_select_next[Y_Z2]  = 1'b1;
        z_select_next[Z_Q3]  = 1'b1;
      end
      6'd2: begin
        kind_next             = OP_DIV;
        x_select_next[X_R22]  = 1'b1;
        y_select_next[Y_CELL] = 1'b1;
      end
      6'd3: begin
        kind_next            = OP_MSUB;
        x_select_next[X_R12] = 1'b1;
        y_select_next[Y_Z1]  = 1'b1;
        z_select_next[Z_Q2]  = 1'b1;
      end
      6'd4: begin
        kind_next             = OP_MSUB;
        x_select_next[X_R13]  = 1'b1;
        y_select_next[Y_CELL] = 1'b1;
        z_select_next[Z_Q3]   = 1'b1;
      end
      6'd5: begin
        kind_next             = OP_DIV;
        x_select_next[X_R11]  = 1'b1;
        y_select_next[Y_CELL] = 1'b1;
      end
      6'd6: begin
        // The angle of (q1, q2) is the negated phase. A negative q1 is turned by half a turn
        // first, with inversion standing in for negation.
        kind_next              = OP_VEC;
        x_select_next[X_Q1]    = 1'b1;
        y_select_next[Y_Q2]    = 1'b1;
        z_select_next[Z_HALF]  = q1_negative;
      end
      6'd7: begin
        x_select_next[X_CONSTANT]  = 1'b1;
        x_constant_next            = 10'd32;
        y_select_next[Y_AMPLITUDE] = 1'b1;
      end
      6'd8: begin
        x_select_next[X_CONSTANT] = 1'b1;
        x_constant_next           = 10'd128;
        y_select_next[Y_Q3]       = 1'b1;
      end
      // sum of amplitudes
      6'd9: begin
        sel_lane_next               = 2'd1;
        x_select_next[X_AMPLITUDE]  = 1'b1;
        y_select_next[Y_AMPLITUDE0] = 1'b1;
      end
      6'd10, 6'd11: begin
        sel_lane_next              = pc[1:0];
        x_select_next[X_AMPLITUDE] = 1'b1;
        y_select_next[Y_CELL]      = 1'b1;
      end
      // gains, rounded by the start value of z
      // The divisor is 8 A_L, so the quotient is half the gain. A linear cell from shift 0
      // converges only below 2, which then covers every gain up to the 65535 saturation.
      6'd12, 6'd13, 6'd14, 6'd15: begin
        kind_next                   = OP_DIV;
        sel_lane_next               = pc[1:0];
        x_select_next[X_AMPLITUDE8] = 1'b1;
        y_select_next[Y_Q3]         = 1'b1;
        z_select_next[Z_ROUND]      = 1'b1;
      end
      // phase differences to lane 0
      6'd16, 6'd17, 6'd18: begin
        kind_next               = OP_SUB;
        sel_lane_next           = pc[1:0] + 2'd1;
        x_select_next[X_ANGLE]  = 1'b1;
        y_select_next[Y_ANGLE0] = 1'b1;
      end
      6'd19: begin
        sel_lane_next           = 2'd2;
        x_select_next[X_ANGLE]  = 1'b1;
        y_select_next[Y_ANGLE1] = 1'b1;
      end
      6'd20: begin
        sel_lane_next          = 2'd3;
        x_select_next[X_ANGLE] = 1'b1;
        y_select_next[Y_CELL]  = 1'b1;
      end
      6'd21: begin
        kind_next                 = OP_SUB;
        x_select_next[X_CONSTANT] = 1'b1;
        x_constant_next           = 10'd512;
        y_select_next[Y_CELL]     = 1'b1;
      end
      // phases against the mean, rounded by the 512 above
      6'd22, 6'd23, 6'd24, 6'd25: begin
        kind_next               = OP_SUB;
        sel_lane_next           = pc[1:0] + 2'd2;
        x_select_next[X_Q2]     = 1'b1;
        y_select_next[Y_ANGLE4] = (pc[1:0] != 2'd2);
      end
      // trims, with an even scale taken as scale + 1 and corrected by one subtraction
      default: begin
        sel_lane_next = pc[2:1] + 2'd3;
        if (!pc[0]) begin
          kind_next              = OP_MADD;
          x_select_next[X_PHASE] = 1'b1;
          z_select_next[Z_TRIM]  = 1'b1;
        end else begin
          kind_next              = OP_CORR;
          x_select_next[X_CELL]  = 1'b1;
          y_select_next[Y_CELL]  = 1'b1;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      kind       <= kind_next;
      x_select   <= x_select_next;
      y_select   <= y_select_next;
      z_select   <= z_select_next;
      x_constant <= x_constant_next;
      invert     <= q1_negative && (pc == PC_VEC);
    end
  end

  // Each per-lane register bank has its own one-hot lane select.
  logic [3:0] amplitude_lane;
  logic [3:0] angle_lane;
  logic [3:0] phase_lane;

  (* keep *) always_ff @(posedge clk) begin
    if (state == DECODE) begin
      amplitude_lane <= 4'b0001 << sel_lane_next;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (state == DECODE) begin
      angle_lane <= 4'b0001 << sel_lane_next;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (state == DECODE) begin
      phase_lane <= 4'b0001 << sel_lane_next;
    end
  end

  // OPERANDS
  logic signed [FW-1:0] x_source [X_SOURCES];
  logic signed [FW-1:0] y_source [Y_SOURCES];
  logic signed [25:0]   z_source [Z_SOURCES];
  logic signed [FW-1:0] x_operand;
  logic signed [FW-1:0] y_operand;
  logic signed [25:0]   z_operand;
  logic signed [FW-1:0] amplitude_sel;
  logic signed [FW-1:0] angle_sel;

  logic [21:0] amplitude_pick;
  logic [23:0] angle_pick;
  logic [15:0] phase_pick;

  always_comb begin
    amplitude_pick = '0;
    angle_pick     = '0;
    phase_pick     = '0;
    for (int i = 0; i < 4; i++) begin
      amplitude_pick = amplitude_pick | (amplitude[i] & {22{amplitude_lane[i]}});
      angle_pick     = angle_pick | (angle[i] & {24{angle_lane[i]}});
      phase_pick     = phase_pick | (res_phase[16*i +: 16] & {16{phase_lane[i]}});
    end
  end

  assign amplitude_sel = FW'({1'b0, amplitude_pick});
  assign angle_sel     = FW'(signed'(angle_pick));

  assign x_source[X_R11]        = r11;
  assign x_source[X_R12]        = r12;
  assign x_source[X_R13]        = r13;
  assign x_source[X_R22]        = r22;
  assign x_source[X_R23]        = r23;
  assign x_source[X_R33]        = r33;
  assign x_source[X_Q1]         = FW'(cell_z) ^ {FW{invert}};
  assign x_source[X_CONSTANT]   = FW'(x_constant);
  assign x_source[X_AMPLITUDE]  = amplitude_sel;
  assign x_source[X_AMPLITUDE8] = amplitude_sel <<< 3;
  assign x_source[X_ANGLE]      = angle_sel;
  assign x_source[X_Q2]         = FW'(q2);
  assign x_source[X_PHASE]      = FW'(signed'(phase_pick)) <<< 16;
  assign x_source[X_CELL]       = cell_x;

  assign y_source[Y_Z1]         = z1;
  assign y_source[Y_Z2]         = z2;
  assign y_source[Y_Z3]         = z3;
  assign y_source[Y_CELL]       = cell_y;
  assign y_source[Y_Q2]         = FW'(q2) ^ {FW{invert}};
  assign y_source[Y_AMPLITUDE]  = amplitude_sel;
  assign y_source[Y_AMPLITUDE0] = FW'({1'b0, amplitude[0]});
  assign y_source[Y_Q3]         = FW'(q3);
  assign y_source[Y_ANGLE0]     = FW'(signed'(angle[0]));
  assign y_source[Y_ANGLE1]     = FW'(signed'(angle[1]));
  assign y_source[Y_ANGLE4]     = angle_sel <<< 2;

  assign z_source[Z_Q3]    = q3;
  assign z_source[Z_Q2]    = q2;
  assign z_source[Z_HALF]  = 26'h2000000;
  assign z_source[Z_ROUND] = 26'd128;
  assign z_source[Z_TRIM]  = {{3{trim_scale[15]}}, trim_scale[15:1], 1'b1, 7'd0};

  always_comb begin
    x_operand = '0;
    for (int i = 0; i < X_SOURCES; i++) begin
      x_operand = x_operand | (x_source[i] & {FW{x_select[i]}});
    end
    y_operand = '0;
    for (int i = 0; i < Y_SOURCES; i++) begin
      y_operand = y_operand | (y_source[i] & {FW{y_select[i]}});
    end
    z_operand = '0;
    for (int i = 0; i < Z_SOURCES; i++) begin
      z_operand = z_operand | (z_source[i] & {26{z_select[i]}});
    end
  end

  // CELL
  logic [4:0] cell_steps;
  logic [4:0] cell_shift;
  logic       cell_circular;
  logic [1:0] cell_mode;
  logic       cell_dir_in;
  logic       cell_start;

  always_comb begin
    cell_steps    = 5'd24;
    cell_shift    = 5'd0;
    cell_circular = 1'b0;
    cell_mode     = 2'd0;
    cell_dir_in   = 1'b0;
    case (kind)
      OP_MSUB: begin
        cell_mode = 2'd2;
      end
      OP_VEC: begin
        cell_circular = 1'b1;
      end
      OP_MADD: begin
        cell_steps = 5'd17;
        cell_mode  = 2'd1;
      end
      OP_ADD: begin
        cell_steps  = 5'd1;
        cell_mode   = 2'd3;
        cell_dir_in = 1'b1;
      end
      OP_SUB: begin
        cell_steps = 5'd1;
        cell_mode  = 2'd3;
      end
      OP_CORR: begin
        cell_steps = 5'd1;
        cell_shift = 5'd16;
        cell_mode  = 2'd3;
      end
      default: begin
        cell_mode = 2'd0;
      end
    endcase
  end

  assign cell_start = (state == DECODE);

  cordic_cell #(
    .WIDTH  (FW),
    .ANGLE  (1'b1),
    .LINEAR (1'b1),
    .GAIN   (1'b1)
  ) u_cell (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (cell_start),
    .steps       (cell_steps),
    .first_shift (cell_shift),
    .gain_en     (kind == OP_VEC),
    .circular    (cell_circular),
    .dir_mode    (cell_mode),
    .dir_in      (cell_dir_in),
    .rounding    (1'b0),
    .x_in        (x_operand),
    .y_in        (y_operand),
    .z_in        (z_operand),
    .x           (cell_x),
    .y           (cell_y),
    .z           (cell_z),
    .dir         (),
    .dir_next    (),
    .rotating    (),
    .busy        (cell_busy)
  );

  // SEQUENCE
  // An odd trim scale needs no correction, so its second trim step is skipped.
  logic       finished;
  logic       last_op;
  logic [5:0] pc_next;

  assign finished = (state == WAIT) && !cell_busy;
  assign last_op  = (pc == PC_OFFSET) || (pc == PC_LAST);
  assign pc_next  = ((kind == OP_MADD) && trim_scale[0]) ? pc + 6'd2 : pc + 6'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start_lane || start_final) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          state <= ISSUE;
        end
        ISSUE: begin
          state <= WAIT;
        end
        default: begin
          if (!cell_busy) begin
            if (last_op || (pc_next > PC_LAST)) begin
              state <= IDLE;
            end else begin
              state <= DECODE;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((state == IDLE) && start_lane) begin
      pc       <= PC_LANE;
      fit_lane <= lane;
    end else if ((state == IDLE) && start_final) begin
      pc <= PC_FINAL;
    end else if (finished) begin
      pc <= pc_next;
    end
  end

  assign busy = (state != IDLE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= finished && (last_op || (pc_next > PC_LAST));
    end
  end

  // SATURATION
  function automatic logic [15:0] clamp_signed16(input logic signed [FW-1:0] value);
    if (value > FW'(32767)) begin
      return 16'h7FFF;
    end
    if (value < -FW'(32768)) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  function automatic logic [15:0] clamp_unsigned16(input logic signed [FW-1:0] value);
    if (value > FW'(65535)) begin
      return 16'hFFFF;
    end
    if (value < FW'(0)) begin
      return 16'h0000;
    end
    return value[15:0];
  endfunction

  function automatic logic [9:0] clamp_signed10(input logic signed [FW-1:0] value);
    if (value > FW'(511)) begin
      return 10'h1FF;
    end
    if (value < -FW'(512)) begin
      return 10'h200;
    end
    return value[9:0];
  endfunction

  function automatic logic clipped_signed10(input logic signed [FW-1:0] value);
    return (value > FW'(511)) || (value < -FW'(512));
  endfunction

  // WRITE BACK
  logic                 write_q3;
  logic                 write_q2;
  logic                 write_lane_vec;
  logic [3:0]           write_amplitude;
  logic [3:0]           write_angle;
  logic [3:0]           write_res_amplitude;
  logic [3:0]           write_res_offset;
  logic [3:0]           write_res_gain;
  logic [3:0]           write_res_phase;
  logic [3:0]           write_res_trim;
  logic signed [25:0]   q3_value;
  logic signed [25:0]   q2_value;
  logic signed [FW-1:0] amplitude_full;
  logic [23:0]          angle_value;
  logic                 q3_clk;
  logic                 q2_clk;

  assign write_q3       = finished && ((pc == 6'd0) || (pc == PC_SUM_A));
  assign write_q2       = finished && ((pc == 6'd2) || (pc == PC_SUM_D));
  assign write_lane_vec = finished && (pc == PC_VEC);
  assign q3_value       = (pc == 6'd0) ? cell_z : cell_y[25:0];
  assign q2_value       = (pc == 6'd2) ? cell_z : cell_y[25:0];
  assign amplitude_full = cell_x >>> 7;
  assign angle_value    = (pc == PC_VEC) ? cell_z[25:2] : cell_y[23:0];

  clock_gate u_q3_gate (
    .clk     (clk),
    .enable  (write_q3),
    .scan_en (scan_en),
    .gclk    (q3_clk)
  );

  clock_gate u_q2_gate (
    .clk     (clk),
    .enable  (write_q2),
    .scan_en (scan_en),
    .gclk    (q2_clk)
  );

  always_ff @(posedge q3_clk) begin
    q3 <= q3_value;
  end

  always_ff @(posedge q2_clk) begin
    q2 <= q2_value;
  end

  genvar l;
  generate
    for (l = 0; l < 4; l++) begin : g_lane
      logic amplitude_clk;
      logic angle_clk;
      logic res_amplitude_clk;
      logic res_offset_clk;
      logic res_gain_clk;
      logic res_phase_clk;
      logic res_trim_clk;
      logic reset_load;
      logic [21:0] amplitude_q;
      logic [23:0] angle_q;
      logic [15:0] res_amplitude_q;
      logic [15:0] res_offset_q;
      logic [15:0] res_gain_q;
      logic [15:0] res_phase_q;
      logic [9:0]  res_trim_q;
      logic        res_trim_clipped_q;

      assign reset_load = !rst_n;

      assign write_amplitude[l]     = write_lane_vec && (fit_lane == 2'(l));
      assign write_angle[l]         = (write_lane_vec && (fit_lane == 2'(l))) || (finished && (pc >= PC_DELTA) && (pc < PC_DELTA + 6'd3) && (pc[1:0] + 2'd1 == 2'(l)));
      assign write_res_amplitude[l] = finished && (pc == PC_AMP) && (fit_lane == 2'(l));
      assign write_res_offset[l]    = finished && (pc == PC_OFFSET) && (fit_lane == 2'(l));
      assign write_res_gain[l]      = finished && (pc >= PC_GAIN) && (pc < PC_DELTA) && (pc[1:0] == 2'(l));
      assign write_res_phase[l]     = finished && (pc >= PC_PHASE) && (pc < PC_TRIM) && (pc[1:0] + 2'd2 == 2'(l));
      assign write_res_trim[l]      = finished && (pc >= PC_TRIM) && (pc[2:1] + 2'd3 == 2'(l));

      clock_gate u_amplitude_gate (
        .clk     (clk),
        .enable  (write_amplitude[l]),
        .scan_en (scan_en),
        .gclk    (amplitude_clk)
      );

      always_ff @(posedge amplitude_clk) begin
        if (amplitude_full > FW'(4194303)) begin
          amplitude_q <= 22'h3FFFFF;
        end else begin
          amplitude_q <= amplitude_full[21:0];
        end
      end

      assign amplitude[l] = amplitude_q;

      clock_gate u_angle_gate (
        .clk     (clk),
        .enable  (write_angle[l]),
        .scan_en (scan_en),
        .gclk    (angle_clk)
      );

      always_ff @(posedge angle_clk) begin
        angle_q <= angle_value;
      end

      assign angle[l] = angle_q;

      // RESULT REGISTERS
      // They read as zero after reset, so their clocks also run during reset.
      clock_gate u_res_amplitude_gate (
        .clk     (clk),
        .enable  (write_res_amplitude[l] || reset_load),
        .scan_en (scan_en),
        .gclk    (res_amplitude_clk)
      );

      always_ff @(posedge res_amplitude_clk) begin
        if (!rst_n) begin
          res_amplitude_q <= 16'd0;
        end else begin
          res_amplitude_q <= clamp_unsigned16(cell_y >>> 6);
        end
      end

      clock_gate u_res_offset_gate (
        .clk     (clk),
        .enable  (write_res_offset[l] || reset_load),
        .scan_en (scan_en),
        .gclk    (res_offset_clk)
      );

      always_ff @(posedge res_offset_clk) begin
        if (!rst_n) begin
          res_offset_q <= 16'd0;
        end else begin
          res_offset_q <= clamp_signed16(cell_y >>> 8);
        end
      end

      clock_gate u_res_gain_gate (
        .clk     (clk),
        .enable  (write_res_gain[l] || reset_load),
        .scan_en (scan_en),
        .gclk    (res_gain_clk)
      );

      always_ff @(posedge res_gain_clk) begin
        if (!rst_n) begin
          res_gain_q <= 16'd0;
        end else begin
          res_gain_q <= clamp_unsigned16(FW'(cell_z >>> 8));
        end
      end

      clock_gate u_res_phase_gate (
        .clk     (clk),
        .enable  (write_res_phase[l] || reset_load),
        .scan_en (scan_en),
        .gclk    (res_phase_clk)
      );

      always_ff @(posedge res_phase_clk) begin
        if (!rst_n) begin
          res_phase_q <= 16'd0;
        end else begin
          res_phase_q <= clamp_signed16(cell_y >>> 10);
        end
      end

      clock_gate u_res_trim_gate (
        .clk     (clk),
        .enable  (write_res_trim[l]),
        .scan_en (scan_en),
        .gclk    (res_trim_clk)
      );

      always_ff @(posedge res_trim_clk) begin
        res_trim_q <= clamp_signed10(cell_y >>> 12);
      end

      // Clip flag, clocked with the trim
      always_ff @(posedge res_trim_clk) begin
        res_trim_clipped_q <= clipped_signed10(cell_y >>> 12);
      end

      assign res_amplitude[16*l +: 16] = res_amplitude_q;
      assign res_offset[16*l +: 16]    = res_offset_q;
      assign res_gain[16*l +: 16]      = res_gain_q;
      assign res_phase[16*l +: 16]     = res_phase_q;
      assign res_trim[10*l +: 10]      = res_trim_q;
      assign res_trim_clipped[l]       = res_trim_clipped_q;
    end
  endgenerate

endmodule
