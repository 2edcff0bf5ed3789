// Iterative CORDIC cell that performs one micro-rotation per clock cycle.
module cordic_cell #(
  parameter int WIDTH  = 26,
  parameter bit ANGLE  = 1'b0,   // angle register and its step tables
  parameter bit LINEAR = 1'b0,   // linear mode for division and multiply-accumulate
  parameter bit GAIN   = 1'b1    // two gain-compensation steps after the micro-rotations
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    start,       // operands load in the next cycle
  input  logic [4:0]              steps,
  input  logic [4:0]              first_shift,
  input  logic                    gain_en,
  input  logic                    circular,
  input  logic [1:0]              dir_mode,
  input  logic                    dir_in,      // next direction in external mode
  input  logic                    rounding,    // round the shifted operand instead of truncating
  input  logic signed [WIDTH-1:0] x_in,
  input  logic signed [WIDTH-1:0] y_in,
  input  logic signed [25:0]      z_in,        // angles in 2^-26 turn, quotients in 2^-23
  output logic signed [WIDTH-1:0] x,
  output logic signed [WIDTH-1:0] y,
  output logic signed [25:0]      z,
  output logic                    dir,         // direction of the current micro-rotation
  output logic                    dir_next,    // direction of the next one
  output logic                    rotating,
  output logic                    busy
);

  // DIRECTION MODES
  localparam logic [1:0] DIR_VECTOR = 2'd0;   // drive y to zero
  localparam logic [1:0] DIR_ROTATE = 2'd1;   // drive z to zero
  localparam logic [1:0] DIR_NEGATE = 2'd2;   // drive z to zero, apply the opposite rotation

  localparam int LEVELS = (WIDTH > 32) ? 6 : 5;   // prefix adder levels, for 17 to 64 bits

  typedef enum logic [1:0] {
    IDLE,
    MICRO,
    GAIN_FIRST,
    GAIN_SECOND
  } phase_t;

  logic       load;
  phase_t     phase;
  phase_t     phase_next;
  logic [4:0] shift;
  logic [4:0] shift_next;
  logic [4:0] remaining;

  logic gain_cycle;
  logic x_enable;
  logic y_enable;
  logic x_clk;
  logic y_clk;

  logic signed [WIDTH-1:0] x_next;
  logic signed [WIDTH-1:0] y_next;
  logic signed [25:0]      z_next;

  // SEQUENCE
  // The load strobe is registered here and again in every datapath, because it selects the
  // operands of all registers.
  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      load <= 1'b0;
    end else begin
      load <= start;
    end
  end

  always_comb begin
    phase_next = phase;
    if (load) begin
      if (steps != 5'd0) begin
        phase_next = MICRO;
      end else if (GAIN && gain_en) begin
        phase_next = GAIN_FIRST;
      end else begin
        phase_next = IDLE;
      end
    end else begin
      case (phase)
        MICRO: begin
          if (remaining == 5'd1) begin
            if (GAIN && gain_en) begin
              phase_next = GAIN_FIRST;
            end else begin
              phase_next = IDLE;
            end
          end
        end
        GAIN_FIRST: begin
          phase_next = GAIN_SECOND;
        end
        default: begin
          phase_next = IDLE;
        end
      endcase
    end
  end

  assign shift_next = load ? first_shift : shift + 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
    end else begin
      phase <= phase_next;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      shift     <= first_shift;
      remaining <= steps;
    end else if (phase == MICRO) begin
      shift     <= shift_next;
      remaining <= remaining - 5'd1;
    end
  end

  assign busy       = (phase != IDLE);
  assign rotating   = (phase == MICRO);
  assign gain_cycle = GAIN && ((phase == GAIN_FIRST) || (phase == GAIN_SECOND));

  // DIRECTION
  // The direction is registered with the step it belongs to, from the values that the step
  // will see, so no select in the loop waits for a sign.
  assign dir_next = ((dir_mode == DIR_VECTOR) & y_next[WIDTH-1])
                  | ((dir_mode == DIR_ROTATE) & ANGLE & !z_next[25])
                  | ((dir_mode == DIR_NEGATE) & ANGLE & z_next[25])
                  | ((dir_mode == 2'd3) & dir_in);

  // Linear mode leaves x alone, so its clock stops there.
  assign x_enable = load || gain_cycle || ((phase == MICRO) && (circular || !LINEAR));
  assign y_enable = load || busy;

  clock_gate u_x_gate (
    .clk     (clk),
    .enable  (x_enable),
    .scan_en (scan_en),
    .gclk    (x_clk)
  );

  clock_gate u_y_gate (
    .clk     (clk),
    .enable  (y_enable),
    .scan_en (scan_en),
    .gclk    (y_clk)
  );

  // X AND Y STEP
  // Each adder has its own copies of the load strobe, the step controls and the other
  // register's sign, and a wide cell splits them again by slices of bits, which keeps the
  // fan-out of every select low. dir = 1 turns the vector counterclockwise: x - (y >>> shift)
  // and y + (x >>> shift). The gain steps scale by (1 + 1/4 - 1/64) (1 - 1/64 - 1/2048)
  // = 2 / 1.64678, so the compensated value is twice the true one until the owner drops one bit.
  localparam int SLICES      = (WIDTH > 28) ? 3 : 1;
  localparam int SLICE_WIDTH = (WIDTH + SLICES - 1) / SLICES;

  logic signed [WIDTH-1:0] next_value [2];

  genvar p;
  genvar slice;
  generate
    for (p = 0; p < 2; p++) begin : g_adder
      logic                    step_clk;
      logic signed [WIDTH-1:0] own;
      logic signed [WIDTH-1:0] other;
      logic signed [WIDTH-1:0] operand_in;
      logic        [WIDTH-1:0] addend;
      logic        [WIDTH-1:0] extra;
      logic                    carry_in;
      logic        [WIDTH-1:0] partial;
      logic        [WIDTH-1:0] carries;
      logic        [WIDTH-1:0] sum;

      assign step_clk   = (p == 0) ? x_clk : y_clk;
      assign own        = (p == 0) ? x : y;
      assign other      = (p == 0) ? y : x;
      assign operand_in = (p == 0) ? x_in : y_in;

      for (slice = 0; slice < SLICES; slice++) begin : g_slice
        localparam int LOW  = slice * SLICE_WIDTH;
        localparam int HIGH = ((slice + 1) * SLICE_WIDTH > WIDTH) ? WIDTH : (slice + 1) * SLICE_WIDTH;

        logic       step_load;
        logic [3:0] step_fine;     // one-hot shift by 0 to 3
        logic [3:0] step_coarse;   // one-hot shift by 0, 4, 8 or 12
        logic       step_sixteen;
        logic       step_invert;   // subtract the shifted operand
        logic       step_invert_upper;   // second copy for the upper bits of a single slice
        logic       step_micro;
        logic       step_round;
        logic       step_first;
        logic       step_second;
        logic       other_sign;

        (* keep *) always_ff @(posedge clk) begin
          step_load <= start;
        end

        // x adds the shifted y for dir = 0, y subtracts the shifted x.
        (* keep *) always_ff @(posedge step_clk) begin
          step_fine         <= 4'b0001 << shift_next[1:0];
          step_coarse       <= 4'b0001 << shift_next[3:2];
          step_sixteen      <= shift_next[4];
          step_invert       <= (p == 0) ? dir_next : !dir_next;
          step_invert_upper <= (p == 0) ? dir_next : !dir_next;
          step_micro        <= (phase_next == MICRO);
          step_round        <= rounding;
          step_first        <= GAIN && (phase_next == GAIN_FIRST);
          step_second       <= GAIN && (phase_next == GAIN_SECOND);
        end

        // The other register's sign is kept here as well, for the fill of the shifter.
        if (p == 0) begin : g_sign_y
          (* keep *) always_ff @(posedge y_clk) begin
            other_sign <= y_next[WIDTH-1];
          end
        end else begin : g_sign_x
          (* keep *) always_ff @(posedge x_clk) begin
            other_sign <= x_next[WIDTH-1];
          end
        end

        // SHIFTER
        // Three levels of one-hot selects, which need no inverted copy. A single slice inverts
        // the operand ahead of the shifter, where the select fan-out hides it. Several slices
        // invert their own bits after it, which keeps the fan-out of the inversion low. A guard
        // bit below the operand carries the first bit shifted out.
        localparam bit INVERT_FIRST = (SLICES == 1);
        localparam int HALF         = WIDTH / 2;

        logic              fill;
        logic              pre_invert;
        logic              pre_invert_upper;
        logic              post_invert;
        logic [WIDTH+3:0]  fine_source;
        logic [WIDTH+12:0] coarse_source;
        logic [WIDTH+16:0] sixteen_source;
        logic [WIDTH:0]    fine_shifted;
        logic [WIDTH:0]    coarse_shifted;
        logic [WIDTH:0]    aligned;
        logic [WIDTH-1:0]  shifted;

        assign pre_invert       = INVERT_FIRST && step_invert;
        assign pre_invert_upper = INVERT_FIRST && step_invert_upper;
        assign post_invert      = !INVERT_FIRST && step_invert;
        assign fill             = other_sign ^ pre_invert_upper;
        assign fine_source      = {{4{fill}}, other[WIDTH-2:HALF] ^ {(WIDTH-1-HALF){pre_invert_upper}}, other[HALF-1:0] ^ {HALF{pre_invert}}, pre_invert};

        for (genvar bit_index = 0; bit_index <= WIDTH; bit_index++) begin : g_fine
          assign fine_shifted[bit_index] = (step_fine[0] & fine_source[bit_index])
                                         | (step_fine[1] & fine_source[bit_index+1])
                                         | (step_fine[2] & fine_source[bit_index+2])
                                         | (step_fine[3] & fine_source[bit_index+3]);
        end

        assign coarse_source = {{12{fill}}, fine_shifted};

        for (genvar bit_index = 0; bit_index <= WIDTH; bit_index++) begin : g_coarse
          assign coarse_shifted[bit_index] = (step_coarse[0] & coarse_source[bit_index])
                                           | (step_coarse[1] & coarse_source[bit_index+4])
                                           | (step_coarse[2] & coarse_source[bit_index+8])
                                           | (step_coarse[3] & coarse_source[bit_index+12]);
        end

        assign sixteen_source = {{16{fill}}, coarse_shifted};

        for (genvar bit_index = 0; bit_index <= WIDTH; bit_index++) begin : g_sixteen
          assign aligned[bit_index] = step_sixteen ? sixteen_source[bit_index+16] : sixteen_source[bit_index];
        end

        assign shifted = aligned[WIDTH:1] ^ {WIDTH{post_invert}};

        // OPERANDS
        logic [WIDTH-1:0] own_quarter;
        logic [WIDTH-1:0] own_sixty_fourth;
        logic [WIDTH-1:0] own_two_thousandth;

        assign own_quarter        = WIDTH'(own >>> 2);
        assign own_sixty_fourth   = ~WIDTH'(own >>> 6);
        assign own_two_thousandth = ~WIDTH'(own >>> 11);

        assign addend[HIGH-1:LOW] = ({(HIGH-LOW){step_micro}} & shifted[HIGH-1:LOW])
                                  | ({(HIGH-LOW){step_first}} & own_quarter[HIGH-1:LOW])
                                  | ({(HIGH-LOW){step_second}} & own_sixty_fourth[HIGH-1:LOW]);
        assign extra[HIGH-1:LOW]  = ({(HIGH-LOW){step_first}} & own_sixty_fourth[HIGH-1:LOW])
                                  | ({(HIGH-LOW){step_second}} & own_two_thousandth[HIGH-1:LOW]);

        // A rounded micro-rotation adds x + (y >>> shift) + guard or subtracts with
        // x + ~(y >>> shift) + ~guard, so the inverted guard bit is its carry in. A truncated one
        // carries in the inversion alone.
        if (slice == 0) begin : g_carry
          assign carry_in = (step_micro & (step_round ? (aligned[0] ^ post_invert) : step_invert)) | step_first | step_second;
        end

        // The y copies run in every mode, so they give the direction.
        if ((p == 1) && (slice == 0)) begin : g_dir
          assign dir = !step_invert;
        end

        assign next_value[p][HIGH-1:LOW] = step_load ? operand_in[HIGH-1:LOW] : sum[HIGH-1:LOW];
      end

      // CARRY-SAVE LAYER
      assign partial = own ^ addend ^ extra;
      assign carries = (own & addend) | (own & extra) | (addend & extra);

      // PREFIX ADDER
      // The prefix levels are kept, because synthesis otherwise folds them into a ripple chain.
      (* keep *) logic [WIDTH-1:0] prefix_generate [LEVELS+1];
      (* keep *) logic [WIDTH-1:0] prefix_propagate [LEVELS+1];
      logic [WIDTH-1:0] carry_word;

      assign carry_word          = {carries[WIDTH-2:0], carry_in};
      assign prefix_generate[0]  = partial & carry_word;
      assign prefix_propagate[0] = partial ^ carry_word;

      for (genvar level = 0; level < LEVELS; level++) begin : g_level
        for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
          if (bit_index >= (1 << level)) begin : g_merge
            assign prefix_generate[level+1][bit_index]  = prefix_generate[level][bit_index] | (prefix_propagate[level][bit_index] & prefix_generate[level][bit_index-(1<<level)]);
            assign prefix_propagate[level+1][bit_index] = prefix_propagate[level][bit_index] & prefix_propagate[level][bit_index-(1<<level)];
          end else begin : g_pass
            assign prefix_generate[level+1][bit_index]  = prefix_generate[level][bit_index];
            assign prefix_propagate[level+1][bit_index] = prefix_propagate[level][bit_index];
          end
        end
      end

      assign sum = prefix_propagate[0] ^ {prefix_generate[LEVELS][WIDTH-2:0], 1'b0};
    end
  endgenerate

  assign x_next = next_value[0];
  assign y_next = next_value[1];

  always_ff @(posedge x_clk) begin
    x <= x_next;
  end

  always_ff @(posedge y_clk) begin
    y <= y_next;
  end

  // ANGLE
  generate
    if (ANGLE) begin : g_angle
      logic        z_clk;
      logic        z_load;
      logic        z_dir;
      logic [25:0] angle_step;
      logic [25:0] linear_step;
      logic [25:0] z_step;

      always_comb begin
        case (shift)
          5'd0:    angle_step = 26'd8388608;
          5'd1:    angle_step = 26'd4952084;
          5'd2:    angle_step = 26'd2616545;
          5'd3:    angle_step = 26'd1328199;
          5'd4:    angle_step = 26'd666677;
          5'd5:    angle_step = 26'd333664;
          5'd6:    angle_step = 26'd166872;
          5'd7:    angle_step = 26'd83441;
          5'd8:    angle_step = 26'd41721;
          5'd9:    angle_step = 26'd20861;
          5'd10:   angle_step = 26'd10430;
          5'd11:   angle_step = 26'd5215;
          5'd12:   angle_step = 26'd2608;
          5'd13:   angle_step = 26'd1304;
          5'd14:   angle_step = 26'd652;
          5'd15:   angle_step = 26'd326;
          5'd16:   angle_step = 26'd163;
          5'd17:   angle_step = 26'd81;
          5'd18:   angle_step = 26'd41;
          5'd19:   angle_step = 26'd20;
          5'd20:   angle_step = 26'd10;
          5'd21:   angle_step = 26'd5;
          5'd22:   angle_step = 26'd3;
          5'd23:   angle_step = 26'd1;
          default: angle_step = 26'd0;
        endcase
      end

      assign linear_step = (shift < 5'd24) ? (26'd1 << (5'd23 - shift)) : 26'd0;
      assign z_step      = (circular || !LINEAR) ? angle_step : linear_step;

      // Vectoring accumulates the applied rotation, the other modes count z down to zero.
      // The sum uses a kept prefix adder like x and y, since the sign of z can set the next
      // direction.
      logic [25:0] z_addend;
      logic [25:0] z_sum;
      (* keep *) logic [25:0] z_generate [6];
      (* keep *) logic [25:0] z_propagate [6];

      assign z_dir          = (dir_mode == DIR_VECTOR) ? !dir : z[25];
      assign z_addend       = z_dir ? z_step : ~z_step;
      assign z_generate[0]  = z & z_addend;
      assign z_propagate[0] = z ^ z_addend;

      for (genvar level = 0; level < 5; level++) begin : g_z_level
        for (genvar bit_index = 0; bit_index < 26; bit_index++) begin : g_bit
          if (bit_index >= (1 << level)) begin : g_merge
            assign z_generate[level+1][bit_index]  = z_generate[level][bit_index] | (z_propagate[level][bit_index] & z_generate[level][bit_index-(1<<level)]);
            assign z_propagate[level+1][bit_index] = z_propagate[level][bit_index] & z_propagate[level][bit_index-(1<<level)];
          end else begin : g_pass
            assign z_generate[level+1][bit_index]  = z_generate[level][bit_index];
            assign z_propagate[level+1][bit_index] = z_propagate[level][bit_index];
          end
        end
      end

      // The carry into bit 0 is 1 for a subtraction.
      assign z_sum  = z_propagate[0] ^ {z_generate[5][24:0] | (z_propagate[5][24:0] & {25{!z_dir}}), !z_dir};

      (* keep *) always_ff @(posedge clk) begin
        z_load <= start;
      end

      assign z_next = z_load ? z_in : z_sum;

      clock_gate u_z_gate (
        .clk     (clk),
        .enable  (load || rotating),
        .scan_en (scan_en),
        .gclk    (z_clk)
      );

      always_ff @(posedge z_clk) begin
        z <= z_next;
      end
    end else begin : g_no_angle
      assign z_next = '0;
      assign z      = '0;
    end
  endgenerate

endmodule
