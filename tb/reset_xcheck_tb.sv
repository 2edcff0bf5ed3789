`timescale 1ns/1ps

module reset_xcheck_tb;

  // TIMING
  localparam real CORE_HALF   = 0.470588;
  localparam real LANE_HALF   = 0.941176;
  localparam real CFG_HALF    = 4.0;
  localparam real RELEASE_END = 120.0;     // every reset has been released by then
  localparam real RUN_END     = 2500.0;
  localparam int  FRAME_WORDS = 16;        // the frame length after reset

  // CLOCKS
  // The lanes start at unrelated phases, as their banks do at power-up.
  logic       core_clk = 1'b0;
  logic [3:0] lane_clk = 4'b0000;
  logic       w_clk    = 1'b0;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(CFG_HALF) w_clk = ~w_clk;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    initial begin
      #(0.13 + 0.37 * lane);
      forever #(LANE_HALF) lane_clk[lane] = ~lane_clk[lane];
    end
  end

  // RESETS
  logic       core_rst_n = 1'b0;
  logic [3:0] lane_rst_n = 4'b0000;
  logic       w_rst_n    = 1'b0;

  initial begin
    #60 core_rst_n = 1'b1;
    #10 lane_rst_n[0] = 1'b1;
    #5 lane_rst_n[2] = 1'b1;
    #5 lane_rst_n[1] = 1'b1;
    #5 lane_rst_n[3] = 1'b1;
    #15 w_rst_n = 1'b1;
  end

  // LANE WORDS
  // Each lane sends a counting word with a frame marker every FRAME_WORDS
  // words, changed away from its own edge.
  logic [3:0][47:0] lane_data;
  logic [3:0]       lane_frame;
  int               word_count [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_words
    initial begin
      word_count[lane] = 0;
      lane_data[lane]  = '0;
      lane_frame[lane] = 1'b0;
      forever begin
        @(negedge lane_clk[lane]);
        lane_frame[lane] = (word_count[lane] % FRAME_WORDS) == 0;
        lane_data[lane]  = {4{12'(word_count[lane] * 4 + lane)}};
        word_count[lane] = word_count[lane] + 1;
      end
    end
  end

  // REGISTER PORT
  logic        w_req   = 1'b0;
  logic        w_write = 1'b0;
  logic [15:0] w_addr  = 16'h0000;
  logic [31:0] w_wdata = 32'h0000_0000;

  // DESIGN
  logic [9:0]   s_lane0_trim;
  logic [9:0]   s_lane1_trim;
  logic [9:0]   s_lane2_trim;
  logic [9:0]   s_lane3_trim;
  logic         s_tone_en;
  logic [127:0] n_data;
  logic         n_valid;
  logic         n_frame;
  logic         w_ack;
  logic         w_err;
  logic [31:0]  w_rdata;
  logic [15:0]  scan_out;

  kcal dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .s_lane0_clk   (lane_clk[0]),
    .s_lane1_clk   (lane_clk[1]),
    .s_lane2_clk   (lane_clk[2]),
    .s_lane3_clk   (lane_clk[3]),
    .s_lane0_rst_n (lane_rst_n[0]),
    .s_lane1_rst_n (lane_rst_n[1]),
    .s_lane2_rst_n (lane_rst_n[2]),
    .s_lane3_rst_n (lane_rst_n[3]),
    .s_lane0_data  (lane_data[0]),
    .s_lane1_data  (lane_data[1]),
    .s_lane2_data  (lane_data[2]),
    .s_lane3_data  (lane_data[3]),
    .s_lane0_frame (lane_frame[0]),
    .s_lane1_frame (lane_frame[1]),
    .s_lane2_frame (lane_frame[2]),
    .s_lane3_frame (lane_frame[3]),
    .s_lane0_trim  (s_lane0_trim),
    .s_lane1_trim  (s_lane1_trim),
    .s_lane2_trim  (s_lane2_trim),
    .s_lane3_trim  (s_lane3_trim),
    .s_tone_en     (s_tone_en),
    .n_data        (n_data),
    .n_valid       (n_valid),
    .n_frame       (n_frame),
    .w_clk         (w_clk),
    .w_rst_n       (w_rst_n),
    .w_req         (w_req),
    .w_write       (w_write),
    .w_addr        (w_addr),
    .w_wdata       (w_wdata),
    .w_ack         (w_ack),
    .w_err         (w_err),
    .w_rdata       (w_rdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // CONTROL OUTPUTS
  // n_data and w_rdata are data outputs and may hold unknown words while
  // their qualifiers are low.
  string       names [10] = '{"n_valid", "n_frame", "s_tone_en", "s_lane0_trim", "s_lane1_trim", "s_lane2_trim",
                              "s_lane3_trim", "w_ack", "w_err", "scan_out"};
  logic [57:0] fields [10];
  bit          reported [10];
  int          samples = 0;
  int          unknowns = 0;
  bit          valid_seen = 1'b0;

  always @(negedge core_clk) begin
    if ($realtime >= RELEASE_END) begin
      fields[0] = 58'(n_valid);
      fields[1] = 58'(n_frame);
      fields[2] = 58'(s_tone_en);
      fields[3] = 58'(s_lane0_trim);
      fields[4] = 58'(s_lane1_trim);
      fields[5] = 58'(s_lane2_trim);
      fields[6] = 58'(s_lane3_trim);
      fields[7] = 58'(w_ack);
      fields[8] = 58'(w_err);
      fields[9] = 58'(scan_out);
      samples = samples + 1;
      for (int i = 0; i < 10; i++) begin
        if ((^fields[i]) === 1'bx) begin
          unknowns = unknowns + 1;
          if (!reported[i]) begin
            reported[i] = 1'b1;
            $display("XCHECK unknown %s = %b at %0.3f ns", names[i], fields[i], $realtime);
          end
        end
      end
      if (n_valid === 1'b1 && !valid_seen) begin
        valid_seen = 1'b1;
        $display("XCHECK n_valid first high at %0.3f ns", $realtime);
      end
    end
  end

  // ONE REGISTER READ
  // A read of the ID register late in the run moves w_ack and w_err as well.
  initial begin
    #1500;
    @(negedge w_clk);
    w_addr = 16'h0000;
    w_req  = 1'b1;
    wait (w_ack === 1'b1);
    @(negedge w_clk);
    $display("XCHECK read ID %h, w_err %b at %0.3f ns", w_rdata, w_err, $realtime);
    w_req = 1'b0;
    wait (w_ack === 1'b0);
  end

  // VERDICT
  initial begin
    #(RUN_END);
    $display("XCHECK samples %0d from %0.1f ns to %0.1f ns, unknown samples %0d", samples, RELEASE_END, RUN_END,
             unknowns);
    if (samples > 0 && unknowns == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
