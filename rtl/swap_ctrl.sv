// Shadow and active coefficients, coefficient and table swaps, and the INL table write queue.
module swap_ctrl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         host_coef_wen,
  input  logic [1:0]   host_coef_lane,
  input  logic [1:0]   host_coef_field,
  input  logic [15:0]  host_coef_wdata,
  input  logic         cal_wen,
  input  logic [63:0]  cal_offset,
  input  logic [63:0]  cal_gain,
  input  logic [39:0]  cal_trim,
  input  logic [3:0]   cal_trim_clipped,
  output logic         cal_ack,
  input  logic [3:0]   est_wen,
  input  logic [63:0]  est_offset,
  input  logic [63:0]  est_gain,
  input  logic [39:0]  est_trim,
  input  logic [3:0]   est_trim_clipped,
  input  logic         host_coef_swap,
  input  logic         est_swap_req,
  input  logic         host_table_swap,
  input  logic         tbl_req,
  input  logic [2:0]   tbl_slot,
  input  logic [6:0]   tbl_addr,
  input  logic [31:0]  tbl_data,
  output logic         tbl_ack,
  input  logic         frame_in,
  input  logic         valid_in,
  output logic [7:0]   coef_commit,
  output logic [127:0] commit_offset,
  output logic [127:0] commit_gain,
  output logic [7:0]   table_flip,
  output logic [7:0]   tbl_wen,
  output logic [6:0]   tbl_waddr,
  output logic [31:0]  tbl_wdata,
  output logic         tbl_whalf,
  output logic [63:0]  shadow_offset,
  output logic [63:0]  shadow_gain,
  output logic [39:0]  shadow_trim,
  output logic [3:0]   clipped_trim_write,
  output logic [63:0]  active_offset,
  output logic [63:0]  active_gain,
  output logic [39:0]  active_trim,
  output logic [39:0]  trim_out,
  output logic         coef_swap_pending,
  output logic         table_swap_pending,
  output logic         table_half
);

  localparam logic [15:0] GAIN_ONE     = 16'd16384;
  localparam logic [1:0]  FIELD_OFFSET = 2'd0;
  localparam logic [1:0]  FIELD_GAIN   = 2'd1;
  localparam logic [1:0]  FIELD_TRIM   = 2'd2;

  // SHADOW LOCK
  // The shadow set is locked from the cycle after a swap request is registered until the commit token has
  // passed the slots' coefficient registers, one cycle after the boundary. The lock is a register, so the
  // write selects below see it straight from a flop.
  logic coef_lock;
  logic coef_request;
  logic cal_take;
  logic est_take;

  // SHADOW WRITE SELECT
  // One source writes a lane in a cycle: host over calibration over estimator. While the set is locked, a
  // host write is refused, an estimator write is dropped whole, and the calibration write waits.
  logic [3:0] host_hit;
  logic [3:0] est_hit;

  assign cal_take = cal_wen && !coef_lock;
  assign est_take = !coef_lock;

  // The acknowledge is registered. The sequencer drops its write a cycle after the take, when the lock that
  // the take has set already refuses it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cal_ack <= 1'b0;
    end else begin
      cal_ack <= cal_take;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      host_hit[lane] = host_coef_wen && (host_coef_lane == 2'(lane)) && (host_coef_field != 2'd3) && !coef_lock;
      est_hit[lane]  = est_wen[lane] && est_take;
    end
  end

  // SHADOW SET
  logic [3:0][15:0] shadow_offset_q;
  logic [3:0][15:0] shadow_gain_q;
  logic [3:0][9:0]  shadow_trim_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_offset_q <= '0;
      shadow_gain_q   <= {4{GAIN_ONE}};
      shadow_trim_q   <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (host_hit[lane]) begin
          if (host_coef_field == FIELD_OFFSET) begin
            shadow_offset_q[lane] <= host_coef_wdata;
          end
          if (host_coef_field == FIELD_GAIN) begin
            shadow_gain_q[lane] <= host_coef_wdata;
          end
          if (host_coef_field == FIELD_TRIM) begin
            shadow_trim_q[lane] <= host_coef_wdata[9:0];
          end
        end else if (cal_take) begin
          shadow_offset_q[lane] <= cal_offset[16*lane+:16];
          shadow_gain_q[lane]   <= cal_gain[16*lane+:16];
          shadow_trim_q[lane]   <= cal_trim[10*lane+:10];
        end else if (est_hit[lane]) begin
          shadow_offset_q[lane] <= est_offset[16*lane+:16];
          shadow_gain_q[lane]   <= est_gain[16*lane+:16];
          shadow_trim_q[lane]   <= est_trim[10*lane+:10];
        end
      end
    end
  end

  assign shadow_offset = shadow_offset_q;
  assign shadow_gain   = shadow_gain_q;
  assign shadow_trim   = shadow_trim_q;

  // CLIPPED TRIM WRITES
  // Built from the same selects as the shadow trim above, so a write that the host or the lock drops reports
  // no clip.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (host_hit[lane]) begin
        clipped_trim_write[lane] = 1'b0;
      end else if (cal_take) begin
        clipped_trim_write[lane] = cal_trim_clipped[lane];
      end else begin
        clipped_trim_write[lane] = est_hit[lane] && est_trim_clipped[lane];
      end
    end
  end

  // COEFFICIENT SWAP
  // The pending flag is kept once per slot, and each copy issues that slot's token, so no net fans out to
  // every slot and register. Slot N's copy also loads lane N's active offset and trim, and slot N+4's loads
  // its gain. A request in the cycle of a boundary waits for the next one, because that commit copies the
  // shadow set as it was before the same cycle's writes.
  logic       boundary;
  logic [7:0] coef_wait;
  logic [7:0] coef_issue;

  assign coef_request = host_coef_swap || cal_take || (est_swap_req && est_take);
  assign boundary     = frame_in && valid_in;
  assign coef_issue   = coef_wait & {8{boundary}};

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_wait <= '0;
    end else begin
      coef_wait <= (coef_wait & ~coef_issue) | {8{coef_request}};
    end
  end

  // The lock follows the pending flag and holds one cycle more after the commit. Since the commit clears
  // only a pending flag, the pending flag or a new request is exactly the next lock.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_lock <= 1'b0;
    end else begin
      coef_lock <= coef_wait[0] || coef_request;
    end
  end

  assign coef_commit       = coef_issue;
  assign coef_swap_pending = coef_lock;

  // ACTIVE SET
  // The active set is also the commit set that the slots copy as their tokens pass, and its trims drive the
  // trim outputs.
  logic [3:0][15:0] active_offset_q;
  logic [3:0][15:0] active_gain_q;
  logic [3:0][9:0]  active_trim_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_offset_q <= '0;
      active_gain_q   <= {4{GAIN_ONE}};
      active_trim_q   <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (coef_issue[lane]) begin
          active_offset_q[lane] <= shadow_offset_q[lane];
          active_trim_q[lane]   <= shadow_trim_q[lane];
        end
        if (coef_issue[lane+4]) begin
          active_gain_q[lane] <= shadow_gain_q[lane];
        end
      end
    end
  end

  assign active_offset = active_offset_q;
  assign active_gain   = active_gain_q;
  assign active_trim   = active_trim_q;
  assign trim_out      = active_trim_q;

  for (genvar slot = 0; slot < 8; slot++) begin : g_commit
    assign commit_offset[16*slot+:16] = active_offset_q[slot%4];
    assign commit_gain[16*slot+:16]   = active_gain_q[slot%4];
  end

  // TABLE SWAP AND WRITE PORT
  // The write port register is the whole write queue. The handshake admits one write in two cycles and the
  // port writes one every cycle, so a deeper queue would never fill.
  logic [7:0]  table_wait;
  logic [7:0]  table_issue;
  logic        table_drained;
  logic [1:0]  hold_count;
  logic        table_half_q;
  logic        accept;
  logic        armed;
  logic        ack_q;
  logic [7:0]  write_enable_q;
  logic [6:0]  write_addr_q;
  logic [31:0] write_data_q;

  assign table_swap_pending = table_wait[0] || (hold_count != 2'd0);
  assign table_half         = table_half_q;
  assign accept             = tbl_req && armed && !table_swap_pending;

  // A request is taken once, and the next one only after tbl_req has been low for a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed          <= 1'b1;
      ack_q          <= 1'b0;
      write_enable_q <= '0;
    end else begin
      if (!tbl_req) begin
        armed <= 1'b1;
      end else if (accept) begin
        armed <= 1'b0;
      end
      ack_q          <= accept;
      write_enable_q <= accept ? (8'b1 << tbl_slot) : 8'h00;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      write_addr_q <= tbl_addr;
      write_data_q <= tbl_data;
    end
  end

  assign tbl_ack = ack_q;

  // Writes never meet a flip, so the shadow half can follow the select directly.
  assign tbl_wen   = write_enable_q;
  assign tbl_waddr = write_addr_q;
  assign tbl_wdata = write_data_q;
  assign tbl_whalf = ~table_half_q;

  // The flip waits for an idle write port, then for the boundary. Like the commit, the pending flag is kept
  // once per slot. New writes stay held for two more cycles, until the flipped sample has passed the table
  // read in every slot.
  assign table_drained = (write_enable_q == 8'h00);
  assign table_issue   = table_wait & {8{table_drained && boundary}};

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_wait <= '0;
    end else begin
      table_wait <= (table_wait & ~table_issue) | {8{host_table_swap}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count   <= '0;
      table_half_q <= 1'b0;
    end else begin
      if (table_issue[0]) begin
        hold_count <= 2'd2;
      end else if (hold_count != 2'd0) begin
        hold_count <= hold_count - 2'd1;
      end
      if (table_issue[0]) begin
        table_half_q <= ~table_half_q;
      end
    end
  end

  assign table_flip = table_issue;

endmodule
