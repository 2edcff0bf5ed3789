// Triangular Givens rotation array that reduces the rows [cos, sin, 1 | y] of one lane to R.
module qr_array #(
  parameter int SOLVER_CELLS = 9,
  parameter int WIDTH        = 26
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    start,
  input  logic signed [WIDTH-1:0] row_cos,
  input  logic signed [WIDTH-1:0] row_sin,
  input  logic signed [11:0]      row_y,
  output logic                    row_take,
  output logic                    busy,
  output logic                    done,
  output logic [9*WIDTH-1:0]      r_out       // R entries 11, 12, 13, 14, 22, 23, 24, 33, 34
);

  // Entries and operations are numbered 0..8 in the order 11, 12, 13, 14, 22, 23, 24, 33, 34.
  // Columns 1 to 3 carry WIDTH-7 fraction bits and column 4 (the samples) WIDTH-18, which
  // leaves room for the growth of sqrt(512) and the CORDIC gain before compensation.
  localparam bit                      FOLDED      = (SOLVER_CELLS == 3);
  localparam int                      CELLS       = FOLDED ? 3 : 9;
  localparam int                      ROWS        = 512;
  localparam int                      LAST_PERIOD = ROWS + 1;
  localparam logic [4:0]              LAST_CYCLE  = 5'd27;
  localparam logic [1:0]              LAST_SLOT   = FOLDED ? 2'd2 : 2'd0;
  localparam logic [1:0]              TAKE_SLOT   = FOLDED ? 2'd1 : 2'd0;
  localparam logic signed [WIDTH-1:0] ONE         = WIDTH'(1) <<< (WIDTH - 7);

  // SCHEDULE
  // Row k enters operations 11, 12 and 13 in period k, the second array row in period k+1
  // and the third in period k+2. Operation 14 runs with the first row in the full array and
  // with the second in the folded one, where it reads the stored directions of 11.
  function automatic int stage_of(input int op);
    if (op < 3) begin
      return 1;
    end
    if (op == 3) begin
      return FOLDED ? 2 : 1;
    end
    if (op < 7) begin
      return 2;
    end
    return 3;
  endfunction

  function automatic int cell_of(input int op);
    return FOLDED ? op / 3 : op;
  endfunction

  // Folded slots: A runs 11, 12, 13, B runs 14, 22, 23 and C runs 33, 34, 24.
  function automatic int slot_of(input int op);
    if (!FOLDED) begin
      return 0;
    end
    if (op < 6) begin
      return op % 3;
    end
    if (op == 6) begin
      return 2;
    end
    return op - 7;
  endfunction

  function automatic int op_at(input int cell_index, input int slot_index);
    int result;
    result = 0;
    for (int index = 0; index < 9; index++) begin
      if ((cell_of(index) == cell_index) && (slot_of(index) == slot_index)) begin
        result = index;
      end
    end
    return result;
  endfunction

  // The boundary operation whose directions an operation follows.
  function automatic int leader_of(input int op);
    if (op < 4) begin
      return 0;
    end
    if (op < 7) begin
      return 4;
    end
    return 7;
  endfunction

  // Columns 1 and 2 round their shifted operands. Truncation there shrinks R and biases the
  // amplitude low, while rounding the sample column and the constant column, whose low bits
  // are mostly zero, would bias the offset.
  function automatic bit rounds(input int op);
    return (op == 0) || (op == 1) || (op == 4);
  endfunction

  function automatic bit has_out(input int op);
    return (op == 1) || (op == 2) || (op == 3) || (op == 5) || (op == 6);
  endfunction

  logic       running;
  logic [4:0] cycle;
  logic [1:0] slot;
  logic [9:0] period;
  logic [9:0] period_next;
  logic       load_next;
  logic       unload;
  logic [1:0] slot_next;
  logic [3:1] stage_valid;
  logic [3:1] stage_valid_next;
  logic [3:1] stage_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (done) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      cycle <= 5'd0;
    end else if (running) begin
      cycle <= (cycle == LAST_CYCLE) ? 5'd0 : cycle + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start || (running && (cycle == LAST_CYCLE))) begin
      slot   <= slot_next;
      period <= period_next;
    end
  end

  assign unload      = running && (cycle == LAST_CYCLE);
  assign load_next   = start || (unload && !done);
  assign slot_next   = (start || (slot == LAST_SLOT)) ? 2'd0 : slot + 2'd1;
  assign period_next = start ? 10'd0 : ((slot == LAST_SLOT) ? period + 10'd1 : period);
  assign done        = unload && (slot == LAST_SLOT) && (period == 10'(LAST_PERIOD));
  assign busy        = running;

  assign stage_valid[1] = (period < 10'(ROWS));
  assign stage_valid[2] = (period != 10'd0) && (period <= 10'(ROWS));
  assign stage_valid[3] = (period >= 10'd2);
  assign stage_first[1] = (period == 10'd0);
  assign stage_first[2] = (period == 10'd1);
  assign stage_first[3] = (period == 10'd2);

  assign stage_valid_next[1] = (period_next < 10'(ROWS));
  assign stage_valid_next[2] = (period_next != 10'd0) && (period_next <= 10'(ROWS));
  assign stage_valid_next[3] = (period_next >= 10'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_take <= 1'b0;
    end else begin
      row_take <= load_next && (slot_next == TAKE_SLOT) && stage_valid_next[1];
    end
  end

  // SAMPLE INPUT
  // The folded build holds the sample one period, until operation 14 of its row.
  logic signed [11:0]      sample;
  logic signed [WIDTH-1:0] sample_scaled;

  generate
    if (FOLDED) begin : g_sample_hold
      logic hold_clk;

      clock_gate u_hold_gate (
        .clk     (clk),
        .enable  (row_take),
        .scan_en (scan_en),
        .gclk    (hold_clk)
      );

      always_ff @(posedge hold_clk) begin
        sample <= row_y;
      end
    end else begin : g_sample_direct
      assign sample = row_y;
    end
  endgenerate

  assign sample_scaled = WIDTH'(sample) <<< (WIDTH - 18);

  // OPERATIONS
  logic signed [WIDTH-1:0] entry [9];
  logic signed [WIDTH-1:0] rotated [9];
  logic signed [WIDTH-1:0] op_x [9];
  logic signed [WIDTH-1:0] op_y [9];
  logic                    op_dir [9];

  logic signed [WIDTH-1:0] cell_x [CELLS];
  logic signed [WIDTH-1:0] cell_y [CELLS];
  logic                    cell_dir [CELLS];
  logic                    cell_dir_next [CELLS];
  logic                    cell_rotating [CELLS];
  logic [23:0]             direction_store [CELLS];

  assign op_y[0] = row_cos;
  assign op_y[1] = row_sin;
  assign op_y[2] = ONE;
  assign op_y[3] = sample_scaled;
  assign op_y[4] = rotated[1];
  assign op_y[5] = rotated[2];
  assign op_y[6] = rotated[3];
  assign op_y[7] = rotated[5];
  assign op_y[8] = rotated[6];

  genvar op;
  generate
    for (op = 0; op < 9; op++) begin : g_op
      localparam int STAGE  = stage_of(op);
      localparam int CELL   = cell_of(op);
      localparam int SLOT   = slot_of(op);
      localparam int LEADER = leader_of(op);

      // A lane's first row meets an empty R.
      assign op_x[op] = stage_first[STAGE] ? '0 : entry[op];

      if (FOLDED) begin : g_bank
        // R ENTRY AND ROTATED ROW
        // A cell serves three operations, so each keeps its entry and output in a register
        // of its own. Both drop the bit that the gain steps leave in.
        logic                    write;
        logic                    entry_clk;
        logic signed [WIDTH-1:0] entry_q;

        assign write = unload && (slot == 2'(SLOT)) && stage_valid[STAGE];

        clock_gate u_entry_gate (
          .clk     (clk),
          .enable  (write),
          .scan_en (scan_en),
          .gclk    (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
          entry_q <= cell_x[CELL] >>> 1;
        end

        assign entry[op] = entry_q;

        if (has_out(op)) begin : g_rotated
          logic signed [WIDTH-1:0] rotated_q;

          always_ff @(posedge entry_clk) begin
            rotated_q <= cell_y[CELL] >>> 1;
          end

          assign rotated[op] = rotated_q;
        end else begin : g_no_rotated
          assign rotated[op] = '0;
        end

        // The next direction is bit 0 of the leader's store before its first micro-rotation
        // and bit 1 while the store shifts.
        assign op_dir[op] = cell_rotating[CELL] ? direction_store[cell_of(LEADER)][1] : direction_store[cell_of(LEADER)][0];
      end else begin : g_in_cell
        // Each cell holds its entry in x and its rotated element in y between rows, and the
        // next array row takes y as both load in the same edge.
        assign entry[op]   = cell_x[CELL] >>> 1;
        assign rotated[op] = cell_y[CELL] >>> 1;

        if (op == LEADER) begin : g_leader
          assign op_dir[op] = 1'b0;
        end else begin : g_follower
          assign op_dir[op] = cell_dir_next[LEADER];
        end
      end

      assign r_out[op*WIDTH +: WIDTH] = entry[op];
    end
  endgenerate

  // CELLS
  genvar c;
  generate
    for (c = 0; c < CELLS; c++) begin : g_cell
      localparam int OP0 = op_at(c, 0);
      localparam int OP1 = op_at(c, 1);
      localparam int OP2 = op_at(c, 2);

      logic                    vectoring;
      logic                    cell_start;
      logic signed [WIDTH-1:0] x_in;
      logic signed [WIDTH-1:0] y_in;
      logic                    dir_in;
      logic                    rounding;

      if (FOLDED) begin : g_folded
        logic [1:0]  cell_slot;
        logic        store_clk;
        logic [23:0] store;

        // Every cell runs in every slot, because another cell may read its direction store.
        // Each cell has its own copy of the slot, which selects its operands.
        assign cell_start = load_next;

        (* keep *) always_ff @(posedge clk) begin
          if (load_next) begin
            cell_slot <= slot_next;
          end
        end

        always_comb begin
          case (cell_slot)
            2'd0: begin
              x_in      = op_x[OP0];
              y_in      = op_y[OP0];
              dir_in    = op_dir[OP0];
              vectoring = (OP0 == leader_of(OP0));
              rounding  = rounds(OP0);
            end
            2'd1: begin
              x_in      = op_x[OP1];
              y_in      = op_y[OP1];
              dir_in    = op_dir[OP1];
              vectoring = (OP1 == leader_of(OP1));
              rounding  = rounds(OP1);
            end
            default: begin
              x_in      = op_x[OP2];
              y_in      = op_y[OP2];
              dir_in    = op_dir[OP2];
              vectoring = (OP2 == leader_of(OP2));
              rounding  = rounds(OP2);
            end
          endcase
        end

        // DIRECTION STORE
        // A boundary operation shifts its directions in, the others circulate the store, so
        // bit 0 always holds the direction of the current micro-rotation. A reader in another
        // cell in the same cycle still sees the previous row's bit.
        clock_gate u_store_gate (
          .clk     (clk),
          .enable  (cell_rotating[c]),
          .scan_en (scan_en),
          .gclk    (store_clk)
        );

        always_ff @(posedge store_clk) begin
          store <= {(vectoring ? cell_dir[c] : store[0]), store[23:1]};
        end

        assign direction_store[c] = store;
      end else begin : g_full
        // A cell runs only while its array row holds a valid row, so its entry stays put
        // through the fill and drain periods.
        assign cell_start         = load_next && stage_valid_next[stage_of(c)];
        assign x_in               = op_x[c];
        assign y_in               = op_y[c];
        assign dir_in             = op_dir[c];
        assign vectoring          = (c == leader_of(c));
        assign rounding           = rounds(c);
        assign direction_store[c] = '0;
      end

      cordic_cell #(
        .WIDTH  (WIDTH),
        .ANGLE  (1'b0),
        .LINEAR (1'b0),
        .GAIN   (1'b1)
      ) u_cell (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .start       (cell_start),
        .steps       (5'd24),
        .first_shift (5'd0),
        .gain_en     (1'b1),
        .circular    (1'b1),
        .dir_mode    (vectoring ? 2'd0 : 2'd3),
        .dir_in      (dir_in),
        .rounding    (rounding),
        .x_in        (x_in),
        .y_in        (y_in),
        .z_in        ('0),
        .x           (cell_x[c]),
        .y           (cell_y[c]),
        .z           (),
        .dir         (cell_dir[c]),
        .dir_next    (cell_dir_next[c]),
        .rotating    (cell_rotating[c]),
        .busy        ()
      );
    end
  endgenerate

endmodule
