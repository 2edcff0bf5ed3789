// Background offset, gain and sampling-phase estimator of one lane.
module estimator #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [15:0]  sample_a,
  input  logic [15:0]  sample_a_prev,
  input  logic [15:0]  sample_a_next,
  input  logic [15:0]  sample_b,
  input  logic [15:0]  sample_b_prev,
  input  logic [15:0]  sample_b_next,
  input  logic         y_valid,
  input  logic         y_frame,
  input  logic [3:0]   block_log2,
  input  logic         bg_enable,
  input  logic [15:0]  dead_band,
  input  logic [7:0]   step_offset,
  input  logic [7:0]   step_gain,
  input  logic [7:0]   step_trim,
  input  logic [15:0]  active_offset,
  input  logic [15:0]  active_gain,
  input  logic [9:0]   active_trim,
  input  logic [15:0]  reference_mag,
  input  logic [16:0]  reference_corr,
  output logic [15:0]  block_mag,
  output logic [16:0]  block_corr,
  output logic         shadow_wen,
  output logic [15:0]  shadow_offset,
  output logic [15:0]  shadow_gain,
  output logic [9:0]   shadow_trim,
  output logic         shadow_trim_clipped,
  output logic         swap_req,
  output logic [15:0]  status_mean,
  output logic [15:0]  status_mag,
  output logic [15:0]  status_corr
);

  // WORD REGISTERS
  // The lane's samples sit in slots LANE and LANE + 4, and their neighbours are the adjacent ADC samples. For
  // lane 0 the neighbour before slot 0 is slot 7 of the previous output word, and for lane 3 the neighbour after
  // slot 7 is slot 0 of the next word. Word c-1 is processed while word c is at the inputs.
  logic [15:0] word_a;
  logic [15:0] word_a_next;
  logic [15:0] word_b;
  logic [15:0] word_b_prev;
  logic [15:0] delay_a_prev;
  logic [15:0] word_a_prev;
  logic [15:0] word_b_next;
  logic [1:0]  valid_q;
  logic        frame_word;
  logic        a_positive;
  logic        a_negative;
  logic        b_positive;
  logic        b_negative;

  always_ff @(posedge clk) begin
    word_a       <= sample_a;
    word_a_next  <= sample_a_next;
    word_b       <= sample_b;
    word_b_prev  <= sample_b_prev;
    delay_a_prev <= sample_a_prev;
    a_positive   <= !sample_a[15] && (sample_a != 16'd0);
    a_negative   <= sample_a[15];
    b_positive   <= !sample_b[15] && (sample_b != 16'd0);
    b_negative   <= sample_b[15];
  end

  if (LANE == 0) begin : g_prev_word
    logic [15:0] older_a_prev;

    always_ff @(posedge clk) begin
      older_a_prev <= delay_a_prev;
    end

    assign word_a_prev = older_a_prev;
  end else begin : g_same_word_prev
    assign word_a_prev = delay_a_prev;
  end

  if (LANE == 3) begin : g_next_word
    assign word_b_next = sample_b_next;
  end else begin : g_same_word_next
    logic [15:0] delay_b_next;

    always_ff @(posedge clk) begin
      delay_b_next <= sample_b_next;
    end

    assign word_b_next = delay_b_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q    <= '0;
      frame_word <= 1'b0;
    end else begin
      valid_q    <= {valid_q[0], y_valid};
      frame_word <= y_frame;
    end
  end

  // BLOCK CONTROL
  // A block is 2^(B-1) consecutive valid words, since the lane has two samples in every word. The first block
  // starts on a frame word and later ones follow without a gap. A word whose neighbour words are not valid
  // ends the block early, and its partial sums are dropped.
  logic        word_ok;
  logic        running;
  logic [12:0] word_count;
  logic [12:0] last_count;
  logic [3:0]  block_b;
  logic        block_first;
  logic        block_last;
  logic        take_word;

  assign word_ok     = y_valid && (&valid_q);
  assign take_word   = word_ok && (running || frame_word);
  assign block_first = take_word && (!running || (word_count == 13'd0));
  assign block_last  = take_word && running && (word_count == last_count);

  always_comb begin
    last_count = 13'd0;
    for (int b = 6; b <= 14; b++) begin
      if (block_b == 4'(b)) begin
        last_count = 13'((1 << (b - 1)) - 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running    <= 1'b0;
      word_count <= '0;
      block_b    <= 4'd10;
    end else begin
      if (!word_ok) begin
        running <= 1'b0;
      end else if (frame_word) begin
        running <= 1'b1;
      end
      if (!take_word || block_last) begin
        word_count <= '0;
      end else begin
        word_count <= word_count + 13'd1;
      end
      if (!running || block_last) begin
        block_b <= block_log2;
      end
    end
  end

  // SAMPLE TERMS
  // |a| + |b| is formed as (a ^ sa) + (b ^ sb) + sa + sb. The slope next - prev is taken here without its
  // sign, which the next stage applies as an inversion and a carry-in.
  logic        [15:0] folded_a;
  logic        [15:0] folded_b;
  logic signed [16:0] term_sum;
  logic        [16:0] term_abs;
  logic signed [16:0] term_slope_a;
  logic signed [16:0] term_slope_b;
  logic               term_negative_a;
  logic               term_negative_b;
  logic               term_live_a;
  logic               term_live_b;
  logic               term_valid;
  logic               term_first;
  logic               term_last;
  logic [3:0]         term_b;

  assign folded_a = word_a ^ {16{word_a[15]}};
  assign folded_b = word_b ^ {16{word_b[15]}};

  always_ff @(posedge clk) begin
    term_sum        <= 17'(signed'(word_a)) + 17'(signed'(word_b));
    term_abs        <= 17'(folded_a) + 17'(folded_b) + 17'(word_a[15]) + 17'(word_b[15]);
    term_slope_a    <= 17'(signed'(word_a_next)) - 17'(signed'(word_a_prev));
    term_slope_b    <= 17'(signed'(word_b_next)) - 17'(signed'(word_b_prev));
    term_negative_a <= a_negative;
    term_negative_b <= b_negative;
    term_live_a     <= a_positive || a_negative;
    term_live_b     <= b_positive || b_negative;
    term_b          <= block_b;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_first <= 1'b0;
      term_last  <= 1'b0;
    end else begin
      term_valid <= take_word;
      term_first <= block_first;
      term_last  <= block_last;
    end
  end

  // SLOPE SUM
  // The slope terms take one more stage than the others, so the correlation closes one cycle after the sums.
  logic signed [16:0] signed_slope_a;
  logic signed [16:0] signed_slope_b;
  logic signed [17:0] slope_sum;
  logic               slope_carry;
  logic               slope_valid;
  logic               slope_first;
  logic               slope_last;
  logic [3:0]         slope_b;

  assign signed_slope_a = (term_slope_a ^ {17{term_negative_a}}) & {17{term_live_a}};
  assign signed_slope_b = (term_slope_b ^ {17{term_negative_b}}) & {17{term_live_b}};

  always_ff @(posedge clk) begin
    slope_sum   <= 18'(signed_slope_a) + 18'(signed_slope_b) + 18'(term_negative_a);
    slope_carry <= term_negative_b;
    slope_b     <= term_b;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slope_valid <= 1'b0;
      slope_first <= 1'b0;
      slope_last  <= 1'b0;
    end else begin
      slope_valid <= term_valid;
      slope_first <= term_first;
      slope_last  <= term_last;
    end
  end

  // ACCUMULATORS
  logic signed [29:0] acc_sum;
  logic        [29:0] acc_abs;
  logic signed [30:0] acc_corr;
  logic               acc_last;
  logic               corr_last;
  logic [3:0]         acc_b;
  logic [3:0]         corr_b;

  always_ff @(posedge clk) begin
    if (term_valid) begin
      if (term_first) begin
        acc_sum <= 30'(term_sum);
        acc_abs <= 30'(term_abs);
      end else begin
        acc_sum <= acc_sum + 30'(term_sum);
        acc_abs <= acc_abs + 30'(term_abs);
      end
    end
    if (slope_valid) begin
      if (slope_first) begin
        acc_corr <= 31'(slope_sum) + 31'(slope_carry);
      end else begin
        acc_corr <= acc_corr + 31'(slope_sum) + 31'(slope_carry);
      end
    end
    acc_b  <= term_b;
    corr_b <= slope_b;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_last  <= 1'b0;
      corr_last <= 1'b0;
    end else begin
      acc_last  <= term_valid && term_last;
      corr_last <= slope_valid && slope_last;
    end
  end

  // BLOCK RESULTS
  // The shift by B is a floor, so the result is a slice of the sum.
  logic [15:0]        mean_next;
  logic [15:0]        mag_next;
  logic [16:0]        corr_next;
  logic [15:0]        mean_q;
  logic [15:0]        mag_q;
  logic signed [16:0] corr_q;
  logic               result_valid;

  always_comb begin
    mean_next = acc_sum[15:0];
    mag_next  = acc_abs[15:0];
    corr_next = acc_corr[16:0];
    for (int b = 6; b <= 14; b++) begin
      if (acc_b == 4'(b)) begin
        mean_next = acc_sum[b+:16];
        mag_next  = acc_abs[b+:16];
      end
      if (corr_b == 4'(b)) begin
        corr_next = acc_corr[b+:17];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mean_q       <= '0;
      mag_q        <= '0;
      corr_q       <= '0;
      result_valid <= 1'b0;
    end else begin
      result_valid <= corr_last;
      if (acc_last) begin
        mean_q <= mean_next;
        mag_q  <= mag_next;
      end
      if (corr_last) begin
        corr_q <= corr_next;
      end
    end
  end

  assign block_mag   = mag_q;
  assign block_corr  = corr_q;
  assign status_mean = mean_q;
  assign status_mag  = mag_q;
  assign status_corr = (corr_q[16] == corr_q[15]) ? corr_q[15:0] : {corr_q[16], {15{!corr_q[16]}}};

  // LANE COMPARISON
  // Lane 0 is the reference for gain and trim. Its own offset still steps, because the offset has an absolute
  // target. The differences are kept one bit wider than the operands, so nothing wraps.
  logic signed [16:0] mag_diff;
  logic signed [17:0] corr_diff;
  logic signed [16:0] mag_diff_q;
  logic signed [17:0] corr_diff_q;
  logic               diff_valid;

  assign mag_diff  = signed'({1'b0, mag_q}) - signed'({1'b0, reference_mag});
  assign corr_diff = 18'(corr_q) - 18'(signed'(reference_corr));

  always_ff @(posedge clk) begin
    mag_diff_q  <= mag_diff;
    corr_diff_q <= corr_diff;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      diff_valid <= 1'b0;
    end else begin
      diff_valid <= result_valid;
    end
  end

  // STEP DECISIONS
  localparam bit REFERENCE = (LANE == 0);

  logic signed [17:0] dead;
  logic               offset_up;
  logic               offset_down;
  logic               gain_up;
  logic               gain_down;
  logic               trim_up;
  logic               trim_down;
  logic               decide_valid;

  assign dead = signed'({2'b00, dead_band});

  always_ff @(posedge clk) begin
    offset_up   <= 18'(signed'(mean_q)) > dead;
    offset_down <= 18'(signed'(mean_q)) < -dead;
    gain_down   <= !REFERENCE && (18'(mag_diff_q) > dead);
    gain_up     <= !REFERENCE && (18'(mag_diff_q) < -dead);
    trim_down   <= !REFERENCE && (corr_diff_q > dead);
    trim_up     <= !REFERENCE && (corr_diff_q < -dead);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= diff_valid && bg_enable;
    end
  end

  // SHADOW UPDATE
  // Shadow = active + step, saturated to the range of each field.
  logic signed [16:0] offset_sum;
  logic signed [17:0] gain_sum;
  logic signed [11:0] trim_sum;
  logic [15:0]        offset_next;
  logic [15:0]        gain_next;
  logic [9:0]         trim_next;
  logic               trim_clipped;
  logic               any_step;

  always_comb begin
    offset_sum = 17'(signed'(active_offset));
    if (offset_up) begin
      offset_sum = 17'(signed'(active_offset)) + 17'(step_offset);
    end else if (offset_down) begin
      offset_sum = 17'(signed'(active_offset)) - 17'(step_offset);
    end
    gain_sum = signed'({2'b00, active_gain});
    if (gain_up) begin
      gain_sum = signed'({2'b00, active_gain}) + 18'(step_gain);
    end else if (gain_down) begin
      gain_sum = signed'({2'b00, active_gain}) - 18'(step_gain);
    end
    trim_sum = 12'(signed'(active_trim));
    if (trim_up) begin
      trim_sum = 12'(signed'(active_trim)) + 12'(step_trim);
    end else if (trim_down) begin
      trim_sum = 12'(signed'(active_trim)) - 12'(step_trim);
    end
  end

  always_comb begin
    offset_next = offset_sum[15:0];
    if (offset_sum[16] != offset_sum[15]) begin
      offset_next = {offset_sum[16], {15{!offset_sum[16]}}};
    end
    gain_next = gain_sum[15:0];
    if (gain_sum[17]) begin
      gain_next = 16'h0000;
    end else if (gain_sum[16]) begin
      gain_next = 16'hFFFF;
    end
    trim_next = trim_sum[9:0];
    if ((trim_sum[11:9] != 3'b000) && (trim_sum[11:9] != 3'b111)) begin
      trim_next = {trim_sum[11], {9{!trim_sum[11]}}};
    end
  end

  assign trim_clipped = (trim_sum[11:9] != 3'b000) && (trim_sum[11:9] != 3'b111);

  assign any_step = (offset_up || offset_down) && (step_offset != 8'd0)
                    || (gain_up || gain_down) && (step_gain != 8'd0)
                    || (trim_up || trim_down) && (step_trim != 8'd0);

  always_ff @(posedge clk) begin
    shadow_offset <= offset_next;
    shadow_gain   <= gain_next;
    shadow_trim   <= trim_next;
  end

  always_ff @(posedge clk) begin
    shadow_trim_clipped <= trim_clipped;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_wen <= 1'b0;
      swap_req   <= 1'b0;
    end else begin
      shadow_wen <= decide_valid;
      swap_req   <= decide_valid && any_step;
    end
  end

endmodule
