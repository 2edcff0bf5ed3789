// Control and status registers behind the register port.
module regfile #(
  parameter int SOLVER_CELLS = 9
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        acc_start,
  input  logic        acc_write,
  input  logic [15:0] acc_addr,
  input  logic [31:0] acc_wdata,
  output logic        acc_done,
  output logic        acc_err,
  output logic [31:0] acc_rdata,
  output logic        bg_enable,
  output logic        inl_enable,
  output logic        auto_realign,
  output logic [3:0]  frame_log2,
  output logic [3:0]  block_log2,
  output logic        cal_start,
  output logic        realign,
  output logic        coef_swap,
  output logic        table_swap,
  output logic [15:0] settle_cycles,
  output logic [23:0] phase_inc,
  output logic [15:0] trim_scale,
  output logic [7:0]  step_offset,
  output logic [7:0]  step_gain,
  output logic [7:0]  step_trim,
  output logic [15:0] dead_band,
  output logic        host_coef_wen,
  output logic [1:0]  host_coef_lane,
  output logic [1:0]  host_coef_field,
  output logic [15:0] host_coef_wdata,
  output logic        tbl_req,
  output logic [2:0]  tbl_slot,
  output logic [6:0]  tbl_addr,
  output logic [31:0] tbl_data,
  input  logic        tbl_ack,
  input  logic        aligned,
  input  logic        cal_busy,
  input  logic        cal_done,
  input  logic        coef_swap_pending,
  input  logic        table_swap_pending,
  input  logic        table_half,
  input  logic [3:0]  lane_in_reset,
  input  logic [3:0]  fill_error,
  input  logic        hold_timeout,
  input  logic [3:0]  clipped_trim_write,
  input  logic [15:0] release_fill,
  input  logic [31:0] solve_cycles,
  input  logic [63:0] shadow_offset,
  input  logic [63:0] shadow_gain,
  input  logic [39:0] shadow_trim,
  input  logic [63:0] active_offset,
  input  logic [63:0] active_gain,
  input  logic [39:0] active_trim,
  input  logic [63:0] res_offset,
  input  logic [63:0] res_gain,
  input  logic [63:0] res_phase,
  input  logic [63:0] res_amplitude,
  input  logic [63:0] est_mean,
  input  logic [63:0] est_mag,
  input  logic [63:0] est_corr
);

  localparam logic [31:0] ID_VALUE = 32'h4B43_0101;

  localparam logic [6:0] ADDR_ID           = 7'h00;
  localparam logic [6:0] ADDR_CTRL         = 7'h01;
  localparam logic [6:0] ADDR_COMMAND      = 7'h02;
  localparam logic [6:0] ADDR_STATUS       = 7'h03;
  localparam logic [6:0] ADDR_EVENTS       = 7'h04;
  localparam logic [6:0] ADDR_SETTLE       = 7'h05;
  localparam logic [6:0] ADDR_PHASE_INC    = 7'h06;
  localparam logic [6:0] ADDR_TRIM_SCALE   = 7'h07;
  localparam logic [6:0] ADDR_BG_STEP      = 7'h08;
  localparam logic [6:0] ADDR_BG_DEAD      = 7'h09;
  localparam logic [6:0] ADDR_FILL         = 7'h0A;
  localparam logic [6:0] ADDR_SOLVE_CYCLES = 7'h0B;
  localparam logic [6:0] ADDR_SOLVER_CELLS = 7'h0C;

  localparam logic [2:0] PAGE_MISC   = 3'd0;
  localparam logic [2:0] PAGE_SHADOW = 3'd1;
  localparam logic [2:0] PAGE_ACTIVE = 3'd2;
  localparam logic [2:0] PAGE_CAL    = 3'd3;
  localparam logic [2:0] PAGE_EST    = 3'd4;

  // ADDRESS DECODE
  // Word addresses 0x0000 to 0x007F hold the registers, 0x1000 to 0x13FF the INL tables.
  logic       low_page;
  logic       table_hit;
  logic [2:0] page;
  logic [1:0] lane;
  logic [1:0] field;
  logic       reg_hit;
  logic       reg_writable;

  assign low_page  = (acc_addr[15:7] == 9'd0);
  assign table_hit = (acc_addr[15:10] == 6'b000100);
  assign page      = acc_addr[6:4];
  assign lane      = acc_addr[3:2];
  assign field     = acc_addr[1:0];

  always_comb begin
    reg_hit      = 1'b0;
    reg_writable = 1'b0;
    if (low_page) begin
      case (page)
        PAGE_MISC: begin
          reg_hit      = (acc_addr[3:0] <= 4'hC);
          reg_writable = (acc_addr[6:0] == ADDR_CTRL) || (acc_addr[6:0] == ADDR_COMMAND) || (acc_addr[6:0] == ADDR_EVENTS)
                         || (acc_addr[6:0] == ADDR_SETTLE) || (acc_addr[6:0] == ADDR_PHASE_INC)
                         || (acc_addr[6:0] == ADDR_TRIM_SCALE) || (acc_addr[6:0] == ADDR_BG_STEP)
                         || (acc_addr[6:0] == ADDR_BG_DEAD);
        end
        PAGE_SHADOW: begin
          reg_hit      = (field != 2'd3);
          reg_writable = (field != 2'd3);
        end
        PAGE_ACTIVE: begin
          reg_hit = (field != 2'd3);
        end
        PAGE_CAL: begin
          reg_hit = 1'b1;
        end
        PAGE_EST: begin
          reg_hit = (field != 2'd3);
        end
        default: begin
          reg_hit = 1'b0;
        end
      endcase
    end
  end

  // ACCESS RESULT
  // A table address completes without error only as a write. Writes to read-only registers and every access
  // to an unmapped address complete with the error flag and change nothing.
  logic access_error;

  assign access_error = acc_write ? !(table_hit || reg_writable) : !reg_hit;

  // WRITE SELECT
  // Decoded in the start cycle and applied in the next, from the access copy that holds until the next access.
  logic write_ok;
  logic write_ctrl;
  logic write_command;
  logic write_events;
  logic write_settle;
  logic write_phase_inc;
  logic write_trim_scale;
  logic write_bg_step;
  logic write_bg_dead;
  logic write_shadow;

  assign write_ok = acc_start && acc_write && reg_writable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ctrl       <= 1'b0;
      write_command    <= 1'b0;
      write_events     <= 1'b0;
      write_settle     <= 1'b0;
      write_phase_inc  <= 1'b0;
      write_trim_scale <= 1'b0;
      write_bg_step    <= 1'b0;
      write_bg_dead    <= 1'b0;
      write_shadow     <= 1'b0;
    end else begin
      write_ctrl       <= write_ok && (acc_addr[6:0] == ADDR_CTRL);
      write_command    <= write_ok && (acc_addr[6:0] == ADDR_COMMAND);
      write_events     <= write_ok && (acc_addr[6:0] == ADDR_EVENTS);
      write_settle     <= write_ok && (acc_addr[6:0] == ADDR_SETTLE);
      write_phase_inc  <= write_ok && (acc_addr[6:0] == ADDR_PHASE_INC);
      write_trim_scale <= write_ok && (acc_addr[6:0] == ADDR_TRIM_SCALE);
      write_bg_step    <= write_ok && (acc_addr[6:0] == ADDR_BG_STEP);
      write_bg_dead    <= write_ok && (acc_addr[6:0] == ADDR_BG_DEAD);
      write_shadow     <= write_ok && (page == PAGE_SHADOW);
    end
  end

  // CONTROL REGISTERS
  logic        bg_enable_q;
  logic        inl_enable_q;
  logic        auto_realign_q;
  logic [3:0]  frame_log2_q;
  logic [3:0]  block_log2_q;
  logic [15:0] settle_q;
  logic [23:0] phase_inc_q;
  logic [15:0] trim_scale_q;
  logic [23:0] bg_step_q;
  logic [15:0] dead_band_q;
  logic [3:0]  frame_log2_next;
  logic [3:0]  block_log2_next;

  always_comb begin
    frame_log2_next = acc_wdata[7:4];
    if (acc_wdata[7:4] < 4'd4) begin
      frame_log2_next = 4'd4;
    end else if (acc_wdata[7:4] > 4'd10) begin
      frame_log2_next = 4'd10;
    end
    block_log2_next = acc_wdata[11:8];
    if (acc_wdata[11:8] < 4'd6) begin
      block_log2_next = 4'd6;
    end else if (acc_wdata[11:8] > 4'd14) begin
      block_log2_next = 4'd14;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bg_enable_q    <= 1'b0;
      inl_enable_q   <= 1'b0;
      auto_realign_q <= 1'b0;
      frame_log2_q   <= 4'd4;
      block_log2_q   <= 4'd10;
      settle_q       <= 16'd256;
      phase_inc_q    <= '0;
      trim_scale_q   <= '0;
      bg_step_q      <= 24'h01_0101;
      dead_band_q    <= 16'd16;
    end else begin
      if (write_ctrl) begin
        bg_enable_q    <= acc_wdata[0];
        inl_enable_q   <= acc_wdata[1];
        auto_realign_q <= acc_wdata[2];
        frame_log2_q   <= frame_log2_next;
        block_log2_q   <= block_log2_next;
      end
      if (write_settle) begin
        settle_q <= acc_wdata[15:0];
      end
      if (write_phase_inc) begin
        phase_inc_q <= acc_wdata[23:0];
      end
      if (write_trim_scale) begin
        trim_scale_q <= acc_wdata[15:0];
      end
      if (write_bg_step) begin
        bg_step_q <= acc_wdata[23:0];
      end
      if (write_bg_dead) begin
        dead_band_q <= acc_wdata[15:0];
      end
    end
  end

  assign bg_enable     = bg_enable_q;
  assign inl_enable    = inl_enable_q;
  assign auto_realign  = auto_realign_q;
  assign frame_log2    = frame_log2_q;
  assign block_log2    = block_log2_q;
  assign settle_cycles = settle_q;
  assign phase_inc     = phase_inc_q;
  assign trim_scale    = trim_scale_q;
  assign step_offset   = bg_step_q[7:0];
  assign step_gain     = bg_step_q[15:8];
  assign step_trim     = bg_step_q[23:16];
  assign dead_band     = dead_band_q;

  // COMMANDS
  logic cal_start_q;
  logic realign_q;
  logic coef_swap_q;
  logic table_swap_q;
  logic cal_refused;

  assign cal_refused = write_command && acc_wdata[0] && cal_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cal_start_q  <= 1'b0;
      realign_q    <= 1'b0;
      coef_swap_q  <= 1'b0;
      table_swap_q <= 1'b0;
    end else begin
      cal_start_q  <= write_command && acc_wdata[0] && !cal_busy;
      realign_q    <= write_command && acc_wdata[1];
      coef_swap_q  <= write_command && acc_wdata[2];
      table_swap_q <= write_command && acc_wdata[3];
    end
  end

  assign cal_start  = cal_start_q;
  assign realign    = realign_q;
  assign coef_swap  = coef_swap_q;
  assign table_swap = table_swap_q;

  // EVENTS
  // A lane already in reset when core leaves reset is not an event, so the previous level resets to ones.
  logic [3:0]  lane_reset_prev;
  logic [13:0] events_q;
  logic [13:0] events_set;
  logic [13:0] events_clear;

  assign events_set   = {clipped_trim_write, cal_refused, hold_timeout, fill_error, lane_in_reset & ~lane_reset_prev};
  assign events_clear = write_events ? acc_wdata[13:0] : 14'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_reset_prev <= 4'hF;
      events_q        <= '0;
    end else begin
      lane_reset_prev <= lane_in_reset;
      events_q        <= (events_q & ~events_clear) | events_set;
    end
  end

  // SHADOW COEFFICIENT WRITES
  assign host_coef_wen   = write_shadow;
  assign host_coef_lane  = lane;
  assign host_coef_field = field;
  assign host_coef_wdata = acc_wdata[15:0];

  // TABLE WRITES
  // The request stays up until the write port takes it, and the access completes with that acknowledge.
  logic tbl_req_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_req_q <= 1'b0;
    end else if (acc_start && acc_write && table_hit) begin
      tbl_req_q <= 1'b1;
    end else if (tbl_ack) begin
      tbl_req_q <= 1'b0;
    end
  end

  assign tbl_req  = tbl_req_q;
  assign tbl_slot = acc_addr[9:7];
  assign tbl_addr = acc_addr[6:0];
  assign tbl_data = acc_wdata;

  // COMPLETION
  // A register access completes in the cycle after its start, together with its write.
  logic done_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= acc_start && !(acc_write && table_hit);
    end
  end

  assign acc_done = done_q || (tbl_req_q && tbl_ack);

  // READ DATA
  // Selected in the start cycle and held until the next access.
  logic [31:0] misc_data;
  logic [31:0] lane_data;
  logic [31:0] status_word;

  assign status_word = {20'd0, lane_in_reset, 2'b00, table_half, table_swap_pending, coef_swap_pending, cal_done,
                        cal_busy, aligned};

  always_comb begin
    case (acc_addr[3:0])
      ADDR_ID[3:0]:           misc_data = ID_VALUE;
      ADDR_CTRL[3:0]:         misc_data = {20'd0, block_log2_q, frame_log2_q, 1'b0, auto_realign_q, inl_enable_q,
                                           bg_enable_q};
      ADDR_STATUS[3:0]:       misc_data = status_word;
      ADDR_EVENTS[3:0]:       misc_data = {18'd0, events_q};
      ADDR_SETTLE[3:0]:       misc_data = {16'd0, settle_q};
      ADDR_PHASE_INC[3:0]:    misc_data = {8'd0, phase_inc_q};
      ADDR_TRIM_SCALE[3:0]:   misc_data = {16'd0, trim_scale_q};
      ADDR_BG_STEP[3:0]:      misc_data = {8'd0, bg_step_q};
      ADDR_BG_DEAD[3:0]:      misc_data = {16'd0, dead_band_q};
      ADDR_FILL[3:0]:         misc_data = {16'd0, release_fill};
      ADDR_SOLVE_CYCLES[3:0]: misc_data = solve_cycles;
      ADDR_SOLVER_CELLS[3:0]: misc_data = 32'(SOLVER_CELLS);
      default:                misc_data = 32'd0;
    endcase
  end

  always_comb begin
    lane_data = 32'd0;
    case (page)
      PAGE_SHADOW: begin
        case (field)
          2'd0:    lane_data = {16'd0, shadow_offset[16*lane+:16]};
          2'd1:    lane_data = {16'd0, shadow_gain[16*lane+:16]};
          2'd2:    lane_data = {22'd0, shadow_trim[10*lane+:10]};
          default: lane_data = 32'd0;
        endcase
      end
      PAGE_ACTIVE: begin
        case (field)
          2'd0:    lane_data = {16'd0, active_offset[16*lane+:16]};
          2'd1:    lane_data = {16'd0, active_gain[16*lane+:16]};
          2'd2:    lane_data = {22'd0, active_trim[10*lane+:10]};
          default: lane_data = 32'd0;
        endcase
      end
      PAGE_CAL: begin
        case (field)
          2'd0:    lane_data = {16'd0, res_offset[16*lane+:16]};
          2'd1:    lane_data = {16'd0, res_gain[16*lane+:16]};
          2'd2:    lane_data = {16'd0, res_phase[16*lane+:16]};
          default: lane_data = {16'd0, res_amplitude[16*lane+:16]};
        endcase
      end
      PAGE_EST: begin
        case (field)
          2'd0:    lane_data = {16'd0, est_mean[16*lane+:16]};
          2'd1:    lane_data = {16'd0, est_mag[16*lane+:16]};
          2'd2:    lane_data = {16'd0, est_corr[16*lane+:16]};
          default: lane_data = 32'd0;
        endcase
      end
      default: begin
        lane_data = 32'd0;
      end
    endcase
  end

  logic        read_clk;
  logic        err_q;
  logic [31:0] rdata_q;

  clock_gate u_read_gate (
    .clk     (clk),
    .enable  (acc_start),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    err_q   <= access_error;
    rdata_q <= (acc_write || !reg_hit) ? 32'd0 : ((page == PAGE_MISC) ? misc_data : lane_data);
  end

  // A shadow write that lands while a coefficient swap is pending is refused by swap_ctrl in the same cycle,
  // so its error is added here rather than in the start cycle.
  assign acc_err   = err_q || (write_shadow && coef_swap_pending);
  assign acc_rdata = rdata_q;

endmodule
