// Offset, gain and INL correction of one sample slot in seven pipeline stages.
module slot_correct #(
  parameter int SLOT = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] x,
  input  logic        x_valid,
  input  logic        x_frame,
  input  logic        coef_commit,
  input  logic [15:0] commit_offset,
  input  logic [15:0] commit_gain,
  input  logic        table_flip,
  input  logic        inl_enable,
  input  logic        tbl_wen,
  input  logic [6:0]  tbl_waddr,
  input  logic [31:0] tbl_wdata,
  input  logic        tbl_whalf,
  output logic [15:0] y,
  output logic        y_valid,
  output logic        y_frame
);

  localparam logic [15:0] GAIN_ONE = 16'd16384;

  // CONTROL PIPELINE
  logic [7:1] valid_q;
  logic [7:1] frame_q;
  logic [3:1] inl_on_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q  <= '0;
      frame_q  <= '0;
      inl_on_q <= '0;
    end else begin
      valid_q  <= {valid_q[6:1], x_valid};
      frame_q  <= {frame_q[6:1], x_frame};
      inl_on_q <= {inl_on_q[2:1], inl_enable};
    end
  end

  assign y_valid = valid_q[7];
  assign y_frame = frame_q[7];

  // SWAP TOKENS AND HALF SELECT
  // Every slot keeps its own token and select copies, so all slots switch on the same sample. The keep
  // attribute sits on the process because synthesis merges equal registers that carry it only on the wire.
  // The commit token is doubled to split the offset select from the load enables.
  logic commit_s1;
  logic commit_load_s1;
  logic half_s1;
  logic half_s2;
  logic half_s3;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_s1      <= 1'b0;
      commit_load_s1 <= 1'b0;
      half_s1        <= 1'b0;
      half_s2        <= 1'b0;
      half_s3        <= 1'b0;
    end else begin
      commit_s1      <= coef_commit;
      commit_load_s1 <= coef_commit;
      half_s1        <= half_s1 ^ table_flip;
      half_s2        <= half_s1;
      half_s3        <= half_s2;
    end
  end

  // ACTIVE COEFFICIENTS
  // Both copies load as the token's sample enters stage 2. The offset is used in stage 2 itself, so that
  // sample takes commit_offset directly, which swap_ctrl has loaded one cycle after the token. The gain is
  // kept as nine radix-4 Booth digits (one, two and negate flags), which keeps the encoder out of stage 3.
  function automatic logic [26:0] booth_recode(input logic [15:0] gain);
    logic [18:0] bits;
    logic [8:0]  one;
    logic [8:0]  two;
    logic [8:0]  neg;
    bits = {2'b00, gain, 1'b0};
    for (int i = 0; i < 9; i++) begin
      one[i] = bits[2*i+1] ^ bits[2*i];
      two[i] = (bits[2*i+2] && !bits[2*i+1] && !bits[2*i]) || (!bits[2*i+2] && bits[2*i+1] && bits[2*i]);
      neg[i] = bits[2*i+2];
    end
    return {neg, two, one};
  endfunction

  localparam logic [26:0] GAIN_ONE_DIGITS = booth_recode(GAIN_ONE);

  logic [15:0] offset_active;
  logic [26:0] gain_digits;
  logic [15:0] offset_used;

  assign offset_used = commit_s1 ? commit_offset : offset_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_active <= '0;
      gain_digits   <= GAIN_ONE_DIGITS;
    end else if (commit_load_s1) begin
      offset_active <= commit_offset;
      gain_digits   <= booth_recode(commit_gain);
    end
  end

  // STAGE 1: OFFSET-BINARY CODE
  logic [11:0] code_s1;

  always_ff @(posedge clk) begin
    code_s1 <= {~x[11], x[10:0]};
  end

  // STAGE 2: TABLE READ AND OFFSET SUBTRACT
  logic signed [11:0] sample_s1;
  logic signed [16:0] diff_next;
  logic signed [16:0] diff_s2;
  logic [4:0]         frac_s2;
  logic [63:0]        table_word;

  inl_table u_table (
    .clk   (clk),
    .raddr (code_s1[11:5]),
    .ren   (valid_q[1]),
    .rdata (table_word),
    .wen   (tbl_wen),
    .waddr (tbl_waddr),
    .wdata (tbl_wdata),
    .whalf (tbl_whalf)
  );

  assign sample_s1 = {~code_s1[11], code_s1[10:0]};
  assign diff_next = {sample_s1[11], sample_s1, 4'b0000} - {offset_used[15], offset_used};

  always_ff @(posedge clk) begin
    diff_s2 <= diff_next;
    frac_s2 <= code_s1[4:0];
  end

  // STAGE 3: GAIN PARTIAL PRODUCTS, TABLE DATA REGISTER
  // Nine Booth rows are reduced to sum and carry, and the carry-propagate add is left to the next stage.
  // A negated row is only inverted, and its +1 goes into the free low bits of the last row.
  function automatic logic [32:0] csa_sum(input logic [32:0] a, input logic [32:0] b, input logic [32:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [32:0] csa_carry(input logic [32:0] a, input logic [32:0] b, input logic [32:0] c);
    return {(a[31:0] & b[31:0]) | (a[31:0] & c[31:0]) | (b[31:0] & c[31:0]), 1'b0};
  endfunction

  logic [8:0]         digit_one;
  logic [8:0]         digit_two;
  logic [8:0]         digit_neg;
  logic [8:0][32:0]   row;
  logic [32:0]        row_correction;
  logic [5:0][32:0]   level_one;
  logic [3:0][32:0]   level_two;
  logic [2:0][32:0]   level_three;
  logic [1:0][32:0]   level_four;
  logic [32:0]        product_sum_s3;
  logic [32:0]        product_carry_s3;
  logic [63:0]        word_s3;
  logic [4:0]         frac_s3;

  assign digit_one = gain_digits[8:0];
  assign digit_two = gain_digits[17:9];
  assign digit_neg = gain_digits[26:18];

  for (genvar i = 0; i < 9; i++) begin : g_row
    logic [17:0] magnitude;
    assign magnitude = ({18{digit_one[i]}} & {diff_s2[16], diff_s2}) | ({18{digit_two[i]}} & {diff_s2, 1'b0});
    assign row[i]    = 33'($signed(magnitude ^ {18{digit_neg[i]}})) << (2 * i);
  end

  always_comb begin
    row_correction = '0;
    for (int i = 0; i < 8; i++) begin
      row_correction[2*i] = digit_neg[i];
    end
  end

  assign level_one[0]   = csa_sum(row[0], row[1], row[2]);
  assign level_one[1]   = csa_carry(row[0], row[1], row[2]);
  assign level_one[2]   = csa_sum(row[3], row[4], row[5]);
  assign level_one[3]   = csa_carry(row[3], row[4], row[5]);
  assign level_one[4]   = csa_sum(row[6], row[7], row[8] | row_correction);
  assign level_one[5]   = csa_carry(row[6], row[7], row[8] | row_correction);
  assign level_two[0]   = csa_sum(level_one[0], level_one[1], level_one[2]);
  assign level_two[1]   = csa_carry(level_one[0], level_one[1], level_one[2]);
  assign level_two[2]   = csa_sum(level_one[3], level_one[4], level_one[5]);
  assign level_two[3]   = csa_carry(level_one[3], level_one[4], level_one[5]);
  assign level_three[0] = csa_sum(level_two[0], level_two[1], level_two[2]);
  assign level_three[1] = csa_carry(level_two[0], level_two[1], level_two[2]);
  assign level_three[2] = level_two[3];
  assign level_four[0]  = csa_sum(level_three[0], level_three[1], level_three[2]);
  assign level_four[1]  = csa_carry(level_three[0], level_three[1], level_three[2]);

  always_ff @(posedge clk) begin
    product_sum_s3   <= level_four[0];
    product_carry_s3 <= level_four[1];
    word_s3          <= table_word;
    frac_s3          <= frac_s2;
  end

  // STAGE 4: GAIN PRODUCT ADD, HALF SELECT
  // A sample that entered with inl_enable low takes a zero table entry.
  logic [32:0]        product;
  logic               select_high;
  logic               select_low;
  logic signed [18:0] gained_s4;
  logic [31:0]        entry_s4;
  logic [26:0]        frac_digits;
  logic [2:0]         frac_one_s4;
  logic [2:0]         frac_two_s4;
  logic [2:0]         frac_neg_s4;

  assign product     = product_sum_s3 + product_carry_s3;
  assign frac_digits = booth_recode({11'd0, frac_s3});
  assign select_high = inl_on_q[3] && half_s3;
  assign select_low  = inl_on_q[3] && !half_s3;

  always_ff @(posedge clk) begin
    gained_s4   <= product[32:14];
    entry_s4    <= ({32{select_high}} & word_s3[63:32]) | ({32{select_low}} & word_s3[31:0]);
    frac_one_s4 <= frac_digits[2:0];
    frac_two_s4 <= frac_digits[11:9];
    frac_neg_s4 <= frac_digits[20:18];
  end

  // STAGE 5: SLOPE PRODUCT AND SUM IN CARRY-SAVE FORM
  // The sum is formed at 32 times its scale, so that one final shift gives the floor of the slope term.
  // The fraction is positive and below 32, so three Booth rows cover it, with the +1 of a negated row
  // in the free low bits of the last one.
  logic signed [15:0] slope;
  logic [32:0]        term_correction;
  logic [4:0][32:0]   term;
  logic [3:0][32:0]   term_level_one;
  logic [2:0][32:0]   term_level_two;
  logic [1:0][32:0]   term_level_three;
  logic [24:0]        term_sum_s5;
  logic [24:0]        term_carry_s5;

  assign slope = entry_s4[31:16];

  for (genvar i = 0; i < 3; i++) begin : g_term
    logic [16:0] magnitude;
    assign magnitude = ({17{frac_one_s4[i]}} & {slope[15], slope}) | ({17{frac_two_s4[i]}} & {slope, 1'b0});
    assign term[i]   = 33'($signed(magnitude ^ {17{frac_neg_s4[i]}})) << (2 * i);
  end

  assign term_correction = {30'd0, frac_neg_s4[1], 1'b0, frac_neg_s4[0]};
  assign term[3]         = {28'($signed(entry_s4[15:0])), 5'b00000};
  assign term[4]         = {28'(gained_s4), 5'b00000};

  assign term_level_one[0]   = csa_sum(term[0], term[1], term[2] | term_correction);
  assign term_level_one[1]   = csa_carry(term[0], term[1], term[2] | term_correction);
  assign term_level_one[2]   = term[3];
  assign term_level_one[3]   = term[4];
  assign term_level_two[0]   = csa_sum(term_level_one[0], term_level_one[1], term_level_one[2]);
  assign term_level_two[1]   = csa_carry(term_level_one[0], term_level_one[1], term_level_one[2]);
  assign term_level_two[2]   = term_level_one[3];
  assign term_level_three[0] = csa_sum(term_level_two[0], term_level_two[1], term_level_two[2]);
  assign term_level_three[1] = csa_carry(term_level_two[0], term_level_two[1], term_level_two[2]);

  always_ff @(posedge clk) begin
    term_sum_s5   <= term_level_three[0][24:0];
    term_carry_s5 <= term_level_three[1][24:0];
  end

  // STAGE 6: SUM
  logic [24:0]        total;
  logic signed [19:0] sum_s6;

  assign total = term_sum_s5 + term_carry_s5;

  always_ff @(posedge clk) begin
    sum_s6 <= total[24:5];
  end

  // STAGE 7: SATURATE
  logic        in_range;
  logic [15:0] y_next;

  assign in_range = (sum_s6[19:15] == 5'b00000) || (sum_s6[19:15] == 5'b11111);
  assign y_next   = in_range ? sum_s6[15:0] : (sum_s6[19] ? 16'h8000 : 16'h7fff);

  always_ff @(posedge clk) begin
    y <= y_next;
  end

endmodule
