`timescale 1ns/1ps

module kcal_tb;

  // PARAMETERS
  localparam real CFG_PERIOD    = 8.0;
  localparam real LAUNCH_DELAY  = 0.45;      // lane data changes this long after the lane edge
  localparam int  HIST          = 1024;      // lane words kept per lane
  localparam int  FRAME_MAX     = 256;       // output words buffered per frame
  localparam int  SETS_MAX      = 64;
  localparam int  MODE_OFF      = 0;
  localparam int  MODE_EXACT    = 1;
  localparam int  MODE_DECODE   = 2;
  localparam int  STIM_RANDOM   = 0;
  localparam int  STIM_VECTOR   = 1;
  localparam int  STIM_CALTONE  = 2;
  localparam int  STIM_MULTITONE = 3;
  localparam int  TONES         = 16;
  localparam int  EXPECTED_SOLVER_CELLS = 3;  // the design's default build
  localparam int  CORRECTION_SAMPLES = 512;
  localparam int  CORRECTION_TABLE   = 16;
  localparam int  CORRECTION_DATA    = 1040;
  localparam logic [31:0] ID_VALUE   = 32'h4B430101;  // release 1.1
  localparam logic [31:0] CLIP_BITS  = 32'h00003C00;  // EVENTS[13:10], trim clipped in lane N's shadow set

  // REGISTER ADDRESSES
  localparam logic [15:0] A_ID           = 16'h0000;
  localparam logic [15:0] A_CTRL         = 16'h0001;
  localparam logic [15:0] A_COMMAND      = 16'h0002;
  localparam logic [15:0] A_STATUS       = 16'h0003;
  localparam logic [15:0] A_EVENTS       = 16'h0004;
  localparam logic [15:0] A_SETTLE       = 16'h0005;
  localparam logic [15:0] A_PHASE_INC    = 16'h0006;
  localparam logic [15:0] A_TRIM_SCALE   = 16'h0007;
  localparam logic [15:0] A_BG_STEP      = 16'h0008;
  localparam logic [15:0] A_BG_DEAD      = 16'h0009;
  localparam logic [15:0] A_FILL         = 16'h000A;
  localparam logic [15:0] A_SOLVE_CYCLES = 16'h000B;
  localparam logic [15:0] A_SOLVER_CELLS = 16'h000C;
  localparam logic [15:0] A_SHADOW       = 16'h0010;
  localparam logic [15:0] A_ACTIVE       = 16'h0020;
  localparam logic [15:0] A_CAL          = 16'h0030;
  localparam logic [15:0] A_EST          = 16'h0040;
  localparam logic [15:0] A_TABLE        = 16'h1000;

  localparam logic [31:0] CMD_CAL_START  = 32'h1;
  localparam logic [31:0] CMD_REALIGN    = 32'h2;
  localparam logic [31:0] CMD_COEF_SWAP  = 32'h4;
  localparam logic [31:0] CMD_TABLE_SWAP = 32'h8;

  // DUT PORTS
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic [3:0]   lane_clk = 4'b0;
  logic [3:0]   lane_rst_n = 4'b0;
  logic [47:0]  lane_data [4];
  logic [3:0]   lane_frame = 4'b0;
  logic [9:0]   lane_trim [4];
  logic         tone_en;
  logic [127:0] n_data;
  logic         n_valid;
  logic         n_frame;
  logic         w_clk = 1'b0;
  logic         w_rst_n = 1'b0;
  logic         w_req = 1'b0;
  logic         w_write = 1'b0;
  logic [15:0]  w_addr = 16'h0;
  logic [31:0]  w_wdata = 32'h0;
  logic         w_ack;
  logic         w_err;
  logic [31:0]  w_rdata;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = 16'h0;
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
    .s_lane0_trim  (lane_trim[0]),
    .s_lane1_trim  (lane_trim[1]),
    .s_lane2_trim  (lane_trim[2]),
    .s_lane3_trim  (lane_trim[3]),
    .s_tone_en     (tone_en),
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
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // BENCH STATE
  string  test_name = "";
  int     seed = 1;
  real    core_period = 0.941176;
  real    lane_period = 1.882352;      // twice the core period
  int     fail_count = 0;
  int     fail_limit = 20;
  real    last_access_end = -1.0;
  longint core_cycle = 0;
  real    core_rise_time = 0.0;
  longint cfg_cycle = 0;

  // LANE STATE
  real    lane_delay [4];            // lead of each lane's word 0 after the epoch start
  real    lane_drift [4];            // relative period error, may change during a run
  real    epoch_time = 0.0;
  longint epoch_guard = 0;             // until then words of the old epoch can still leave, with no history
  bit     old_epoch_stretch = 1'b0;
  int     epoch = 0;
  bit     lanes_run = 1'b0;
  int     lane_epoch [4];
  longint lane_next_word [4];        // next word index to be presented
  bit     lane_stop [4];             // the lane clock gives no edges, its words are lost
  int     frame_log2 = 4;
  int     stim_mode = STIM_RANDOM;
  int     stim_low = -2048;
  int     stim_high = 2047;
  int     stim_bias [4];
  bit     tone_seen [4];
  longint tone_clean_cycle = 64'h7FFFFFFFFFFFFFFF;
  longint tone_guard = 0;              // core cycles from tone on until the lanes carry a clean tone

  logic [47:0] hist_data [4][HIST];
  longint      hist_word [4][HIST];
  real         hist_time [4][HIST];
  longint      hist_cycle [4][HIST];
  longint      hist_edge [4][HIST];      // last core edge before the lane edge that writes the word
  real         hist_edge_gap [4][HIST];  // lane edge after that core edge in ns, -1 until the edge

  // VECTORS
  logic [63:0] correction_vec [0:CORRECTION_DATA + 4 * CORRECTION_SAMPLES - 1];
  logic [63:0] calibration_vec [0:32 + 4 * 64 + 4 - 1];

  // MULTITONE STIMULUS
  real    tone_bin [TONES];
  real    tone_phase [TONES];
  real    tone_amplitude = 160.0;
  int     tone_period = 4096;
  real    inject_offset [4];
  real    inject_gain [4];
  real    inject_skew [4];
  real    trim_lsb = 1.0 / 2048.0;

  // TABLES AS THE BENCH KNOWS THEM
  logic [31:0] table_word [2][8][128];
  bit          table_known [2][8][128];
  int          active_half = 0;

  // EXPECTED COEFFICIENT SETS
  int     set_offset [SETS_MAX][4];
  int     set_gain [SETS_MAX][4];
  bit     set_inl [SETS_MAX];
  int     set_half [SETS_MAX];
  longint set_request [SETS_MAX];    // core cycle of the request, -1 when the set has no deadline
  longint set_deadline [SETS_MAX];
  bit     set_vector [SETS_MAX];       // expected values come straight from the model's vector file
  int     set_count = 0;
  int     set_current = 0;
  int     shadow_offset [4];
  int     shadow_gain [4];
  int     shadow_trim [4];
  bit     ctrl_inl = 1'b0;

  // MONITOR STATE
  int     mode = MODE_EXACT;
  bit     synced = 1'b0;
  longint out_index = 0;             // output word index, lane word = index / 2
  longint frame_word = 0;
  int     frame_fill = 0;
  longint frame_first_cycle = 0;
  int     frame_x [FRAME_MAX][8];
  int     frame_y [FRAME_MAX][8];
  int     frame_m [FRAME_MAX][8];
  logic [127:0] stash [FRAME_MAX];
  longint stash_cycle [FRAME_MAX];
  int     stash_count = 0;
  longint skip_until = 0;
  longint valid_words = 0;
  longint frames_checked = 0;
  longint frames_skipped = 0;
  bit     prev_valid = 1'b0;
  longint flush_start = 0;           // earliest core edge at which the last search can have started
  int     release_slack = 1000;      // smallest margin of a released frame over the flush
  int     release_fill [4];          // FILL expected from the lane edges of the last release
  bit     release_fill_loose [4];    // a lane edge met a core edge, so one more or one less is right too
  bit     release_fill_known = 1'b0;
  int     fill_exact_checks = 0;
  real    last_core_edge = 0.0;
  longint valid_fall_cycle = 0;
  int     valid_drops = 0;

  // DECODE STATE
  int     decode_offset [4];
  int     decode_gain [4];
  int     decode_half = 0;
  bit     decode_known = 1'b0;
  int     decode_step_offset = 0;
  int     decode_step_gain = 0;
  bit     decode_free = 1'b1;
  int     decode_half_flips = 0;
  longint decode_table_request = -1;
  int     decode_commits = 0;
  int     decode_history [4][2][4];  // lane, field, last four distinct values
  int     decode_history_count [4][2];
  bit     check_alternation = 1'b0;
  bit     decode_resync = 1'b0;

  // REFERENCE LANE STATE
  bit     lane0_hold = 1'b0;         // background updates are on, lane 0 gain and trim must stay
  int     lane0_gain_ref = 16384;     // last value seen, so each move fails once
  int     lane0_trim_ref = 0;
  int     lane0_gain_start = 16384;   // value when background updates were turned on
  int     lane0_trim_start = 0;

  // LATENCY STATE
  bit     latency_enable = 1'b0;
  int     latency_min = 1000;
  int     latency_max = -1;
  int     latency_own_max = -1;
  int     latency_samples = 0;
  int     latency_first = 0;
  int     latency_lane [4];          // first frame, from the arrival, -1 when the lane's word is not in it
  int     latency_lane_own [4];      // first frame, from the lane's own pins
  real    latency_lane_phase [4];    // lane edge after the last core edge, ns

  // REPORTING

  task automatic fail(input string message);
    fail_count++;
    $display("[%0t] BENCH FAIL %s: %s", $time, test_name, message);
    if (fail_count >= fail_limit) begin
      $display("BENCH FAIL: stopping after %0d failed checks", fail_count);
      $finish;
    end
  endtask

  task automatic finish_bench();
    $display("[%0t] %s: %0d frames checked, %0d skipped, %0d valid words", $time, test_name,
             frames_checked, frames_skipped, valid_words);
    if (fail_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed", fail_count);
    end
    $finish;
  endtask

  // ARITHMETIC

  function automatic int sext12(input logic [11:0] value);
    return int'($signed(value));
  endfunction

  function automatic int sext16(input logic [15:0] value);
    return int'($signed(value));
  endfunction

  function automatic int sat16(input longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return int'(value);
  endfunction

  function automatic int sat10(input longint value);
    if (value > 511) return 511;
    if (value < -512) return -512;
    return int'(value);
  endfunction

  function automatic longint asr(input longint value, input int shift);
    return value >>> shift;
  endfunction

  function automatic int inl_value(input int x, input logic [31:0] word);
    int code;
    int fraction;
    longint base;
    longint slope;
    code = x + 2048;
    fraction = code & 31;
    base = longint'($signed(word[15:0]));
    slope = longint'($signed(word[31:16]));
    return int'(base + asr(slope * fraction, 5));
  endfunction

  function automatic int product_value(input int x, input int offset, input int gain);
    longint a;
    a = 16 * longint'(x) - longint'(offset);
    return int'(asr(a * longint'(gain), 14));
  endfunction

  function automatic int correct(input int x, input int offset, input int gain, input bit inl,
                                 input logic [31:0] word);
    longint y;
    y = longint'(product_value(x, offset, gain));
    if (inl) y = y + longint'(inl_value(x, word));
    return sat16(y);
  endfunction

  function automatic int segment_of(input int x);
    return (x + 2048) >> 5;
  endfunction

  // CLOCKS

  initial begin : core_clock
    real start;
    longint half_count;
    start = 0.0;
    half_count = 0;
    forever begin
      half_count++;
      #(start + half_count * core_period / 2.0 - $realtime);
      if (!core_clk) begin
        core_cycle++;
        core_rise_time = $realtime;
      end
      core_clk = ~core_clk;
    end
  end

  initial begin : cfg_clock
    forever begin
      #(CFG_PERIOD / 2.0);
      if (!w_clk) cfg_cycle++;
      w_clk = ~w_clk;
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_lane
    initial lane_process(n);
  end

  function automatic logic [11:0] stimulus_sample(input int n, input longint word, input int j);
    int x;
    longint m;
    int adc;
    real value;
    real t;
    m = 4 * word + j;
    case (stim_mode)
      STIM_VECTOR: begin
        x = sext12(correction_vec[CORRECTION_DATA + CORRECTION_SAMPLES * n + int'(m % CORRECTION_SAMPLES)][11:0]);
      end
      STIM_CALTONE: begin
        x = calibration_sample(n, m);
        // the tone needs its settle time before it is clean, so early samples carry a disturbance
        if (tone_seen[n] && core_cycle < tone_clean_cycle) x = x / 2 + 300;
        else if (!tone_seen[n]) x = $urandom_range(1200) - 600;
      end
      STIM_MULTITONE: begin
        adc = int'((4 * m + n) % tone_period);
        t = real'(adc) + inject_skew[n] + real'(sext10(lane_trim[n])) * trim_lsb;
        value = 0.0;
        for (int k = 0; k < TONES; k++) begin
          value += tone_amplitude * $cos(2.0 * 3.141592653589793 * tone_bin[k] * t / real'(tone_period) + tone_phase[k]);
        end
        value = inject_offset[n] + inject_gain[n] * value;
        x = int'($floor(value + 0.5));
        if (x > 2047) x = 2047;
        if (x < -2048) x = -2048;
      end
      default: begin
        x = stim_low + int'($urandom_range(stim_high - stim_low)) + stim_bias[n];
        if (x > 2047) x = 2047;
        if (x < -2048) x = -2048;
      end
    endcase
    return x[11:0];
  endfunction

  // Lane sample m of lane n from the calibration case, as a table or as the tone formula.
  function automatic int calibration_sample(input int n, input longint m);
    longint adc;
    real turn;
    real value;
    int x;
    if (calibration_vec[3][0] !== 1'b1) return sext12(calibration_vec[32 + 64 * n + int'(m % 64)][11:0]);
    adc = 4 * m + n;
    turn = real'((longint'(calibration_vec[0][23:0]) * adc) % (64'd1 << 24)) / 16777216.0
         + real'(calibration_vec[32 + 4 * 64 + n][31:0]) / 4294967296.0;
    value = real'($signed(calibration_vec[4 + n][31:0])) / 256.0
          + real'(calibration_vec[28 + n][31:0]) / 256.0 * $cos(2.0 * 3.141592653589793 * turn);
    x = int'($floor(value + 0.5));
    if (x > 2047) x = 2047;
    if (x < -2048) x = -2048;
    return x;
  endfunction

  function automatic int sext10(input logic [9:0] value);
    return int'($signed(value));
  endfunction

  // Each lane presents word w at its edge epoch_time + lane_delay + w periods, stretched by its drift.
  // The edge before it launches the word, and latency counts from that launch edge.
  task automatic lane_process(input int n);
    real    t_edge;
    longint word;
    int     slot;
    logic [47:0] data;
    lane_data[n] = 48'h0;
    forever begin
      wait (lanes_run && lane_epoch[n] != epoch);
      lane_epoch[n] = epoch;
      word = 0;
      t_edge = epoch_time + lane_delay[n];
      while (lanes_run && lane_epoch[n] == epoch) begin
        if (t_edge - lane_period > $realtime) #(t_edge - lane_period - $realtime);
        if (tone_en !== tone_seen[n]) begin
          tone_seen[n] = (tone_en === 1'b1);
          if (tone_seen[n] && core_cycle + tone_guard < tone_clean_cycle) tone_clean_cycle = core_cycle + tone_guard;
          if (!tone_seen[n]) tone_clean_cycle = 64'h7FFFFFFFFFFFFFFF;
        end
        for (int j = 0; j < 4; j++) data[12 * j +: 12] = stimulus_sample(n, word, j);
        slot = int'(word % HIST);
        // a stopped clock keeps its schedule, so the lane comes back at its old phase
        if (lane_stop[n]) begin
          hist_word[n][slot] = -1;
          lane_next_word[n] = word + 1;
          if (t_edge > $realtime) #(t_edge - $realtime);
          word++;
          t_edge = t_edge + lane_period * (1.0 + lane_drift[n]);
          continue;
        end
        hist_data[n][slot] = data;
        hist_word[n][slot] = word;
        hist_time[n][slot] = $realtime;
        hist_cycle[n][slot] = core_cycle;
        hist_edge_gap[n][slot] = -1.0;
        #(launch_wait(t_edge));
        lane_data[n] = data;
        lane_frame[n] = (word % (64'd1 << frame_log2)) == 0;
        lane_next_word[n] = word + 1;
        if (t_edge - lane_period / 2.0 > $realtime) #(t_edge - lane_period / 2.0 - $realtime);
        lane_clk[n] = 1'b0;
        if (t_edge > $realtime) #(t_edge - $realtime);
        lane_clk[n] = 1'b1;
        hist_edge[n][slot] = core_cycle;
        hist_edge_gap[n][slot] = $realtime - core_rise_time;
        word++;
        t_edge = t_edge + lane_period * (1.0 + lane_drift[n]);
      end
    end
  endtask

  // The data for the next edge changes LAUNCH_DELAY after the previous edge.
  function automatic real launch_wait(input real t_edge);
    real target;
    target = t_edge - lane_period + LAUNCH_DELAY;
    if (target > $realtime) return target - $realtime;
    return 0.0;
  endfunction

  // REGISTER PORT

  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata, output logic err);
    int wait_count;
    // a request follows the previous one on the edge that saw w_ack low
    if ($realtime != last_access_end) @(posedge w_clk);
    w_addr  <= addr;
    w_write <= write;
    w_wdata <= data;
    w_req   <= 1'b1;
    wait_count = 0;
    do begin
      @(posedge w_clk);
      wait_count++;
      if (wait_count > 4000) begin
        fail($sformatf("no w_ack for %s of 0x%04h", write ? "write" : "read", addr));
        finish_bench();
      end
    end while (w_ack !== 1'b1);
    rdata = w_rdata;
    err = w_err;
    w_req <= 1'b0;
    wait_count = 0;
    do begin
      @(posedge w_clk);
      wait_count++;
      if (wait_count > 4000) begin
        fail($sformatf("w_ack stuck high after 0x%04h", addr));
        finish_bench();
      end
    end while (w_ack !== 1'b0);
    last_access_end = $realtime;
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic err;
    reg_access(1'b1, addr, data, rdata, err);
    if (err !== 1'b0) fail($sformatf("write 0x%08h to 0x%04h answered w_err=%b", data, addr, err));
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    logic err;
    reg_access(1'b0, addr, 32'h0, data, err);
    if (err !== 1'b0) fail($sformatf("read of 0x%04h answered w_err=%b", addr, err));
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] value, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: 0x%04h read 0x%08h, expected 0x%08h (mask 0x%08h)", what, addr, data, value, mask));
    end
  endtask

  task automatic command(input logic [31:0] bits);
    reg_write(A_COMMAND, bits);
  endtask

  // Handshake rules seen from the master: w_ack only answers a request, and never drops before it.
  logic cfg_req_q = 1'b0;
  logic cfg_ack_q = 1'b0;
  int   ack_rises = 0;
  always @(posedge w_clk) begin
    if (w_rst_n === 1'b1 && cfg_ack_q === 1'b0 && w_ack === 1'b1 && cfg_req_q !== 1'b1) begin
      fail("w_ack rose without w_req");
    end
    if (w_rst_n === 1'b1 && cfg_ack_q === 1'b1 && w_ack === 1'b0 && w_req === 1'b1 && cfg_req_q === 1'b1) begin
      fail("w_ack dropped while w_req was still high");
    end
    if (cfg_ack_q === 1'b0 && w_ack === 1'b1) ack_rises++;
    cfg_req_q <= w_req;
    cfg_ack_q <= w_ack;
  end

  // TRIM CLIP EVENTS

  // The EVENTS bit that a trim write of this raw value sets, where sat10 changes it.
  function automatic logic [31:0] clip_bit(input int lane, input longint raw);
    if (raw > 511 || raw < -512) return 32'h1 << (10 + lane);
    return 32'h0;
  endfunction

  task automatic expect_clips(input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(A_EVENTS, data);
    if ((data & CLIP_BITS) !== expected)
      fail($sformatf("%s: EVENTS 0x%08h, trim clip bits [13:10] expected %04b", what, data, expected[13:10]));
  endtask

  // Writing 0 changes nothing, and each bit of the mask clears alone while the others stay set.
  task automatic clear_clips(input logic [31:0] bits, input logic [31:0] mask, input string what, output logic [31:0] left);
    int first;
    int lane;
    left = bits & CLIP_BITS;
    reg_write(A_EVENTS, 32'h0);
    expect_clips(left, {what, ", after writing 0 to EVENTS"});
    first = int'($urandom_range(3));
    for (int i = 0; i < 4; i++) begin
      lane = (first + i) % 4;
      if (left[10 + lane] && mask[10 + lane]) begin
        reg_write(A_EVENTS, 32'h1 << (10 + lane));
        left[10 + lane] = 1'b0;
        expect_clips(left, $sformatf("%s, after W1C of bit %0d", what, 10 + lane));
      end
    end
  endtask


  // Core edge, counted as core_cycle counts, on which a request raised at the w_clk edge at time t is taken.
  // That is the next w_clk edge, and no w_clk edge meets a core edge within 0.2 ns.
  function automatic longint take_edge(input real t);
    return core_cycle + longint'($floor((t + CFG_PERIOD - core_rise_time) / core_period));
  endfunction

  // One access raised at the w_clk edge whose take edge plus shift comes nearest to goal, after an idle
  // gap, so that the cfg half takes it on the next edge. A read samples the register after edge take + 3
  // and a write takes effect on edge take + 5 (edges e + 1 and e + 3 of the handshake).
  task automatic timed_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata, input longint goal,
                              input int shift, output longint take, output logic [31:0] rdata, output logic err);
    real    now;
    longint best;
    longint candidate;
    int     wait_edges;
    int     count;
    @(posedge w_clk);
    while ($realtime < last_access_end + 3.0 * CFG_PERIOD) @(posedge w_clk);
    now = $realtime;
    wait_edges = 0;
    best = take_edge(now) + shift;
    for (int j = 1; j < 48; j++) begin
      candidate = take_edge(now + real'(j) * CFG_PERIOD) + shift;
      if ((candidate > goal ? candidate - goal : goal - candidate) < (best > goal ? best - goal : goal - best)) begin
        best = candidate;
        wait_edges = j;
      end
    end
    repeat (wait_edges) @(posedge w_clk);
    candidate = take_edge($realtime);
    w_addr  <= addr;
    w_write <= write;
    w_wdata <= wdata;
    w_req   <= 1'b1;
    @(posedge w_clk);
    take = core_cycle;
    if (take != candidate) fail($sformatf("timed access: taken after core edge %0d, the bench counted %0d", take, candidate));
    count = 0;
    while (w_ack !== 1'b1) begin
      @(posedge w_clk);
      count++;
      if (count > 4000) begin
        fail($sformatf("no w_ack for the timed access of 0x%04h", addr));
        finish_bench();
      end
    end
    if (count < 3 || count > 4)
      fail($sformatf("timed access of 0x%04h: w_ack rose %0d w_clk edges after the take, expected 3 or 4", addr, count));
    err = w_err;
    rdata = w_rdata;
    finish_access("timed access");
  endtask

  // COEFFICIENT SETS

  task automatic sets_reset();
    set_count = 1;
    set_current = 0;
    for (int l = 0; l < 4; l++) begin
      set_offset[0][l] = 0;
      set_gain[0][l] = 16384;
      shadow_offset[l] = 0;
      shadow_gain[l] = 16384;
      shadow_trim[l] = 0;
    end
    set_inl[0] = 1'b0;
    set_half[0] = 0;
    set_vector[0] = 1'b0;
    set_request[0] = -1;
    set_deadline[0] = -1;
    active_half = 0;
    lane0_hold = 1'b0;
    ctrl_inl = 1'b0;
    for (int h = 0; h < 2; h++)
      for (int s = 0; s < 8; s++)
        for (int g = 0; g < 128; g++) table_known[h][s][g] = 1'b0;
  endtask

  // A new expected set, taken over at a frame boundary within the deadline.
  task automatic push_set(input int half, input bit inl, input longint request);
    int k;
    if (set_count >= SETS_MAX) begin
      for (int i = 0; i < set_count - 1; i++) copy_set(i, i + 1);
      set_count--;
      set_current = (set_current > 0) ? set_current - 1 : 0;
    end
    k = set_count;
    for (int l = 0; l < 4; l++) begin
      set_offset[k][l] = shadow_offset[l];
      set_gain[k][l] = shadow_gain[l];
    end
    set_inl[k] = inl;
    set_half[k] = half;
    set_vector[k] = 1'b0;
    set_request[k] = request;
    set_deadline[k] = (request < 0) ? -1 : request + 8 * (64'd1 << frame_log2) + 48;
    set_count++;
  endtask

  task automatic copy_set(input int to, input int from);
    for (int l = 0; l < 4; l++) begin
      set_offset[to][l] = set_offset[from][l];
      set_gain[to][l] = set_gain[from][l];
    end
    set_inl[to] = set_inl[from];
    set_half[to] = set_half[from];
    set_vector[to] = set_vector[from];
    set_request[to] = set_request[from];
    set_deadline[to] = set_deadline[from];
  endtask

  // The three fields go out in a random order, so a write that leaks into another field shows.
  task automatic write_shadow(input int lane, input int offset, input int gain, input int trim);
    int first;
    // the shadow set is locked while a coefficient swap is pending
    wait_status_clear(32'h8, 50, "shadow write");
    first = int'($urandom_range(2));
    for (int i = 0; i < 3; i++) begin
      case ((first + i) % 3)
        0: reg_write(A_SHADOW + 16'(4 * lane), 32'(offset & 16'hFFFF));
        1: reg_write(A_SHADOW + 16'(4 * lane + 1), 32'(gain & 16'hFFFF));
        default: reg_write(A_SHADOW + 16'(4 * lane + 2), 32'(trim & 10'h3FF));
      endcase
    end
    shadow_offset[lane] = sext16(16'(offset));
    shadow_gain[lane] = gain & 32'hFFFF;
    shadow_trim[lane] = sext10(10'(trim));
  endtask

  // Shadow writes alone must leave the active set and the trims where they are.
  task automatic check_active_is_current(input string what);
    int k;
    k = set_count - 1;
    for (int l = 0; l < 4; l++) begin
      reg_expect(A_ACTIVE + 16'(4 * l), 32'(set_offset[k][l] & 16'hFFFF), 32'hFFFFFFFF, $sformatf("%s ACTIVE_OFFSET %0d before the swap", what, l));
      reg_expect(A_ACTIVE + 16'(4 * l + 1), 32'(set_gain[k][l] & 16'hFFFF), 32'hFFFFFFFF, $sformatf("%s ACTIVE_GAIN %0d before the swap", what, l));
    end
  endtask

  // The set is pushed before the command is sent, because the commit can reach the output and its frame be
  // judged before w_ack has fallen.
  task automatic coef_swap();
    longint request;
    request = core_cycle;
    push_set(active_half, ctrl_inl, request);
    command(CMD_COEF_SWAP);
  endtask

  task automatic table_swap();
    longint request;
    request = core_cycle;
    active_half ^= 1;
    push_set(active_half, ctrl_inl, request);
    decode_table_request = request;
    command(CMD_TABLE_SWAP);
  endtask

  // CTRL changes that are not frame synchronous get a window with no data check.
  task automatic write_ctrl(input bit bg, input bit inl, input bit auto_realign, input int flog, input int blog);
    bit change;
    change = (inl != ctrl_inl);
    if (change) skip_until = 64'h7FFFFFFFFFFFFFFF;
    if (!bg && lane0_hold) lane0_hold_end();
    if (bg && !lane0_hold) lane0_hold_begin();
    reg_write(A_CTRL, 32'(bg) | (32'(inl) << 1) | (32'(auto_realign) << 2) | (32'(flog) << 4) | (32'(blog) << 8));
    if (bg) lane0_hold = 1'b1;
    if (change) begin
      ctrl_inl = inl;
      push_set(active_half, inl, -1);
      set_current = set_count - 1;
      skip_until = core_cycle + 64;
    end
  endtask

  // Lane 0 is the reference of the gain and trim steps, so background updates never move them.
  task automatic lane0_hold_begin();
    logic [31:0] data;
    wait_status_clear(32'h8, 50, "before background updates");
    reg_read(A_ACTIVE + 16'h1, data);
    lane0_gain_ref = int'(data[15:0]);
    reg_read(A_ACTIVE + 16'h2, data);
    lane0_trim_ref = sext10(data[9:0]);
    lane0_gain_start = lane0_gain_ref;
    lane0_trim_start = lane0_trim_ref;
  endtask

  task automatic lane0_hold_end();
    reg_expect(A_ACTIVE + 16'h1, 32'(lane0_gain_start), 32'hFFFFFFFF, "lane 0 ACTIVE_GAIN after background updates");
    reg_expect(A_ACTIVE + 16'h2, 32'(lane0_trim_start & 10'h3FF), 32'hFFFFFFFF, "lane 0 ACTIVE_TRIM after background updates");
    lane0_hold = 1'b0;
  endtask

  always @(posedge core_clk) begin : lane0_trim_monitor
    if (lane0_hold && core_rst_n === 1'b1 && sext10(lane_trim[0]) != lane0_trim_ref) begin
      fail($sformatf("s_lane0_trim moved from %0d to %0d with background updates on", lane0_trim_ref, sext10(lane_trim[0])));
      lane0_trim_ref = sext10(lane_trim[0]);
    end
  end

  task automatic write_table_entry(input int slot, input int segment, input logic [31:0] word);
    int shadow;
    shadow = active_half ^ 1;
    reg_write(A_TABLE + 16'(128 * slot + segment), word);
    table_word[shadow][slot][segment] = word;
    table_known[shadow][slot][segment] = 1'b1;
  endtask

  // OUTPUT MONITOR

  function automatic int lane_sample(input int lane, input longint word, input int j, output bit ok);
    int slot;
    slot = int'(word % HIST);
    ok = (word >= 0) && (hist_word[lane][slot] == word);
    return sext12(hist_data[lane][slot][12 * j +: 12]);
  endfunction

  // Latest frame that all four lanes have presented before the launch edge.
  function automatic longint frame_for_launch(input real launch_time);
    longint newest;
    longint frame_words;
    real arrival;
    bit ok;
    frame_words = 64'd1 << frame_log2;
    newest = lane_next_word[0];
    for (int l = 1; l < 4; l++) if (lane_next_word[l] < newest) newest = lane_next_word[l];
    newest = ((newest - 1) / frame_words) * frame_words;
    for (int tries = 0; tries < 8 && newest >= 0; tries++) begin
      arrival = 0.0;
      ok = 1'b1;
      for (int l = 0; l < 4; l++) begin
        if (hist_word[l][int'(newest % HIST)] != newest) ok = 1'b0;
        else if (hist_time[l][int'(newest % HIST)] > arrival) arrival = hist_time[l][int'(newest % HIST)];
      end
      if (ok && arrival < launch_time) return newest;
      newest -= frame_words;
    end
    return -1;
  endfunction

  task automatic record_latency(input longint word);
    longint launch;
    longint arrival;
    int shared;
    int own;
    launch = core_cycle - 1;
    arrival = 0;
    for (int l = 0; l < 4; l++) begin
      if (hist_cycle[l][int'(word % HIST)] > arrival) arrival = hist_cycle[l][int'(word % HIST)];
    end
    shared = int'(launch - arrival);
    // the first frame after alignment gives the power-up latency, drift may move later frames by one cycle
    if (latency_samples == 0) begin
      latency_first = shared;
      for (int l = 0; l < 4; l++) begin
        latency_lane[l] = lane_carries(l, word) ? shared : -1;
        latency_lane_own[l] = int'(launch - hist_cycle[l][int'(word % HIST)]);
        latency_lane_phase[l] = hist_edge_gap[l][int'(word % HIST)];
      end
    end
    else if (shared > latency_first + 1 || shared < latency_first - 1) begin
      fail($sformatf("latency moved from %0d to %0d core cycles within one alignment", latency_first, shared));
    end
    if (shared < latency_min) latency_min = shared;
    if (shared > latency_max) latency_max = shared;
    for (int l = 0; l < 4; l++) begin
      own = int'(launch - hist_cycle[l][int'(word % HIST)]);
      if (own > latency_own_max) latency_own_max = own;
      if (own > 25) fail($sformatf("lane %0d: latency from its own pins is %0d core cycles (frame word %0d)", l, own, word));
    end
    latency_samples++;
  endtask

  // The output word on the pins holds samples 0 and 1 of the lane's word, corrected by the current set.
  function automatic bit lane_carries(input int lane, input longint word);
    int x;
    bit ok;
    for (int j = 0; j < 2; j++) begin
      x = lane_sample(lane, word, j, ok);
      if (!ok) return 1'b0;
      if (set_inl[set_current] && !table_ready(set_half[set_current], lane + 4 * j, x)) return 1'b0;
      if (sext16(n_data[16 * (lane + 4 * j) +: 16]) != correct(x, set_offset[set_current][lane], set_gain[set_current][lane],
                                                           set_inl[set_current], table_for(set_half[set_current], lane + 4 * j, x)))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Fill one buffered output word with its raw samples.
  task automatic buffer_word(input int index, input logic [127:0] data, input longint out_idx);
    longint word;
    int half;
    bit ok;
    word = out_idx >> 1;
    half = int'(out_idx & 1);
    for (int k = 0; k < 8; k++) begin
      frame_y[index][k] = sext16(data[16 * k +: 16]);
      frame_x[index][k] = lane_sample(k % 4, word, 2 * half + (k >= 4 ? 1 : 0), ok);
      frame_m[index][k] = int'((4 * word + 2 * half + (k >= 4 ? 1 : 0)) % CORRECTION_SAMPLES);
      if (!ok) begin
        fail($sformatf("output word %0d slot %0d: lane word %0d is no longer (or not yet) in the bench history", out_idx, k, word));
        frame_x[index][k] = 0;
      end
    end
  endtask

  function automatic logic [31:0] table_for(input int half, input int slot, input int x);
    return table_word[half][slot][segment_of(x)];
  endfunction

  function automatic bit table_ready(input int half, input int slot, input int x);
    return table_known[half][slot][segment_of(x)];
  endfunction

  // First mismatch of the buffered frame against set k, or -1.
  function automatic int frame_mismatch(input int k, input int count, output int slot_o, output int expected_o);
    int expected;
    for (int i = 0; i < count; i++) begin
      for (int s = 0; s < 8; s++) begin
        if (set_inl[k] && !table_ready(set_half[k], s, frame_x[i][s])) begin
          slot_o = s;
          expected_o = 99999;
          return i;
        end
        if (set_vector[k] && stim_mode == STIM_VECTOR) begin
          expected = set_inl[k] ? sext16(correction_vec[CORRECTION_DATA + CORRECTION_SAMPLES * (s % 4) + frame_m[i][s]][47:32])
                                : sext16(correction_vec[CORRECTION_DATA + CORRECTION_SAMPLES * (s % 4) + frame_m[i][s]][31:16]);
        end else begin
          expected = correct(frame_x[i][s], set_offset[k][s % 4], set_gain[k][s % 4], set_inl[k],
                             table_for(set_half[k], s, frame_x[i][s]));
        end
        if (expected != frame_y[i][s]) begin
          slot_o = s;
          expected_o = expected;
          return i;
        end
      end
    end
    return -1;
  endfunction

  // Which expected set each word of a failing frame matches, one character per word.
  task automatic show_frame(input int count, input longint first_index);
    string line;
    int expected;
    bit match;
    for (int k = set_current; k < set_count; k++) begin
      line = "";
      for (int i = 0; i < count; i++) begin
        match = 1'b1;
        for (int s = 0; s < 8; s++) begin
          expected = correct(frame_x[i][s], set_offset[k][s % 4], set_gain[k][s % 4], set_inl[k],
                             table_for(set_half[k], s, frame_x[i][s]));
          if (set_inl[k] && !table_ready(set_half[k], s, frame_x[i][s])) match = 1'b0;
          if (expected != frame_y[i][s]) match = 1'b0;
        end
        line = {line, match ? "+" : "."};
      end
      $display("  set %0d from word %0d: %s", k, first_index, line);
    end
    for (int i = 0; i < count; i++) begin
      line = "";
      for (int s = 0; s < 8; s++) begin
        expected = correct(frame_x[i][s], set_offset[set_current][s % 4], set_gain[set_current][s % 4], set_inl[set_current],
                           table_for(set_half[set_current], s, frame_x[i][s]));
        line = {line, $sformatf(" %0d:%0d/%0d", frame_x[i][s], frame_y[i][s], expected)};
      end
      if ($test$plusargs("verbose")) $display("  word %0d:%s", first_index + i, line);
    end
  endtask

  task automatic evaluate_exact(input int count, input longint first_cycle, input longint first_index);
    int bad;
    int slot;
    int expected;
    int chosen;
    chosen = -1;
    for (int k = set_current; k < set_count && chosen < 0; k++) begin
      if (frame_mismatch(k, count, slot, expected) < 0) chosen = k;
    end
    if (chosen < 0) begin
      bad = frame_mismatch(set_current, count, slot, expected);
      fail($sformatf("output word %0d (lane word %0d) slot %0d: y=%0d, expected %0d from x=%0d (set %0d of %0d)",
                     first_index + bad, (first_index + bad) >> 1, slot, frame_y[bad][slot], expected,
                     frame_x[bad][slot], set_current, set_count));
      show_frame(count, first_index);
      return;
    end
    if (chosen > set_current && set_request[chosen] >= 0 && first_cycle < set_request[chosen] + 8) begin
      fail($sformatf("set %0d used by a frame launched at cycle %0d, before its request at %0d", chosen, first_cycle, set_request[chosen]));
    end
    set_current = chosen;
    // an overdue set that this frame also fits is taken as committed
    for (int k = set_current + 1; k < set_count; k++) begin
      if (set_deadline[k] >= 0 && first_cycle > set_deadline[k]) begin
        if (frame_mismatch(k, count, slot, expected) < 0) begin
          set_current = k;
        end else begin
          fail($sformatf("swap requested at cycle %0d still not in the output at cycle %0d", set_request[k], first_cycle));
          set_deadline[k] = -1;
        end
      end
    end
  endtask

  function automatic bit lane_fits(input int lane, input int count, input bit inl, input int half,
                                   input int offset, input int gain);
    for (int i = 0; i < count; i++) begin
      for (int s = lane; s < 8; s += 4) begin
        if (inl && !table_ready(half, s, frame_x[i][s])) return 1'b0;
        if (correct(frame_x[i][s], offset, gain, inl, table_for(half, s, frame_x[i][s])) != frame_y[i][s]) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // The previous set, or one step from it, is tried first, because a short frame can fit several sets.
  function automatic bit decode_near(input int lane, input int count, input bit inl, input int half,
                                     output int offset_o, output int gain_o);
    if (lane_fits(lane, count, inl, half, decode_offset[lane], decode_gain[lane])) begin
      offset_o = decode_offset[lane];
      gain_o = decode_gain[lane];
      return 1'b1;
    end
    for (int a = -1; a <= 1; a++) begin
      for (int b = -1; b <= 1; b++) begin
        if (lane_fits(lane, count, inl, half, decode_offset[lane] + a * decode_step_offset,
                      decode_gain[lane] + b * decode_step_gain)) begin
          offset_o = decode_offset[lane] + a * decode_step_offset;
          gain_o = decode_gain[lane] + b * decode_step_gain;
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // Find offset and gain of one lane that explain every sample of the frame, for one table half.
  function automatic bit decode_lane(input int lane, input int count, input bit inl, input int half,
                                     output int offset_o, output int gain_o);
    int lo_i, lo_s, hi_i, hi_s;
    int lo_x, hi_x;
    int p_lo, p_hi;
    int y;
    real g_est;
    int g0;
    int off_lo;
    bit good;
    lo_x = 4096;
    hi_x = -4096;
    lo_i = -1;
    hi_i = -1;
    lo_s = 0;
    hi_s = 0;
    for (int i = 0; i < count; i++) begin
      for (int s = lane; s < 8; s += 4) begin
        y = frame_y[i][s];
        if (y == 32767 || y == -32768) continue;
        if (inl && !table_ready(half, s, frame_x[i][s])) return 1'b0;
        if (frame_x[i][s] < lo_x) begin lo_x = frame_x[i][s]; lo_i = i; lo_s = s; end
        if (frame_x[i][s] > hi_x) begin hi_x = frame_x[i][s]; hi_i = i; hi_s = s; end
      end
    end
    if (lo_i < 0 || hi_x - lo_x < 64) return 1'b0;
    p_lo = frame_y[lo_i][lo_s] - (inl ? inl_value(lo_x, table_for(half, lo_s, lo_x)) : 0);
    p_hi = frame_y[hi_i][hi_s] - (inl ? inl_value(hi_x, table_for(half, hi_s, hi_x)) : 0);
    g_est = real'(p_hi - p_lo) * 1024.0 / real'(hi_x - lo_x);
    g0 = int'($floor(g_est + 0.5));
    for (int g = g0 - 3; g <= g0 + 3; g++) begin
      if (g <= 0 || g > 65535) continue;
      off_lo = 16 * lo_x - int'($floor(real'(p_lo) * 16384.0 / real'(g) + 0.5));
      for (int off = off_lo - 3; off <= off_lo + 3; off++) begin
        if (off < -32768 || off > 32767) continue;
        good = 1'b1;
        for (int i = 0; i < count && good; i++) begin
          for (int s = lane; s < 8; s += 4) begin
            if (correct(frame_x[i][s], off, g, inl, table_for(half, s, frame_x[i][s])) != frame_y[i][s]) begin
              good = 1'b0;
              break;
            end
          end
        end
        if (good) begin
          offset_o = off;
          gain_o = g;
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  task automatic note_value(input int lane, input int field, input int value);
    int n;
    n = decode_history_count[lane][field];
    if (n > 0 && decode_history[lane][field][(n - 1) % 4] == value) return;
    decode_history[lane][field][n % 4] = value;
    decode_history_count[lane][field] = n + 1;
    n++;
    if (n >= 4 && check_alternation) begin
      if (decode_history[lane][field][(n - 1) % 4] == decode_history[lane][field][(n - 3) % 4] &&
          decode_history[lane][field][(n - 2) % 4] == decode_history[lane][field][(n - 4) % 4]) begin
        fail($sformatf("lane %0d %s alternates between %0d and %0d", lane, field == 0 ? "offset" : "gain",
                       decode_history[lane][field][(n - 1) % 4], decode_history[lane][field][(n - 2) % 4]));
      end
    end
  endtask

  task automatic evaluate_decode(input int count, input longint first_cycle, input longint first_index);
    int offsets [4];
    int gains [4];
    bit found;
    int half_used;
    bit lane_ok;
    found = 1'b0;
    half_used = -1;
    for (int c = 0; c < 2 && !found; c++) begin
      int half;
      half = (c == 0) ? decode_half : decode_half ^ 1;
      lane_ok = 1'b1;
      for (int l = 0; l < 4 && lane_ok; l++) begin
        lane_ok = 1'b0;
        if (decode_known && !decode_free && !decode_resync) lane_ok = decode_near(l, count, ctrl_inl, half, offsets[l], gains[l]);
        if (!lane_ok) lane_ok = decode_lane(l, count, ctrl_inl, half, offsets[l], gains[l]);
      end
      if (lane_ok) begin
        found = 1'b1;
        half_used = half;
      end
      if (!ctrl_inl) break;
    end
    if (!found) begin
      fail($sformatf("frame at output word %0d (lane word %0d, %0d words): no single offset and gain per lane and table half explain its samples",
                     first_index, first_index >> 1, count));
      return;
    end
    if (ctrl_inl && half_used != decode_half) begin
      if (decode_table_request < 0 || first_cycle < decode_table_request + 8) begin
        fail($sformatf("table half changed to %0d at output word %0d without a table swap", half_used, first_index));
      end
      decode_half_flips++;
      decode_table_request = -1;
      decode_half = half_used;
    end
    if (decode_known && !decode_free && !decode_resync) begin
      for (int l = 0; l < 4; l++) begin
        int d_off;
        int d_gain;
        d_off = offsets[l] - decode_offset[l];
        d_gain = gains[l] - decode_gain[l];
        if (!(d_off == 0 || d_off == decode_step_offset || d_off == -decode_step_offset) ||
            !(d_gain == 0 || d_gain == decode_step_gain || d_gain == -decode_step_gain)) begin
          fail($sformatf("lane %0d coefficients moved from (%0d, %0d) to (%0d, %0d) in one commit at output word %0d",
                         l, decode_offset[l], decode_gain[l], offsets[l], gains[l], first_index));
        end
      end
    end
    if (lane0_hold && decode_known && !decode_free && !decode_resync && gains[0] != lane0_gain_ref) begin
      fail($sformatf("lane 0 gain moved from %0d to %0d with background updates on (output word %0d)", lane0_gain_ref, gains[0], first_index));
      lane0_gain_ref = gains[0];
    end
    for (int l = 0; l < 4; l++) begin
      if (decode_known && (offsets[l] != decode_offset[l] || gains[l] != decode_gain[l])) decode_commits++;
      decode_offset[l] = offsets[l];
      decode_gain[l] = gains[l];
      note_value(l, 0, offsets[l]);
      note_value(l, 1, gains[l]);
    end
    decode_known = 1'b1;
    decode_resync = 1'b0;
  endtask

  task automatic evaluate(input int count, input longint first_cycle, input longint first_index);
    if (count == 0) return;
    if (mode == MODE_OFF || first_cycle < skip_until) begin
      frames_skipped++;
      decode_resync = 1'b1;
      return;
    end
    frames_checked++;
    if (mode == MODE_EXACT) evaluate_exact(count, first_cycle, first_index);
    else evaluate_decode(count, first_cycle, first_index);
  endtask

  // A search starts with an 8-cycle flush that parks every read pointer on its synchronized write pointer,
  // which runs through two synchronizer stages and a binary register. A marked word written by edge
  // flush_start + 5 is therefore parked, and no lane may be released on it. The check allows one edge less,
  // for a lane edge that meets a core edge. flush_start comes from the fall of n_valid, which trails the
  // flush start by the 7 + 1 cycles of the correction and output stages.
  task automatic check_release_frame(input longint word);
    longint written;
    for (int l = 0; l < 4; l++) begin
      written = hist_edge[l][int'(word % HIST)] + 1;
      if (written - flush_start < release_slack) release_slack = int'(written - flush_start);
      if (written < flush_start + 5) begin
        fail($sformatf("lanes released on lane word %0d, whose marked word lane %0d wrote at core edge %0d, within the flush that started at edge %0d",
                       word, l, written, flush_start));
      end
    end
  endtask

  // The first read of a release is 9 edges before the launch of the frame's first output word (read, slot
  // register, 7 correction stages, output register), and the fill is formed in the cycle before that edge. The
  // binary write pointer there covers the words that a lane edge wrote before core edge launch - 13, since the
  // pointer takes the two synchronizer edges and its own register. The marked word is the head.
  task automatic note_release_fill(input longint word);
    longint last_edge;
    longint w;
    int slot;
    real gap;
    last_edge = core_cycle - 1 - 13;
    for (int l = 0; l < 4; l++) begin
      w = word;
      while (w < word + 8) begin
        slot = int'(w % HIST);
        if (hist_word[l][slot] != w || hist_edge_gap[l][slot] < 0.0 || hist_edge[l][slot] > last_edge) break;
        w++;
      end
      release_fill[l] = int'(w - word);
      release_fill_loose[l] = 1'b0;
      for (longint v = w - 1; v <= w; v++) begin
        slot = int'(v % HIST);
        gap = hist_edge_gap[l][slot];
        if (v >= word && hist_word[l][slot] == v && gap >= 0.0 && (gap < 0.002 || gap > core_period - 0.002))
          release_fill_loose[l] = 1'b1;
      end
    end
    release_fill_known = 1'b1;
  endtask

  always @(posedge core_clk) begin : output_monitor
    longint word;
    longint frame_words;
    frame_words = 64'd1 << frame_log2;
    // nothing is judged while core is in reset, the reset tests check n_valid there themselves
    if (core_rst_n !== 1'b1) begin
      if (prev_valid && synced) evaluate(frame_fill, frame_first_cycle, 2 * frame_word);
      synced = 1'b0;
      stash_count = 0;
      frame_fill = 0;
      prev_valid = 1'b0;
      flush_start = core_cycle - 9;
      release_fill_known = 1'b0;
    end else begin
      if (n_valid === 1'b1 && n_frame !== 1'b0 && n_frame !== 1'b1) fail("n_frame unknown with n_valid high");
      if (n_valid === 1'b1 && !prev_valid) release_fill_known = 1'b0;
      // a stretch of valid words that started on a frame of the old epoch is not judged
      if (n_valid === 1'b1 && old_epoch_stretch) begin
        synced = 1'b0;
        stash_count = 0;
        frame_fill = 0;
      end else if (n_valid === 1'b1) begin
        valid_words++;
        if (!prev_valid && n_frame !== 1'b1) fail("first valid word after n_valid was low has no n_frame");
        if (^n_data === 1'bx) fail("n_data unknown with n_valid high");
        if (n_frame === 1'b1) begin
          word = frame_for_launch(last_core_edge);
          if (word < 0 && mode == MODE_OFF && core_cycle < epoch_guard) begin
            // the lanes restarted their word count, and the bench keeps no history of the old epoch
            old_epoch_stretch = 1'b1;
            synced = 1'b0;
          end else if (word < 0) begin
            fail("n_frame with no frame presented by all lanes before it");
          end else begin
            if (synced) begin
              if (out_index != 2 * word && mode != MODE_OFF) begin
                fail($sformatf("n_frame at output word %0d, expected a frame start at lane word %0d", out_index, word));
              end
              evaluate(frame_fill, frame_first_cycle, 2 * frame_word);
            end else begin
              if (mode != MODE_OFF) check_release_frame(word);
              note_release_fill(word);
              // words that came before the first marker belong to the previous frame
              if (stash_count > 0) begin
                for (int i = 0; i < stash_count; i++) buffer_word(i, stash[i], 2 * word - stash_count + i);
                evaluate(stash_count, stash_cycle[0], 2 * word - stash_count);
              end
            end
            synced = 1'b1;
            stash_count = 0;
            out_index = 2 * word;
            frame_word = word;
            frame_fill = 0;
            frame_first_cycle = core_cycle - 1;
            if (latency_enable) record_latency(word);
          end
        end else if (synced && mode != MODE_OFF && (out_index % (2 * frame_words)) == 0) begin
          fail($sformatf("no n_frame on output word %0d, which starts lane word %0d", out_index, out_index >> 1));
        end
        if (synced) begin
          if (frame_fill < FRAME_MAX) begin
            buffer_word(frame_fill, n_data, out_index);
            frame_fill++;
          end
          out_index++;
        end else if (!old_epoch_stretch) begin
          if (stash_count < FRAME_MAX) begin
            stash[stash_count] = n_data;
            stash_cycle[stash_count] = core_cycle - 1;
            stash_count++;
          end else begin
            fail("too many valid words without n_frame");
            stash_count = 0;
          end
        end
      end else begin
        if (prev_valid) begin
          valid_fall_cycle = core_cycle;
          valid_drops++;
          flush_start = core_cycle - 9;
          if (synced) evaluate(frame_fill, frame_first_cycle, 2 * frame_word);
          else if (stash_count > 0) fail($sformatf("%0d valid words without any n_frame", stash_count));
        end
        if (n_valid !== 1'b0 && core_rst_n === 1'b1 && core_cycle > 40) fail("n_valid unknown");
        old_epoch_stretch = 1'b0;
        synced = 1'b0;
        stash_count = 0;
        frame_fill = 0;
      end
      prev_valid = (n_valid === 1'b1);
    end
    last_core_edge = $realtime;
  end

  // POWER-UP

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_cfg(input int cycles);
    repeat (cycles) @(posedge w_clk);
  endtask

  task automatic wait_valid(input int limit, input string what);
    int count;
    count = 0;
    while (!(n_valid === 1'b1 && synced)) begin
      @(posedge core_clk);
      count++;
      if (count > limit) begin
        fail($sformatf("%s: no aligned output within %0d core cycles", what, limit));
        finish_bench();
      end
    end
  endtask

  task automatic choose_lanes(input real spread, input real drift);
    real low;
    for (int l = 0; l < 4; l++) begin
      lane_delay[l] = real'($urandom_range(100000)) / 100000.0 * spread * lane_period;
      lane_drift[l] = (real'($urandom_range(200000)) / 100000.0 - 1.0) * drift;
    end
    // the earliest lane sets the common reference
    low = lane_delay[0];
    for (int l = 1; l < 4; l++) if (lane_delay[l] < low) low = lane_delay[l];
    for (int l = 0; l < 4; l++) lane_delay[l] = lane_delay[l] - low + 2.0;
    // The lanes restart on a core edge, so the latency run also draws the
    // common phase, over one lane period, to place the earliest lane anywhere
    // against core.
    if (latency_enable) begin
      low = real'($urandom_range(100000)) / 100000.0 * lane_period;
      for (int l = 0; l < 4; l++) lane_delay[l] = lane_delay[l] + low;
    end
  endtask

  task automatic restart_lanes();
    lanes_run = 1'b0;
    #(3.0 * lane_period);
    for (int l = 0; l < 4; l++) begin
      lane_next_word[l] = 0;
      tone_seen[l] = 1'b0;
    end
    epoch_time = $realtime;
    epoch++;
    epoch_guard = core_cycle + 64;
    lanes_run = 1'b1;
  endtask

  task automatic power_up(input real spread, input real drift);
    core_rst_n = 1'b0;
    lane_rst_n = 4'b0;
    w_rst_n = 1'b0;
    w_req <= 1'b0;
    choose_lanes(spread, drift);
    restart_lanes();
    sets_reset();
    mode = MODE_EXACT;
    wait_core(8 + $urandom_range(8));
    for (int l = 0; l < 4; l++) begin
      #(real'($urandom_range(3000)) / 1000.0);
      lane_rst_n[l] = 1'b1;
    end
    wait_core(4 + $urandom_range(8));
    core_rst_n = 1'b1;
    #(real'($urandom_range(5000)) / 1000.0);
    w_rst_n = 1'b1;
    wait_cfg(2);
  endtask

  // LOAD TABLES

  function automatic logic [31:0] random_table_word(input int magnitude);
    int base;
    int slope;
    base = int'($urandom_range(2 * magnitude)) - magnitude;
    slope = int'($urandom_range(2 * magnitude)) - magnitude;
    return {16'(slope), 16'(base)};
  endfunction

  task automatic load_table(input int first_segment, input int last_segment, input int magnitude);
    for (int s = 0; s < 8; s++) begin
      for (int g = first_segment; g <= last_segment; g++) begin
        write_table_entry(s, g, random_table_word(magnitude));
      end
    end
  endtask

  task automatic load_table_from_vector();
    for (int s = 0; s < 8; s++) begin
      for (int g = 0; g < 128; g++) begin
        write_table_entry(s, g, correction_vec[CORRECTION_TABLE + 128 * s + g][31:0]);
      end
    end
  endtask

  // MODEL SELF-CHECK

  // The correction function of this bench must reproduce the reference model's vectors.
  task automatic check_model_vectors();
    int errors;
    int x;
    int lane;
    int slot;
    int offset;
    int gain;
    int y_plain;
    int y_inl;
    logic [63:0] entry;
    errors = 0;
    if (correction_vec[8] !== 64'd512) begin
      fail("tests/cases/correction.hex is missing or has the wrong layout");
      return;
    end
    for (int i = 0; i < 4 * CORRECTION_SAMPLES; i++) begin
      lane = i / CORRECTION_SAMPLES;
      slot = lane + (((i % CORRECTION_SAMPLES) % 2) ? 4 : 0);
      entry = correction_vec[CORRECTION_DATA + i];
      x = sext12(entry[11:0]);
      offset = sext16(correction_vec[lane][15:0]);
      gain = int'(correction_vec[4 + lane][15:0]);
      y_plain = correct(x, offset, gain, 1'b0, 32'h0);
      y_inl = correct(x, offset, gain, 1'b1, correction_vec[CORRECTION_TABLE + 128 * slot + segment_of(x)][31:0]);
      if (y_plain != sext16(entry[31:16]) || y_inl != sext16(entry[47:32])) errors++;
    end
    if (errors != 0) fail($sformatf("bench correction function disagrees with the model vectors in %0d samples", errors));
  endtask

  // TESTS

  // TEST TASKS

  task automatic wait_frames(input int frames);
    wait_core(frames * 2 * (1 << frame_log2));
  endtask

  task automatic wait_status_clear(input logic [31:0] mask, input int limit, input string what);
    logic [31:0] status;
    int count;
    count = 0;
    reg_read(A_STATUS, status);
    while ((status & mask) != 0) begin
      count++;
      if (count > limit) begin
        fail($sformatf("%s: STATUS 0x%08h still has 0x%08h set", what, status, mask));
        return;
      end
      reg_read(A_STATUS, status);
    end
  endtask

  task automatic check_fill(input string what);
    logic [31:0] data;
    int seen;
    string either;
    reg_read(A_FILL, data);
    for (int l = 0; l < 4; l++) begin
      seen = int'(data[4 * l +: 4]);
      either = release_fill_loose[l] ? " or one either side" : "";
      if (seen < 1 || seen > 6) fail($sformatf("%s: FILL 0x%08h, lane %0d fill at release out of 1..6", what, data, l));
      if (release_fill_known && seen != release_fill[l] && !(release_fill_loose[l] && (seen == release_fill[l] - 1 || seen == release_fill[l] + 1)))
        fail($sformatf("%s: FILL 0x%08h, lane %0d fill at release %0d, the lane edges give %0d%s", what, data, l, seen,
                       release_fill[l], either));
    end
    if (release_fill_known) fill_exact_checks++;
  endtask

  // Drop w_req after w_ack and wait for w_ack to fall, as reg_access does.
  task automatic finish_access(input string what);
    int count;
    w_req <= 1'b0;
    count = 0;
    do begin
      @(posedge w_clk);
      count++;
      if (count > 4000) begin
        fail($sformatf("%s: w_ack stuck high", what));
        finish_bench();
      end
    end while (w_ack !== 1'b0);
    last_access_end = $realtime;
  endtask

  task automatic random_shadow(input int offset_range, input int gain_low, input int gain_high, input int trim_range);
    for (int l = 0; l < 4; l++) begin
      write_shadow(l, int'($urandom_range(2 * offset_range)) - offset_range,
                   gain_low + int'($urandom_range(gain_high - gain_low)),
                   int'($urandom_range(2 * trim_range)) - trim_range);
    end
  endtask

  task automatic check_active_matches_shadow(input string what);
    for (int l = 0; l < 4; l++) begin
      reg_expect(A_ACTIVE + 16'(4 * l), 32'(shadow_offset[l] & 16'hFFFF), 32'hFFFFFFFF, $sformatf("%s ACTIVE_OFFSET %0d", what, l));
      reg_expect(A_ACTIVE + 16'(4 * l + 1), 32'(shadow_gain[l] & 16'hFFFF), 32'hFFFFFFFF, $sformatf("%s ACTIVE_GAIN %0d", what, l));
      reg_expect(A_ACTIVE + 16'(4 * l + 2), 32'(shadow_trim[l] & 10'h3FF), 32'hFFFFFFFF, $sformatf("%s ACTIVE_TRIM %0d", what, l));
      if (sext10(lane_trim[l]) != shadow_trim[l]) begin
        fail($sformatf("%s: s_lane%0d_trim is %0d, active trim %0d", what, l, sext10(lane_trim[l]), shadow_trim[l]));
      end
    end
  endtask

  task automatic start_decode(input int step_offset, input int step_gain);
    decode_known = 1'b0;
    decode_free = 1'b1;
    decode_half = active_half;
    decode_step_offset = step_offset;
    decode_step_gain = step_gain;
    mode = MODE_DECODE;
    wait_frames(2);
    decode_free = 1'b0;
  endtask

  // WORKLOAD

  task automatic test_workload();
    longint start_cycle;
    longint start_words;
    longint window;
    real rate;
    stim_mode = STIM_RANDOM;
    stim_low = -1900;
    stim_high = 1900;
    stim_bias[0] = 120;
    stim_bias[1] = -90;
    stim_bias[2] = 40;
    stim_bias[3] = -150;
    power_up(1.5, 2.0e-5);
    wait_valid(1000, "power-up");
    random_shadow(600, 15500, 17500, 120);
    coef_swap();
    load_table(0, 127, 1500);
    table_swap();
    wait_status_clear(32'h18, 50, "workload swaps");
    wait_frames(2);
    check_active_matches_shadow("workload");
    reg_write(A_BG_STEP, 32'h00010302);
    reg_write(A_BG_DEAD, 32'd24);
    write_ctrl(1'b1, 1'b1, 1'b0, 4, 7);
    wait_frames(2);
    start_decode(2, 3);

    window = 8192;
    start_cycle = core_cycle;
    start_words = valid_words;
    wait_core(int'(window));
    rate = 8.0 * real'(valid_words - start_words) / real'(core_cycle - start_cycle);
    if (valid_words - start_words == core_cycle - start_cycle) $display("FIGURE samples_per_cycle 8");
    else $display("FIGURE samples_per_cycle %0.3f", rate);
    if (rate < 8.0) fail($sformatf("throughput %0.3f samples per cycle, expected 8", rate));
    if (decode_commits < 8) fail($sformatf("only %0d background coefficient commits seen", decode_commits));

    // freeze the estimators and compare the registers with what the output shows
    write_ctrl(1'b0, 1'b1, 1'b0, 4, 7);
    wait_frames(4);
    for (int l = 0; l < 4; l++) begin
      reg_expect(A_ACTIVE + 16'(4 * l), 32'(decode_offset[l] & 16'hFFFF), 32'hFFFFFFFF, $sformatf("ACTIVE_OFFSET %0d against the output", l));
      reg_expect(A_ACTIVE + 16'(4 * l + 1), 32'(decode_gain[l] & 16'hFFFF), 32'hFFFFFFFF, $sformatf("ACTIVE_GAIN %0d against the output", l));
    end
    $display("workload: %0d background commits, offsets %0d %0d %0d %0d", decode_commits,
             decode_offset[0], decode_offset[1], decode_offset[2], decode_offset[3]);
  endtask

  // CORRECTION

  task automatic test_correction();
    stim_mode = STIM_VECTOR;
    power_up(1.2, 0.0);
    wait_valid(1000, "power-up");
    wait_frames(4);
    for (int l = 0; l < 4; l++) begin
      write_shadow(l, sext16(correction_vec[l][15:0]), int'(correction_vec[4 + l][15:0]), 0);
    end
    coef_swap();
    set_vector[set_count - 1] = 1'b1;
    wait_frames(10);
    check_active_matches_shadow("correction");
    if (set_current != set_count - 1) fail("coefficient swap of the vector set never reached the output");
    load_table_from_vector();
    table_swap();
    set_vector[set_count - 1] = 1'b1;
    wait_status_clear(32'h10, 50, "table swap");
    reg_expect(A_STATUS, 32'h20, 32'h20, "STATUS table_half after the first swap");
    write_ctrl(1'b0, 1'b1, 1'b0, 4, 10);
    set_vector[set_count - 1] = 1'b1;
    wait_frames(20);
    write_ctrl(1'b0, 1'b0, 1'b0, 4, 10);
    set_vector[set_count - 1] = 1'b1;
    wait_frames(10);
    write_ctrl(1'b0, 1'b1, 1'b0, 4, 10);
    set_vector[set_count - 1] = 1'b1;
    wait_frames(4);

    // random sets on top of the same table, saturation included
    for (int round = 0; round < 4; round++) begin
      random_shadow(20000, 0, 65535, 511);
      check_active_is_current($sformatf("correction round %0d", round));
      coef_swap();
      wait_frames(10);
      check_active_matches_shadow($sformatf("correction round %0d", round));
    end
    if (set_current != set_count - 1) fail("last coefficient swap never reached the output");
  endtask

  // LATENCY

  task automatic test_latency();
    int low [16];
    stim_mode = STIM_RANDOM;
    latency_enable = 1'b1;
    for (int p = 0; p < 10; p++) begin
      latency_min = 1000;
      latency_max = -1;
      latency_samples = 0;
      power_up(1.5, 2.0e-3);
      wait_valid(1000, $sformatf("power-up %0d", p));
      wait_frames(12);
      low[p] = latency_first;
      $display("power-up %0d: lane delays %0.3f %0.3f %0.3f %0.3f ns, latency %0d at alignment, %0d..%0d while drifting", p,
               lane_delay[0], lane_delay[1], lane_delay[2], lane_delay[3], latency_first, latency_min, latency_max);
      if (latency_samples == 0) fail($sformatf("power-up %0d: no frame latency measured", p));
      else for (int l = 0; l < 4; l++) begin
        $display("power-up %0d lane %0d: edge %0.3f ns after core_clk, latency %0d from the arrival, %0d from its own pins",
                 p, l, latency_lane_phase[l], latency_lane[l], latency_lane_own[l]);
        if (latency_lane[l] < 0) fail($sformatf("power-up %0d: lane %0d word is not in the frame's first output word", p, l));
      end
    end
    latency_min = 1000;
    latency_max = -1;
    for (int p = 0; p < 10; p++) begin
      if (low[p] < latency_min) latency_min = low[p];
      if (low[p] > latency_max) latency_max = low[p];
    end
    if (latency_max - latency_min > 1) begin
      fail($sformatf("latency from the frame's arrival ranges over %0d..%0d core cycles across power-ups", latency_min, latency_max));
    end
    $display("latency from frame arrival %0d..%0d, from own pins at most %0d", latency_min, latency_max, latency_own_max);
    $display("FIGURE latency_cycles %0d", latency_own_max);
  endtask

  // RESETS

  task automatic hold_core_reset(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(posedge core_clk);
      if (i >= 2 && n_valid !== 1'b0) fail($sformatf("n_valid is %b %0d cycles into a core reset", n_valid, i));
    end
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic err;
    longint start;
    int drops;
    stim_mode = STIM_RANDOM;
    power_up(1.5, 1.0e-5);
    wait_valid(1000, "power-up");
    random_shadow(800, 14000, 19000, 200);
    coef_swap();
    // auto_realign stays off, so only the lane reset itself can stop stale words
    write_ctrl(1'b0, 1'b0, 1'b0, 4, 9);
    reg_write(A_SETTLE, 32'h1234);
    wait_frames(8);
    check_active_matches_shadow("before resets");

    // core reset with an access waiting across its release
    @(posedge core_clk);
    #(0.2);
    core_rst_n = 1'b0;
    wait (prev_valid == 1'b0);
    sets_reset();
    fork
      begin
        reg_access(1'b0, A_CTRL, 32'h0, data, err);
        if (core_rst_n !== 1'b1) fail("register access completed while core was in reset");
        if (err !== 1'b0 || data !== 32'h00000A40) fail($sformatf("CTRL after core reset read 0x%08h err %b, expected 0x00000A40", data, err));
      end
      begin
        for (int i = 0; i < 60; i++) begin
          @(posedge core_clk);
          if (i >= 2 && n_valid !== 1'b0) fail("n_valid high during core reset");
          if (w_ack === 1'b1) fail("w_ack rose while core was in reset");
        end
        core_rst_n = 1'b1;
      end
    join
    reg_expect(A_SETTLE, 32'd256, 32'hFFFFFFFF, "SETTLE after core reset");
    wait_valid(1000, "after core reset");
    wait_frames(3);

    // core reset, access raised at the first cfg edge after it ends
    @(posedge core_clk);
    #(0.3);
    core_rst_n = 1'b0;
    wait (prev_valid == 1'b0);
    sets_reset();
    hold_core_reset(24);
    @(posedge w_clk);
    #(CFG_PERIOD - 0.5);
    core_rst_n = 1'b1;
    reg_access(1'b0, A_ID, 32'h0, data, err);
    if (err !== 1'b0 || data !== ID_VALUE) fail($sformatf("ID read right after core reset gave 0x%08h err %b", data, err));
    reg_expect(A_CTRL, 32'h00000A40, 32'hFFFFFFFF, "CTRL after the second core reset");
    for (int l = 0; l < 4; l++) begin
      reg_expect(A_ACTIVE + 16'(4 * l + 1), 32'd16384, 32'hFFFFFFFF, "ACTIVE_GAIN after core reset");
      reg_expect(A_SHADOW + 16'(4 * l), 32'd0, 32'hFFFFFFFF, "SHADOW_OFFSET after core reset");
    end
    wait_valid(1000, "after second core reset");
    random_shadow(800, 14000, 19000, 200);
    coef_swap();
    wait_frames(6);
    reg_write(A_EVENTS, 32'hFFFFFFFF);

    // each lane reset alone: short, then long with a status read inside
    for (int l = 0; l < 4; l++) begin
      @(posedge lane_clk[l]);
      #(0.3);
      lane_rst_n[l] = 1'b0;
      start = core_cycle;
      drops = valid_drops;
      repeat (5) @(posedge lane_clk[l]);
      @(posedge w_clk);
      #(CFG_PERIOD - 0.4);
      lane_rst_n[l] = 1'b1;
      reg_access(1'b0, A_EVENTS, 32'h0, data, err);
      if (err !== 1'b0 || data[l] !== 1'b1) fail($sformatf("lane %0d reset: EVENTS read at the first cfg edge after it gave 0x%08h", l, data));
      if ((data & 32'hF & ~(32'h1 << l)) != 0) fail($sformatf("lane %0d reset: EVENTS shows other lanes 0x%08h", l, data));
      if (valid_drops == drops || valid_fall_cycle > start + 16) fail($sformatf("lane %0d reset: n_valid did not drop within 16 core cycles", l));
      wait_valid(2000, $sformatf("after lane %0d reset", l));
      reg_write(A_EVENTS, 32'h1 << l);
      reg_expect(A_EVENTS, 32'h0, 32'h0000000F, "EVENTS lane bits after W1C");
      wait_frames(3);

      lane_rst_n[l] = 1'b0;
      drops = valid_drops;
      start = core_cycle;
      wait_core(4);
      reg_read(A_STATUS, data);
      if (data[8 + l] !== 1'b1 || data[0] !== 1'b0) fail($sformatf("lane %0d in reset: STATUS 0x%08h", l, data));
      if ((data[11:8] & ~(4'b1 << l)) != 0) fail($sformatf("lane %0d in reset: STATUS shows other lanes 0x%08h", l, data));
      reg_expect(A_SETTLE, 32'd256, 32'hFFFFFFFF, "SETTLE read during a lane reset");
      @(posedge w_clk);
      #(CFG_PERIOD - 0.4);
      lane_rst_n[l] = 1'b1;
      reg_access(1'b0, A_STATUS, 32'h0, data, err);
      if (err !== 1'b0) fail("STATUS read at the first cfg edge after a lane reset failed");
      wait_valid(2000, $sformatf("after long lane %0d reset", l));
      reg_expect(A_STATUS, 32'h1, 32'h00000F01, "STATUS after lane reset and realignment");
      reg_expect(A_EVENTS, 32'h1 << l, 32'h0000000F, "EVENTS after the long lane reset");
      reg_write(A_EVENTS, 32'hF);
      wait_frames(3);
    end

    // cfg reset at several points of a handshake
    for (int phase = 0; phase < 6; phase++) begin
      logic [31:0] old_value;
      logic [31:0] value;
      int drops_cfg;
      reg_read(A_SETTLE, old_value);
      value = 32'd1000 + 32'(phase);
      drops_cfg = valid_drops;
      @(posedge w_clk);
      w_addr  <= A_SETTLE;
      w_write <= 1'b1;
      w_wdata <= value;
      w_req   <= 1'b1;
      repeat (phase * 2) @(posedge w_clk);
      #(1.3);
      w_rst_n = 1'b0;
      w_req <= 1'b0;
      @(posedge w_clk);
      for (int i = 0; i < 4; i++) begin
        @(posedge w_clk);
        if (w_ack !== 1'b0) fail($sformatf("w_ack is %b during cfg reset (phase %0d)", w_ack, phase));
      end
      #(CFG_PERIOD - 0.6);
      w_rst_n = 1'b1;
      reg_access(1'b0, A_ID, 32'h0, data, err);
      if (err !== 1'b0 || data !== ID_VALUE) fail($sformatf("ID read right after cfg reset (phase %0d) gave 0x%08h err %b", phase, data, err));
      reg_read(A_SETTLE, data);
      if (data !== old_value && data !== value) fail($sformatf("SETTLE after an aborted write is 0x%08h, neither 0x%08h nor 0x%08h", data, old_value, value));
      reg_write(A_SETTLE, 32'd256);
      if (valid_drops != drops_cfg) fail("n_valid dropped during a cfg reset");
    end

    // a request held across the cfg reset release is taken on the same edge as one raised after the
    // synchronizer has released, two w_clk edges after the port
    for (int round = 0; round < 2; round++) begin
      int held_edges;
      int late_edges;
      cfg_release_probe(1'b1, round, held_edges);
      cfg_release_probe(1'b0, round, late_edges);
      if (held_edges != late_edges) begin
        fail($sformatf("cfg reset release: w_ack %0d edges after the release for a request held across it, %0d for one raised at the second edge",
                       held_edges, late_edges));
      end
    end

    // core reset at each point of a read of CTRL: the old or the reset value, and exactly one w_ack
    for (int offset = 1; offset <= 20; offset++) begin
      logic [31:0] value;
      int rises;
      int count;
      value = (offset % 2 == 1) ? 32'h00000C40 : 32'h00000B40;
      reg_write(A_CTRL, value);
      rises = ack_rises;
      @(posedge w_clk);
      w_addr  <= A_CTRL;
      w_write <= 1'b0;
      w_wdata <= 32'h0;
      w_req   <= 1'b1;
      fork
        begin
          repeat (offset) @(posedge core_clk);
          #(0.2);
          core_rst_n = 1'b0;
          @(posedge core_clk);
          #(0.1);
          sets_reset();
          repeat (5) @(posedge core_clk);
          #(0.2);
          core_rst_n = 1'b1;
        end
        begin
          count = 0;
          do begin
            @(posedge w_clk);
            count++;
            if (count > 400) begin
              fail($sformatf("core reset %0d cycles into a CTRL read: no w_ack", offset));
              finish_bench();
            end
          end while (w_ack !== 1'b1);
          data = w_rdata;
          err = w_err;
          finish_access("CTRL read cut by a core reset");
        end
      join
      wait_cfg(20);
      if (err !== 1'b0 || (data !== value && data !== 32'h00000A40)) begin
        fail($sformatf("core reset %0d cycles into a CTRL read: read 0x%08h err %b, expected 0x%08h or 0x00000A40", offset, data, err, value));
      end
      if (ack_rises - rises != 1) fail($sformatf("core reset %0d cycles into a CTRL read: %0d w_ack pulses for one request", offset, ack_rises - rises));
      reg_expect(A_CTRL, 32'h00000A40, 32'hFFFFFFFF, $sformatf("CTRL after a core reset %0d cycles into a read", offset));
    end
    wait_valid(1000, "after the core resets during reads");
    wait_frames(2);
    lane_reset_seen_by_core();
  endtask

  // LANE RESET AS CORE SEES IT

  // Core must follow the lane's own reset, not the port, so a 2 ns pulse or a reset that meets a
  // stopped lane clock may never let a stale or unaligned word out with n_valid high. The output
  // monitor checks every word against the lane history, where the words of a stopped clock are marked
  // as never presented.
  task automatic lane_reset_seen_by_core();
    logic [31:0] data;
    int drops;
    random_shadow(800, 14000, 19000, 200);
    coef_swap();
    wait_frames(4);
    reg_write(A_EVENTS, 32'h3FF);

    // a 2 ns pulse in mid-traffic, at four phases of the lane clock
    for (int k = 0; k < 4; k++) begin
      drops = valid_drops;
      @(posedge lane_clk[2]);
      #(0.1 + 0.45 * real'(k));
      $display("[%0t] resets: 2 ns pulse on s_lane2_rst_n (%0d)", $time, k);
      lane_rst_n[2] = 1'b0;
      #(2.0);
      lane_rst_n[2] = 1'b1;
      wait_core(40);
      wait_valid(4000, $sformatf("2 ns lane 2 reset %0d", k));
      if (valid_drops == drops) fail($sformatf("2 ns lane 2 reset %0d: n_valid never dropped", k));
      wait_frames(3);
      check_fill($sformatf("2 ns lane 2 reset %0d", k));
      reg_read(A_EVENTS, data);
      if (data[2] !== 1'b1) fail($sformatf("2 ns lane 2 reset %0d: EVENTS 0x%08h has no lane 2 reset", k, data));
      reg_write(A_EVENTS, 32'h3FF);
    end

    // reset asserted and released while the lane clock is stopped, the clock restarted 6 to 105 core cycles
    // after the release, so the restart meets the flush, the search and the hold of the other lanes
    for (int k = 0; k < 12; k++) begin
      drops = valid_drops;
      @(posedge lane_clk[2]);
      #(0.3);
      $display("[%0t] resets: lane 2 clock stopped, reset, released and restarted (%0d)", $time, k);
      lane_stop[2] = 1'b1;
      wait_core(20 + 7 * (k % 4));
      lane_rst_n[2] = 1'b0;
      wait_core(12);
      reg_read(A_STATUS, data);
      if (data[10] !== 1'b1 || data[0] !== 1'b0) fail($sformatf("lane 2 reset with its clock stopped: STATUS 0x%08h", data));
      lane_rst_n[2] = 1'b1;
      wait_core(6 + 9 * k);
      // the lane cannot leave its reset without clock edges, and core must still see it there
      if (k % 4 == 3) begin
        reg_read(A_STATUS, data);
        if (data[10] !== 1'b1) fail($sformatf("lane 2 reset released with its clock stopped: STATUS 0x%08h shows the lane out of reset", data));
      end
      lane_stop[2] = 1'b0;
      wait_core(12);
      wait_valid(4000, $sformatf("lane 2 clock restarted after its reset (%0d)", k));
      if (valid_drops == drops) fail($sformatf("lane 2 clock stopped (%0d): n_valid never dropped", k));
      wait_frames(3);
      check_fill($sformatf("lane 2 clock restarted (%0d)", k));
      reg_read(A_EVENTS, data);
      if (data[2] !== 1'b1) fail($sformatf("lane 2 reset with its clock stopped (%0d): EVENTS 0x%08h has no lane 2 reset", k, data));
      reg_write(A_EVENTS, 32'h3FF);
      reg_expect(A_STATUS, 32'h1, 32'h00000F01, "STATUS after the stopped lane 2 came back");
    end
  endtask

  // Both probes start on an even or odd w_clk edge as asked, so the core clock has the same phase.
  task automatic cfg_release_probe(input bit held, input int parity, output int edges);
    @(posedge w_clk);
    while (cfg_cycle % 2 != parity) @(posedge w_clk);
    #(1.0);
    w_rst_n = 1'b0;
    repeat (4) @(posedge w_clk);
    if (held) begin
      w_addr  <= A_ID;
      w_write <= 1'b0;
      w_wdata <= 32'h0;
      w_req   <= 1'b1;
    end
    #(CFG_PERIOD - 0.6);
    w_rst_n = 1'b1;
    repeat (2) @(posedge w_clk);
    if (!held) begin
      w_addr  <= A_ID;
      w_write <= 1'b0;
      w_wdata <= 32'h0;
      w_req   <= 1'b1;
    end
    edges = 2;
    do begin
      @(posedge w_clk);
      edges++;
      if (edges > 400) begin
        fail("no w_ack after the cfg reset release");
        finish_bench();
      end
    end while (w_ack !== 1'b1);
    if (w_rdata !== ID_VALUE || w_err !== 1'b0) fail($sformatf("ID read at the cfg reset release gave 0x%08h err %b", w_rdata, w_err));
    finish_access("ID read at the cfg reset release");
  endtask

  // REGISTER PORT

  task automatic expect_error(input bit write, input logic [15:0] addr, input string what);
    logic [31:0] data;
    logic err;
    reg_access(write, addr, 32'hFFFFFFFF, data, err);
    if (err !== 1'b1) fail($sformatf("%s at 0x%04h: w_err %b, expected 1", what, addr, err));
    if (!write && data !== 32'h0) fail($sformatf("%s at 0x%04h: w_rdata 0x%08h, expected 0", what, addr, data));
  endtask

  task automatic test_regport();
    logic [31:0] data;
    logic err;
    logic [15:0] rw_addr [12];
    logic [31:0] rw_mask [12];
    logic [31:0] rw_value [12];
    logic [15:0] ro_addr [10];
    logic [15:0] bad_addr [10];
    stim_mode = STIM_RANDOM;
    power_up(1.5, 1.0e-5);
    wait_valid(1000, "power-up");
    mode = MODE_OFF;

    // reset values
    reg_expect(A_ID, ID_VALUE, 32'hFFFFFFFF, "ID");
    reg_expect(A_CTRL, 32'h00000A40, 32'hFFFFFFFF, "CTRL reset");
    reg_expect(A_STATUS, 32'h00000001, 32'hFFFFFFFF, "STATUS after power-up");
    reg_expect(A_EVENTS, 32'h0, 32'hFFFFFEFF, "EVENTS after power-up");
    reg_expect(A_SETTLE, 32'd256, 32'hFFFFFFFF, "SETTLE reset");
    reg_expect(A_PHASE_INC, 32'd0, 32'hFFFFFFFF, "PHASE_INC reset");
    reg_expect(A_TRIM_SCALE, 32'd0, 32'hFFFFFFFF, "TRIM_SCALE reset");
    reg_expect(A_BG_STEP, 32'h00010101, 32'hFFFFFFFF, "BG_STEP reset");
    reg_expect(A_BG_DEAD, 32'd16, 32'hFFFFFFFF, "BG_DEAD reset");
    reg_expect(A_SOLVE_CYCLES, 32'd0, 32'hFFFFFFFF, "SOLVE_CYCLES reset");
    reg_expect(A_SOLVER_CELLS, 32'(EXPECTED_SOLVER_CELLS), 32'hFFFFFFFF, "SOLVER_CELLS");
    reg_expect(A_COMMAND, 32'd0, 32'hFFFFFFFF, "COMMAND read");
    reg_read(A_FILL, data);
    for (int l = 0; l < 4; l++) begin
      if (data[4 * l +: 4] < 4'd1 || data[4 * l +: 4] > 4'd6) fail($sformatf("FILL 0x%08h: lane %0d fill at release out of 1..6", data, l));
    end
    if (data[31:16] != 16'h0) fail($sformatf("FILL 0x%08h has bits above lane 3", data));
    for (int l = 0; l < 4; l++) begin
      reg_expect(A_SHADOW + 16'(4 * l), 32'd0, 32'hFFFFFFFF, "SHADOW_OFFSET reset");
      reg_expect(A_SHADOW + 16'(4 * l + 1), 32'd16384, 32'hFFFFFFFF, "SHADOW_GAIN reset");
      reg_expect(A_SHADOW + 16'(4 * l + 2), 32'd0, 32'hFFFFFFFF, "SHADOW_TRIM reset");
      reg_expect(A_ACTIVE + 16'(4 * l), 32'd0, 32'hFFFFFFFF, "ACTIVE_OFFSET reset");
      reg_expect(A_ACTIVE + 16'(4 * l + 1), 32'd16384, 32'hFFFFFFFF, "ACTIVE_GAIN reset");
      reg_expect(A_ACTIVE + 16'(4 * l + 2), 32'd0, 32'hFFFFFFFF, "ACTIVE_TRIM reset");
      for (int f = 0; f < 4; f++) reg_expect(A_CAL + 16'(4 * l + f), 32'd0, 32'hFFFFFFFF, "CAL reset");
    end

    // read-write registers, written back to back and read back
    rw_addr[0] = A_SETTLE;      rw_mask[0] = 32'h0000FFFF;
    rw_addr[1] = A_PHASE_INC;   rw_mask[1] = 32'h00FFFFFF;
    rw_addr[2] = A_TRIM_SCALE;  rw_mask[2] = 32'h0000FFFF;
    rw_addr[3] = A_BG_STEP;     rw_mask[3] = 32'h00FFFFFF;
    rw_addr[4] = A_BG_DEAD;     rw_mask[4] = 32'h0000FFFF;
    for (int l = 0; l < 4; l++) begin
      rw_addr[5 + l] = A_SHADOW + 16'(4 * l);
      rw_mask[5 + l] = 32'h0000FFFF;
    end
    rw_addr[9] = A_SHADOW + 16'h1;  rw_mask[9] = 32'h0000FFFF;
    rw_addr[10] = A_SHADOW + 16'h6; rw_mask[10] = 32'h000003FF;
    rw_addr[11] = A_SHADOW + 16'hE; rw_mask[11] = 32'h000003FF;
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 12; i++) begin
        rw_value[i] = (round == 0) ? 32'hFFFFFFFF : (round == 1) ? 32'h0 : $urandom;
        reg_write(rw_addr[i], rw_value[i]);
        reg_expect(rw_addr[i], rw_value[i] & rw_mask[i], 32'hFFFFFFFF, "read right after write");
      end
      for (int i = 0; i < 12; i++) reg_expect(rw_addr[i], rw_value[i] & rw_mask[i], 32'hFFFFFFFF, "read back");
    end

    for (int l = 0; l < 4; l++) begin
      reg_expect(A_ACTIVE + 16'(4 * l), 32'd0, 32'hFFFFFFFF, "ACTIVE_OFFSET after shadow writes without a swap");
      reg_expect(A_ACTIVE + 16'(4 * l + 1), 32'd16384, 32'hFFFFFFFF, "ACTIVE_GAIN after shadow writes without a swap");
      reg_expect(A_ACTIVE + 16'(4 * l + 2), 32'd0, 32'hFFFFFFFF, "ACTIVE_TRIM after shadow writes without a swap");
      if (lane_trim[l] !== 10'd0) fail($sformatf("s_lane%0d_trim moved without a swap", l));
    end

    // CTRL fields and clamping
    for (int v = 0; v < 16; v++) begin
      int flog;
      int blog;
      flog = (v < 4) ? 4 : (v > 10) ? 10 : v;
      blog = (v < 6) ? 6 : (v > 14) ? 14 : v;
      reg_write(A_CTRL, 32'hFFFFF000 | (32'(v) << 8) | (32'(v) << 4) | 32'h0);
      reg_expect(A_CTRL, (32'(blog) << 8) | (32'(flog) << 4), 32'hFFFFFFFF, $sformatf("CTRL clamping of %0d", v));
    end
    reg_write(A_CTRL, 32'h00000A47);
    reg_expect(A_CTRL, 32'h00000A47, 32'hFFFFFFFF, "CTRL enables");
    reg_write(A_CTRL, 32'h00000A40);
    // the frame length changed on the way, so the lanes search again
    command(CMD_REALIGN);
    wait_core(20);
    wait_valid(2000, "realign after the CTRL writes");
    reg_write(A_EVENTS, 32'h3FF);
    reg_expect(A_EVENTS, 32'h0, 32'h3FF, "EVENTS after clearing all");

    // read-only registers refuse writes and keep their value
    ro_addr[0] = A_ID;
    ro_addr[1] = A_STATUS;
    ro_addr[2] = A_FILL;
    ro_addr[3] = A_SOLVE_CYCLES;
    ro_addr[4] = A_SOLVER_CELLS;
    ro_addr[5] = A_ACTIVE;
    ro_addr[6] = A_ACTIVE + 16'h5;
    ro_addr[7] = A_CAL + 16'h2;
    ro_addr[8] = A_EST + 16'h1;
    ro_addr[9] = A_EST + 16'hE;
    for (int i = 0; i < 10; i++) expect_error(1'b1, ro_addr[i], "write to a read-only register");
    reg_expect(A_ID, ID_VALUE, 32'hFFFFFFFF, "ID after write attempts");
    reg_expect(A_SOLVER_CELLS, 32'(EXPECTED_SOLVER_CELLS), 32'hFFFFFFFF, "SOLVER_CELLS after write attempts");
    reg_expect(A_ACTIVE, 32'd0, 32'hFFFFFFFF, "ACTIVE_OFFSET after write attempt");
    reg_expect(A_ACTIVE + 16'h5, 32'd16384, 32'hFFFFFFFF, "ACTIVE_GAIN after write attempt");

    // unmapped addresses, both directions, change nothing
    bad_addr[0] = 16'h000D;
    bad_addr[1] = 16'h000F;
    bad_addr[2] = 16'h0013;
    bad_addr[3] = 16'h0027;
    bad_addr[4] = 16'h0043 + 16'h4;
    bad_addr[5] = 16'h0050;
    bad_addr[6] = 16'h0800;
    bad_addr[7] = 16'h0FFF;
    bad_addr[8] = 16'h1400;
    bad_addr[9] = 16'hFFFF;
    for (int i = 0; i < 10; i++) begin
      expect_error(1'b0, bad_addr[i], "read of an unmapped address");
      expect_error(1'b1, bad_addr[i], "write to an unmapped address");
    end
    for (int i = 0; i < 12; i++) reg_expect(rw_addr[i], rw_value[i] & rw_mask[i], 32'hFFFFFFFF, "after unmapped writes");
    reg_expect(A_CTRL, 32'h00000A40, 32'hFFFFFFFF, "CTRL after unmapped writes");

    // host trims at the ends of the range and beyond it are stored as written, committed, and clip nothing
    host_trim_extremes();

    // table: writes complete, reads fail
    reg_access(1'b1, A_TABLE + 16'h005, 32'h12345678, data, err);
    if (err !== 1'b0) fail("table write answered w_err");
    expect_error(1'b0, A_TABLE, "table read");
    expect_error(1'b0, A_TABLE + 16'h3FF, "table read");

    // events: two lane resets and a second cal_start, then W1C
    for (int l = 1; l < 4; l += 2) begin
      lane_rst_n[l] = 1'b0;
      wait_core(20);
      lane_rst_n[l] = 1'b1;
      wait_core(20);
    end
    command(CMD_CAL_START);
    reg_expect(A_STATUS, 32'h2, 32'h6, "STATUS cal_busy after cal_start");
    command(CMD_CAL_START);
    reg_expect(A_EVENTS, 32'h20A, 32'h20F, "EVENTS after lane resets and a second cal_start");
    reg_write(A_EVENTS, 32'h0);
    reg_expect(A_EVENTS, 32'h20A, 32'h20F, "EVENTS after writing 0");
    reg_write(A_EVENTS, 32'h2);
    reg_expect(A_EVENTS, 32'h208, 32'h20F, "EVENTS after W1C of bit 1");
    reg_write(A_EVENTS, 32'h208);
    reg_expect(A_EVENTS, 32'h0, 32'h20F, "EVENTS after W1C of the rest");
    expect_clips(32'h0, "lane resets and cal_start");
    wait_valid(2000, "after the lane resets");
    held_table_write_reset();
  endtask

  task automatic host_trim_extremes();
    logic [31:0] value [6];
    value = '{32'h000001FF, 32'h00000200, 32'hFFFFFFFF, 32'h7FFFFFFF, 32'h80000000, 32'h000003FE};
    for (int i = 0; i < 6; i++) begin
      for (int l = 0; l < 4; l++) begin
        reg_write(A_SHADOW + 16'(4 * l + 2), value[(i + l) % 6]);
        reg_expect(A_SHADOW + 16'(4 * l + 2), value[(i + l) % 6] & 32'h3FF, 32'hFFFFFFFF, "SHADOW_TRIM written by the host");
      end
      expect_clips(32'h0, $sformatf("host SHADOW_TRIM writes of 0x%08h and others", value[i]));
    end
    // the earlier writes left random offsets and gains in the shadow set, which go back to their reset values
    for (int l = 0; l < 4; l++) write_shadow(l, 0, 16384, (l % 2 == 0) ? 511 : -512);
    coef_swap();
    wait_status_clear(32'h8, 50, "swap of the host trims");
    for (int l = 0; l < 4; l++) begin
      reg_expect(A_ACTIVE + 16'(4 * l + 2), 32'(shadow_trim[l] & 10'h3FF), 32'hFFFFFFFF, "ACTIVE_TRIM of a host trim");
      if (sext10(lane_trim[l]) != shadow_trim[l]) fail($sformatf("s_lane%0d_trim is %0d after the swap of host trim %0d", l, sext10(lane_trim[l]), shadow_trim[l]));
    end
    expect_clips(32'h0, "commit of host trims at the ends of the range");
  endtask

  // A table write held by a pending table swap, then a cfg reset and a read of ID right after it. No
  // boundary passes while lane 0 is in reset, so the swap stays pending and the write stays held.
  task automatic held_table_write_reset();
    logic [31:0] data;
    logic [31:0] held_word;
    logic err;
    longint lane_release;
    int count;
    stim_low = -60;
    stim_high = 60;
    wait_frames(2);
    mode = MODE_EXACT;
    load_table(60, 67, 2000);
    table_swap();
    wait_status_clear(32'h10, 50, "first table swap");
    load_table(60, 67, 2000);
    write_ctrl(1'b0, 1'b1, 1'b0, 4, 10);
    wait_frames(4);

    lane_rst_n[0] = 1'b0;
    wait_core(20);
    table_swap();
    held_word = random_table_word(3000);
    @(posedge w_clk);
    w_addr  <= A_TABLE + 16'(128 * 3 + 63);
    w_write <= 1'b1;
    w_wdata <= held_word;
    w_req   <= 1'b1;
    table_word[active_half ^ 1][3][63] = held_word;
    table_known[active_half ^ 1][3][63] = 1'b1;
    repeat (8) begin
      @(posedge w_clk);
      if (w_ack !== 1'b0) fail("table write acknowledged while the table swap was pending");
    end
    #(1.3);
    w_rst_n = 1'b0;
    w_req <= 1'b0;
    repeat (4) @(posedge w_clk);
    #(CFG_PERIOD - 0.6);
    w_rst_n = 1'b1;
    w_addr  <= A_ID;
    w_write <= 1'b0;
    w_wdata <= 32'h0;
    w_req   <= 1'b1;
    lane_release = -1;
    fork
      begin
        wait_cfg(30);
        lane_rst_n[0] = 1'b1;
        lane_release = cfg_cycle;
      end
      begin
        count = 0;
        do begin
          @(posedge w_clk);
          count++;
          if (count > 4000) begin
            fail("no w_ack for the ID read after the cfg reset");
            finish_bench();
          end
        end while (w_ack !== 1'b1);
        data = w_rdata;
        err = w_err;
        // core takes the read only after the held write, which waits for the flip
        if (lane_release < 0) fail("ID read after the cfg reset acknowledged while the held table write was still waiting");
        finish_access("ID read after the cfg reset");
      end
    join
    if (data !== ID_VALUE || err !== 1'b0) fail($sformatf("ID read after a cfg reset during a held table write gave 0x%08h err %b", data, err));
    wait_valid(2000, "after the held table write");
    wait_status_clear(32'h10, 50, "table swap with the held write");
    reg_expect(A_STATUS, 32'h0, 32'h20, "table half after the swap with the held write");

    // the held write is in the new shadow half once, and a later write beside it lands too
    write_table_entry(5, 62, random_table_word(3000));
    table_swap();
    wait_status_clear(32'h10, 50, "table swap to the held write");
    wait_frames(6);
    table_swap();
    wait_status_clear(32'h10, 50, "table swap back");
    wait_frames(6);
    if (set_current != set_count - 1) fail("last table swap never reached the output");
  endtask

  // SWAPS

  task automatic test_swaps();
    logic [31:0] word;
    int flips_before;
    stim_mode = STIM_RANDOM;
    stim_low = -520;
    stim_high = 520;
    stim_bias[0] = 180;
    stim_bias[1] = -200;
    stim_bias[2] = 90;
    stim_bias[3] = -60;
    power_up(1.5, 1.0e-5);
    wait_valid(1000, "power-up");
    random_shadow(300, 15000, 17500, 60);
    coef_swap();
    wait_frames(6);
    check_active_matches_shadow("swaps start");

    // background swaps on offset only
    reg_write(A_BG_STEP, 32'h00000003);
    reg_write(A_BG_DEAD, 32'd4);
    write_ctrl(1'b1, 1'b0, 1'b0, 4, 6);
    start_decode(3, 0);
    wait_frames(16);
    if (decode_commits == 0) fail("no background swaps before the table load");
    $display("swaps: %0d background commits before the table load", decode_commits);

    // table A into half 1 while background swaps go on
    load_table(40, 87, 2500);
    table_swap();
    wait_status_clear(32'h10, 50, "table swap 1");
    reg_expect(A_STATUS, 32'h20, 32'h20, "table half after swap 1");
    write_ctrl(1'b1, 1'b1, 1'b0, 4, 6);
    decode_half = 1;
    wait_frames(8);
    flips_before = decode_half_flips;

    // table B into half 0, then swap back to it
    load_table(40, 87, 2500);
    if (decode_half_flips != flips_before) fail("table half changed during the table load");
    table_swap();
    // this write is held until the swap has taken effect and lands in the new shadow half (1)
    word = random_table_word(6000);
    write_table_entry(0, 64, word);
    write_table_entry(4, 63, random_table_word(6000));
    wait_status_clear(32'h10, 50, "table swap 2");
    reg_expect(A_STATUS, 32'h0, 32'h20, "table half after swap 2");
    wait_frames(8);
    if (decode_half != 0) fail("output does not use table half 0 after the second table swap");

    // back to the modified half 1
    table_swap();
    wait_status_clear(32'h10, 50, "table swap 3");
    reg_expect(A_STATUS, 32'h20, 32'h20, "table half after swap 3");
    wait_frames(8);
    if (decode_half != 1) fail("output does not use table half 1 after the third table swap");
    if (decode_half_flips != 2) fail($sformatf("table half flipped %0d times in the output for two table swaps after inl_enable", decode_half_flips));
    if (decode_commits < 20) fail($sformatf("only %0d background commits during the run", decode_commits));
    $display("swaps: %0d background commits, %0d table half flips", decode_commits, decode_half_flips);
    swap_locks();
  endtask

  // Requests that meet a pending swap, checked sample by sample. Frames of 512 words leave about 1000 core
  // cycles between boundaries, so the accesses below certainly fall between a request and its boundary.
  task automatic swap_locks();
    logic [31:0] data;
    logic [31:0] held_word;
    logic err;
    longint start;
    int duration;
    int lane;
    int request_offset [4];
    int request_gain [4];
    int request_trim [4];

    // background updates off, long frames, a small stimulus on table segments 62 to 65
    write_ctrl(1'b0, 1'b1, 1'b0, 4, 6);
    wait_frames(4);
    mode = MODE_OFF;
    for (int l = 0; l < 4; l++) stim_bias[l] = 0;
    stim_low = -60;
    stim_high = 60;
    frame_log2 = 9;
    write_ctrl(1'b0, 1'b1, 1'b0, 9, 6);
    restart_lanes();
    wait_core(40);
    command(CMD_REALIGN);
    wait_core(20);
    wait_valid(8000, "realign with 512-word frames");
    load_table(60, 67, 2000);
    table_swap();
    wait_status_clear(32'h10, 50, "table swap before the lock checks");
    load_table(60, 67, 2000);
    random_shadow(400, 15000, 17500, 100);
    coef_swap();
    wait_status_clear(32'h8, 50, "coefficient swap before the lock checks");
    wait_frames(1);
    set_current = set_count - 1;
    skip_until = core_cycle + 8;
    mode = MODE_EXACT;
    wait_frames(2);

    // a table write right after a table swap is held past the flip and lands in the new shadow half
    wait_lane0_word(16);
    table_swap();
    reg_read(A_STATUS, data);
    if (data[4] !== 1'b1) fail($sformatf("STATUS 0x%08h right after a table swap shows no swap pending", data));
    held_word = random_table_word(6000);
    start = core_cycle;
    write_table_entry(0, 64, held_word);
    duration = int'(core_cycle - start);
    if (duration < 150) fail($sformatf("table write issued before the flip completed after %0d core cycles, so it was not held", duration));
    reg_read(A_STATUS, data);
    if (data[4] !== 1'b0 || data[5] !== 1'(active_half)) fail($sformatf("STATUS 0x%08h after the held table write, expected the swap done and half %0d", data, active_half));
    for (int s = 1; s < 8; s++) write_table_entry(s, 64, random_table_word(6000));
    wait_frames(2);
    if (set_current != set_count - 1) fail("the table swap with a held write never reached the output");

    // the held writes go live with the next swap
    table_swap();
    wait_status_clear(32'h10, 50, "table swap to the held writes");
    wait_frames(2);
    if (set_current != set_count - 1) fail("the table swap to the held writes never reached the output");
    $display("swaps: table write held for %0d core cycles by a pending table swap", duration);

    // shadow writes while a coefficient swap is pending fail and change nothing
    for (int round = 0; round < 2; round++) begin
      lane = 1 + 2 * round;
      for (int l = 0; l < 4; l++) begin
        request_offset[l] = shadow_offset[l];
        request_gain[l] = shadow_gain[l];
        request_trim[l] = shadow_trim[l];
      end
      wait_lane0_word(16);
      coef_swap();
      reg_read(A_STATUS, data);
      if (data[3] !== 1'b1) fail($sformatf("STATUS 0x%08h right after a coefficient swap shows no swap pending", data));
      // every lane, since each lane has its own write select
      for (int l = 0; l < 4; l++) begin
        reg_access(1'b1, A_SHADOW + 16'(4 * l), 32'((request_offset[l] + 1111) & 16'hFFFF), data, err);
        if (err !== 1'b1) fail($sformatf("SHADOW_OFFSET %0d written while a coefficient swap was pending: w_err %b, expected 1", l, err));
      end
      reg_access(1'b1, A_SHADOW + 16'(4 * lane + 1), 32'(request_gain[lane] + 777), data, err);
      if (err !== 1'b1) fail($sformatf("SHADOW_GAIN %0d written while a coefficient swap was pending: w_err %b, expected 1", lane, err));
      if (round == 1) begin
        reg_access(1'b1, A_SHADOW + 16'(4 * lane + 2), 32'((request_trim[lane] + 55) & 10'h3FF), data, err);
        if (err !== 1'b1) fail($sformatf("SHADOW_TRIM %0d written while a coefficient swap was pending: w_err %b, expected 1", lane, err));
      end
      reg_read(A_STATUS, data);
      if (data[3] !== 1'b1) fail($sformatf("STATUS 0x%08h: the swap was no longer pending after the refused writes, so the check proves nothing", data));
      for (int l = 0; l < 4; l++) reg_expect(A_SHADOW + 16'(4 * l), 32'(request_offset[l] & 16'hFFFF), 32'hFFFFFFFF, "SHADOW_OFFSET after a refused write");
      reg_expect(A_SHADOW + 16'(4 * lane + 1), 32'(request_gain[lane]), 32'hFFFFFFFF, "SHADOW_GAIN after a refused write");
      reg_expect(A_SHADOW + 16'(4 * lane + 2), 32'(request_trim[lane] & 10'h3FF), 32'hFFFFFFFF, "SHADOW_TRIM after a refused write");
      wait_status_clear(32'h8, 50, "coefficient swap with refused writes");
      check_active_matches_shadow($sformatf("swap with refused shadow writes (round %0d)", round));

      // once STATUS[3] has fallen the same write goes through
      reg_access(1'b1, A_SHADOW + 16'(4 * lane), 32'((request_offset[lane] + 1111) & 16'hFFFF), data, err);
      if (err !== 1'b0) fail($sformatf("SHADOW_OFFSET %0d written after STATUS[3] fell: w_err %b", lane, err));
      shadow_offset[lane] = sext16(16'(request_offset[lane] + 1111));
      reg_expect(A_SHADOW + 16'(4 * lane), 32'(shadow_offset[lane] & 16'hFFFF), 32'hFFFFFFFF, "SHADOW_OFFSET after STATUS[3] fell");
      coef_swap();
      wait_status_clear(32'h8, 50, "coefficient swap after the lock");
      wait_frames(2);
      check_active_matches_shadow($sformatf("swap after the lock (round %0d)", round));
    end
    if (set_current != set_count - 1) fail("the last coefficient swap never reached the output");
  endtask

  // TONE ENABLE TIMES
  longint tone_rise_cycle = -1;
  longint tone_fall_cycle = -1;
  logic   tone_previous = 1'b0;
  always @(posedge core_clk) begin : tone_monitor
    if (core_rst_n === 1'b1) begin
      if (tone_en === 1'b1 && tone_previous !== 1'b1) tone_rise_cycle = core_cycle;
      if (tone_en !== 1'b1 && tone_previous === 1'b1) tone_fall_cycle = core_cycle;
    end
    tone_previous = tone_en;
  end

  // BACKGROUND

  int bg_last_change;
  int trim_seen [4];
  always @(posedge core_clk) begin : trim_monitor
    if (test_name == "background" && mode == MODE_DECODE) begin
      for (int l = 0; l < 4; l++) begin
        if (sext10(lane_trim[l]) != trim_seen[l]) begin
          trim_seen[l] = sext10(lane_trim[l]);
          bg_last_change = int'(core_cycle);
          note_trim(l, trim_seen[l]);
        end
      end
    end
  end

  int trim_history [4][4];
  int trim_history_count [4];
  task automatic note_trim(input int lane, input int value);
    int n;
    n = trim_history_count[lane];
    trim_history[lane][n % 4] = value;
    trim_history_count[lane] = n + 1;
    n++;
    if (n >= 4 && check_alternation && trim_history[lane][(n - 1) % 4] == trim_history[lane][(n - 3) % 4] &&
        trim_history[lane][(n - 2) % 4] == trim_history[lane][(n - 4) % 4]) begin
      fail($sformatf("lane %0d trim alternates between %0d and %0d", lane,
                     trim_history[lane][(n - 1) % 4], trim_history[lane][(n - 2) % 4]));
    end
  endtask

  // Estimator sums of one signal period (which equals one block) for the given coefficients.
  task automatic model_estimator(input int block_log2, input int offsets [4], input int gains [4], input int trims [4],
                                 output int means [4], output int mags [4], output int corrs [4], output real mean_x [4],
                                 output real mag_x [4]);
    int y [65536];
    int x;
    real value;
    real t;
    longint total [4];
    longint magnitude [4];
    longint correlation [4];
    int lane;
    int sign;
    for (int l = 0; l < 4; l++) begin
      total[l] = 0;
      magnitude[l] = 0;
      correlation[l] = 0;
      mean_x[l] = 0.0;
      mag_x[l] = 0.0;
    end
    for (int n = 0; n < tone_period; n++) begin
      lane = n % 4;
      t = real'(n) + inject_skew[lane] + real'(trims[lane]) * trim_lsb;
      value = 0.0;
      for (int k = 0; k < TONES; k++) begin
        value += tone_amplitude * $cos(2.0 * 3.141592653589793 * tone_bin[k] * t / real'(tone_period) + tone_phase[k]);
      end
      value = inject_offset[lane] + inject_gain[lane] * value;
      x = int'($floor(value + 0.5));
      if (x > 2047) x = 2047;
      if (x < -2048) x = -2048;
      mean_x[lane] += real'(x) * 4.0 / real'(tone_period);
      mag_x[lane] += ((16.0 * real'(x) - real'(offsets[lane])) < 0.0 ? -(16.0 * real'(x) - real'(offsets[lane])) : (16.0 * real'(x) - real'(offsets[lane]))) * 4.0 / real'(tone_period);
      y[n] = correct(x, offsets[lane], gains[lane], 1'b0, 32'h0);
    end
    for (int n = 0; n < tone_period; n++) begin
      lane = n % 4;
      total[lane] += y[n];
      magnitude[lane] += (y[n] < 0) ? -y[n] : y[n];
      sign = (y[n] > 0) ? 1 : (y[n] < 0) ? -1 : 0;
      correlation[lane] += sign * (y[(n + 1) % tone_period] - y[(n + tone_period - 1) % tone_period]);
    end
    for (int l = 0; l < 4; l++) begin
      means[l] = int'(total[l] >>> block_log2);
      mags[l] = int'(magnitude[l] >>> block_log2);
      corrs[l] = int'(correlation[l] >>> block_log2);
    end
  endtask

  // One estimator decision at its threshold. Lane L is detuned in one field, up or down, so that its error
  // is the largest, then the dead band is set exactly at that error (no step) and one below it (one step).
  int settled_offset [4];
  int settled_gain [4];
  int settled_trim [4];
  int detuned_lane = -1;

  task automatic threshold_case(input int lane, input int field, input int direction, input int block_log2,
                                input int block_cycles);
    int value [4];
    int model_offset [4];
    int model_gain [4];
    int model_trim [4];
    int model_means [4];
    int model_mags [4];
    int model_corrs [4];
    real mean_x [4];
    real mag_x [4];
    int error [4];
    int magnitude;
    int dead_step;
    int dead_still;
    int earlier;
    int after;
    int expected;
    logic [31:0] data;
    string name;
    name = (field == 0) ? "offset" : (field == 1) ? "gain" : "trim";
    write_ctrl(1'b0, 1'b0, 1'b0, 4, block_log2);
    decode_free = 1'b1;
    if (detuned_lane >= 0 && detuned_lane != lane) begin
      write_shadow(detuned_lane, settled_offset[detuned_lane], settled_gain[detuned_lane], settled_trim[detuned_lane]);
    end
    case (field)
      0: write_shadow(lane, settled_offset[lane] + direction * 3000, settled_gain[lane], settled_trim[lane]);
      1: write_shadow(lane, settled_offset[lane], settled_gain[lane] + direction * 2000, settled_trim[lane]);
      default: write_shadow(lane, settled_offset[lane], settled_gain[lane], settled_trim[lane] + direction * 60);
    endcase
    detuned_lane = lane;
    coef_swap();
    reg_write(A_BG_STEP, field == 0 ? 32'd100 : field == 1 ? 32'd250 << 8 : 32'd8 << 16);
    wait_core(2 * block_cycles + 64);
    decode_free = 1'b0;

    // every estimator output against the reference on the same stimulus, then the one under test
    for (int l = 0; l < 4; l++) begin
      model_offset[l] = decode_offset[l];
      model_gain[l] = decode_gain[l];
      model_trim[l] = trim_seen[l];
    end
    model_estimator(block_log2, model_offset, model_gain, model_trim, model_means, model_mags, model_corrs, mean_x, mag_x);
    for (int l = 0; l < 4; l++) begin
      for (int f = 0; f < 3; f++) begin
        int reference;
        reg_read(A_EST + 16'(4 * l + f), data);
        reference = (f == 0) ? model_means[l] : (f == 1) ? model_mags[l] : model_corrs[l];
        if (((f == 1) ? int'(data[15:0]) : sext16(data[15:0])) != ((f == 1) ? (reference & 16'hFFFF) : reference))
          fail($sformatf("%s threshold case of lane %0d: EST field %0d of lane %0d is 0x%04h, model %0d", name, lane, f, l, data[15:0], reference));
        if (f == field) value[l] = (f == 1) ? int'(data[15:0]) : sext16(data[15:0]);
      end
    end
    // gain and trim are judged against lane 0, the reference, which never steps them
    for (int l = 0; l < 4; l++) error[l] = (field == 0) ? value[l] : value[l] - value[0];
    if (field != 0 && lane == 0) begin
      reference_case(field, direction, block_log2, block_cycles, error);
      return;
    end
    magnitude = (error[lane] < 0) ? -error[lane] : error[lane];
    dead_still = magnitude;
    dead_step = dead_still - 1;
    for (int l = 0; l < 4; l++) begin
      int other;
      other = (error[l] < 0) ? -error[l] : error[l];
      if (l != lane && (field == 0 || l != 0) && other > dead_step - 2) begin
        fail($sformatf("threshold case lane %0d %s: lane %0d error %0d too close to lane %0d error %0d", lane, name, l, error[l], lane, error[lane]));
        return;
      end
    end

    // dead band at the error: nothing moves
    earlier = decode_commits;
    reg_write(A_BG_DEAD, 32'(dead_still));
    write_ctrl(1'b1, 1'b0, 1'b0, 4, block_log2);
    wait_core(2 * block_cycles);
    write_ctrl(1'b0, 1'b0, 1'b0, 4, block_log2);
    wait_frames(2);
    case (field)
      0: earlier = (decode_offset[lane] != settled_offset[lane] + direction * 3000) ? -1 : earlier;
      1: earlier = (decode_gain[lane] != settled_gain[lane] + direction * 2000) ? -1 : earlier;
      default: earlier = (trim_seen[lane] != settled_trim[lane] + direction * 60) ? -1 : earlier;
    endcase
    if (earlier < 0) fail($sformatf("lane %0d %s stepped with its error %0d at the dead band %0d", lane, name, error[lane], dead_still));

    // one below: lane L alone steps against its error
    reg_write(A_BG_DEAD, 32'(dead_step));
    case (field)
      0: earlier = decode_offset[lane];
      1: earlier = decode_gain[lane];
      default: earlier = trim_seen[lane];
    endcase
    write_ctrl(1'b1, 1'b0, 1'b0, 4, block_log2);
    wait_core(block_cycles + block_cycles / 2);
    write_ctrl(1'b0, 1'b0, 1'b0, 4, block_log2);
    wait_frames(2);
    case (field)
      0: after = decode_offset[lane];
      1: after = decode_gain[lane];
      default: after = trim_seen[lane];
    endcase
    // offset follows the mean, gain and trim go against the lane's excess
    expected = (field == 0) ? ((error[lane] > 0) ? 100 : -100) : (field == 1) ? ((error[lane] > 0) ? -250 : 250) : ((error[lane] > 0) ? -8 : 8);
    if (!(after - earlier == expected || after - earlier == 2 * expected))
      fail($sformatf("lane %0d %s moved by %0d with its error %0d above the dead band %0d, expected %0d", lane, name, after - earlier, error[lane], dead_step, expected));
    for (int l = 0; l < 4; l++) begin
      if (l != lane && (decode_offset[l] != settled_offset[l] || decode_gain[l] != settled_gain[l] || trim_seen[l] != settled_trim[l]))
        fail($sformatf("lane %0d moved in the %s threshold case of lane %0d", l, name, lane));
    end
    $display("threshold: lane %0d %s error %0d, dead band %0d still, %0d moved by %0d", lane, name, error[lane], dead_still, dead_step, after - earlier);
  endtask

  // Lane 0 detuned in gain or trim. Lane 0 never steps them, and lanes 1 to 3 all see an error against it:
  // with the dead band at their largest error nothing moves, and one below their smallest all three step.
  task automatic reference_case(input int field, input int direction, input int block_log2, input int block_cycles,
                                input int error [4]);
    int largest;
    int smallest;
    int magnitude;
    int start_value [4];
    int moved;
    int expected;
    string name;
    name = (field == 1) ? "gain" : "trim";
    largest = 0;
    smallest = 1 << 30;
    for (int l = 1; l < 4; l++) begin
      magnitude = (error[l] < 0) ? -error[l] : error[l];
      if (magnitude > largest) largest = magnitude;
      if (magnitude < smallest) smallest = magnitude;
    end
    if (smallest < 8) begin
      fail($sformatf("reference case %s: lanes 1 to 3 errors %0d %0d %0d against lane 0 are too small", name, error[1], error[2], error[3]));
      return;
    end

    // dead band at the largest error: nothing moves
    reg_write(A_BG_DEAD, 32'(largest));
    write_ctrl(1'b1, 1'b0, 1'b0, 4, block_log2);
    wait_core(2 * block_cycles);
    write_ctrl(1'b0, 1'b0, 1'b0, 4, block_log2);
    wait_frames(2);
    for (int l = 0; l < 4; l++) begin
      start_value[l] = (field == 1) ? decode_gain[l] : trim_seen[l];
      expected = (l == 0) ? ((field == 1) ? settled_gain[0] + direction * 2000 : settled_trim[0] + direction * 60)
                          : ((field == 1) ? settled_gain[l] : settled_trim[l]);
      if (start_value[l] != expected)
        fail($sformatf("reference case %s: lane %0d moved to %0d at the dead band %0d, errors %0d %0d %0d", name, l, start_value[l], largest, error[1], error[2], error[3]));
    end

    // one below the smallest: lanes 1 to 3 step against their error, lane 0 stays
    reg_write(A_BG_DEAD, 32'(smallest - 1));
    write_ctrl(1'b1, 1'b0, 1'b0, 4, block_log2);
    wait_core(block_cycles + block_cycles / 2);
    write_ctrl(1'b0, 1'b0, 1'b0, 4, block_log2);
    wait_frames(2);
    for (int l = 0; l < 4; l++) begin
      moved = ((field == 1) ? decode_gain[l] : trim_seen[l]) - start_value[l];
      expected = (l == 0) ? 0 : (field == 1) ? ((error[l] > 0) ? -250 : 250) : ((error[l] > 0) ? -8 : 8);
      if (!(moved == expected || moved == 2 * expected))
        fail($sformatf("reference case %s: lane %0d moved by %0d with its error %0d against lane 0 above the dead band %0d, expected %0d",
                       name, l, moved, error[l], smallest - 1, expected));
      if (decode_offset[l] != settled_offset[l] || (field == 1 ? trim_seen[l] != settled_trim[l] : decode_gain[l] != settled_gain[l]))
        fail($sformatf("reference case %s: lane %0d moved in another field", name, l));
    end
    $display("threshold: lane 0 %s detuned by %0d, errors against it %0d %0d %0d, dead band %0d still, %0d moves lanes 1 to 3",
             name, direction * ((field == 1) ? 2000 : 60), error[1], error[2], error[3], largest, smallest - 1);

    // lanes 1 to 3 back to their settled values for the next case
    decode_free = 1'b1;
    for (int l = 1; l < 4; l++) write_shadow(l, settled_offset[l], settled_gain[l], settled_trim[l]);
    coef_swap();
  endtask

  task automatic test_background();
    int block_log2;
    int dead;
    int step_offset;
    int step_gain;
    int step_trim;
    int blocks;
    int block_cycles;
    int means [4];
    int mags [4];
    int corrs [4];
    real mean_x [4];
    real mag_x [4];
    int trims [4];
    real mag_reference;
    real corr_reference;
    real level;
    real target;
    int commits;
    logic [31:0] data;
    block_log2 = 10;
    if ($value$plusargs("block_log2=%d", block_log2)) $display("background: block_log2 %0d", block_log2);
    dead = 64;
    step_offset = 100;
    step_gain = 250;
    step_trim = 8;
    blocks = 44;
    tone_period = 4 << block_log2;
    block_cycles = 1 << (block_log2 - 1);
    for (int k = 0; k < TONES; k++) begin
      tone_bin[k] = real'(tone_period / 25 + $urandom_range(tone_period * 8 / 25));
      tone_phase[k] = real'($urandom_range(62831)) / 10000.0;
    end
    for (int l = 0; l < 4; l++) begin
      inject_offset[l] = real'(int'($urandom_range(1920)) - 960) / 16.0;
      inject_gain[l] = 1.0 + (real'($urandom_range(900)) - 450.0) / 10000.0;
      inject_skew[l] = (real'($urandom_range(800)) - 400.0) / 10000.0;
      trim_seen[l] = 0;
      trim_history_count[l] = 0;
    end
    $display("background: offsets %0.3f %0.3f %0.3f %0.3f LSB, gains %0.4f %0.4f %0.4f %0.4f, skews %0.4f %0.4f %0.4f %0.4f",
             inject_offset[0], inject_offset[1], inject_offset[2], inject_offset[3],
             inject_gain[0], inject_gain[1], inject_gain[2], inject_gain[3],
             inject_skew[0], inject_skew[1], inject_skew[2], inject_skew[3]);
    stim_mode = STIM_MULTITONE;
    check_alternation = 1'b1;
    power_up(1.5, 1.0e-5);
    wait_valid(1000, "power-up");
    reg_write(A_BG_STEP, (32'(step_trim) << 16) | (32'(step_gain) << 8) | 32'(step_offset));
    reg_write(A_BG_DEAD, 32'(dead));
    bg_last_change = int'(core_cycle);
    write_ctrl(1'b1, 1'b0, 1'b0, 4, block_log2);
    decode_known = 1'b0;
    decode_free = 1'b1;
    decode_step_offset = step_offset;
    decode_step_gain = step_gain;
    mode = MODE_DECODE;
    wait_frames(2);
    decode_free = 1'b0;
    for (int b = 0; b < blocks; b++) begin
      commits = decode_commits;
      wait_core(block_cycles);
      if (decode_commits != commits) bg_last_change = int'(core_cycle);
    end
    $display("background: offsets %0d %0d %0d %0d, gains %0d %0d %0d %0d, trims %0d %0d %0d %0d, last change at block %0d of %0d",
             decode_offset[0], decode_offset[1], decode_offset[2], decode_offset[3],
             decode_gain[0], decode_gain[1], decode_gain[2], decode_gain[3],
             trim_seen[0], trim_seen[1], trim_seen[2], trim_seen[3],
             blocks - int'((core_cycle - longint'(bg_last_change)) / block_cycles), blocks);
    if (core_cycle - longint'(bg_last_change) < 12 * block_cycles) fail("coefficients still moving in the last 12 blocks");

    // the reference estimator on the same stimulus must see every lane inside the dead band
    for (int l = 0; l < 4; l++) trims[l] = trim_seen[l];
    model_estimator(block_log2, decode_offset, decode_gain, trims, means, mags, corrs, mean_x, mag_x);
    // lane 0 is the reference for gain and trim, so the others settle on its level and its correlation
    mag_reference = real'(mags[0]);
    corr_reference = real'(corrs[0]);
    level = real'(decode_gain[0]) * mag_x[0];
    if (decode_gain[0] != 16384 || trim_seen[0] != 0)
      fail($sformatf("lane 0 settled at gain %0d and trim %0d, the reference never steps from 16384 and 0", decode_gain[0], trim_seen[0]));
    for (int l = 0; l < 4; l++) begin
      $display("lane %0d: model mean %0d mag %0d corr %0d", l, means[l], mags[l], corrs[l]);
      if (means[l] > dead + 1 || means[l] < -dead - 1) fail($sformatf("lane %0d offset outside the dead band (model mean %0d)", l, means[l]));
      if (real'(mags[l]) - mag_reference > real'(dead + 1) || real'(mags[l]) - mag_reference < -real'(dead + 1))
        fail($sformatf("lane %0d gain outside the dead band (model mag %0d, lane 0 %0.2f)", l, mags[l], mag_reference));
      if (real'(corrs[l]) - corr_reference > real'(dead + 1) || real'(corrs[l]) - corr_reference < -real'(dead + 1))
        fail($sformatf("lane %0d trim outside the dead band (model corr %0d, lane 0 %0.2f)", l, corrs[l], corr_reference));
      target = 16.0 * mean_x[l] - 8.0 * 16384.0 / real'(decode_gain[l]);
      if (real'(decode_offset[l]) - target > real'(step_offset) || real'(decode_offset[l]) - target < -real'(step_offset))
        fail($sformatf("lane %0d offset %0d more than one step from its target %0.1f", l, decode_offset[l], target));
      target = level / mag_x[l];
      if (real'(decode_gain[l]) - target > real'(step_gain) || real'(decode_gain[l]) - target < -real'(step_gain))
        fail($sformatf("lane %0d gain %0d more than one step from its target %0.1f", l, decode_gain[l], target));
      reg_read(A_EST + 16'(4 * l), data);
      if (sext16(data[15:0]) != means[l]) fail($sformatf("EST_MEAN %0d is %0d, model %0d", l, sext16(data[15:0]), means[l]));
      reg_read(A_EST + 16'(4 * l + 1), data);
      if (int'(data[15:0]) != (mags[l] & 16'hFFFF)) fail($sformatf("EST_MAG %0d is %0d, model %0d", l, data[15:0], mags[l]));
      reg_read(A_EST + 16'(4 * l + 2), data);
      if (sext16(data[15:0]) != corrs[l]) fail($sformatf("EST_CORR %0d is %0d, model %0d", l, sext16(data[15:0]), corrs[l]));
      reg_expect(A_ACTIVE + 16'(4 * l + 2), 32'(trims[l] & 10'h3FF), 32'hFFFFFFFF, "ACTIVE_TRIM against the trim pins");
    end
    $display("background: residual skew %0.4f %0.4f %0.4f %0.4f samples (injected %0.4f %0.4f %0.4f %0.4f)",
             inject_skew[0] + real'(trims[0]) * trim_lsb, inject_skew[1] + real'(trims[1]) * trim_lsb,
             inject_skew[2] + real'(trims[2]) * trim_lsb, inject_skew[3] + real'(trims[3]) * trim_lsb,
             inject_skew[0], inject_skew[1], inject_skew[2], inject_skew[3]);

    // the errors change below, so the fixed-error checks end here
    check_alternation = 1'b0;
    for (int l = 0; l < 4; l++) begin
      settled_offset[l] = decode_offset[l];
      settled_gain[l] = decode_gain[l];
      settled_trim[l] = trim_seen[l];
    end
    for (int l = 0; l < 4; l++) begin
      for (int f = 0; f < 3; f++) begin
        threshold_case(l, f, 1, block_log2, block_cycles);
        threshold_case(l, f, -1, block_log2, block_cycles);
      end
    end
    decode_free = 1'b1;
    write_shadow(detuned_lane, settled_offset[detuned_lane], settled_gain[detuned_lane], settled_trim[detuned_lane]);
    coef_swap();
    wait_core(block_cycles);
    decode_free = 1'b0;
    reg_write(A_BG_STEP, (32'(step_trim) << 16) | (32'(step_gain) << 8) | 32'(step_offset));
    reg_write(A_BG_DEAD, 32'(dead));

    // with background updates off the estimators keep measuring but write no shadow
    write_ctrl(1'b0, 1'b0, 1'b0, 4, block_log2);
    reg_read(A_EST, data);
    means[0] = sext16(data[15:0]);
    wait_status_clear(32'h8, 50, "before the host shadow write");
    reg_write(A_SHADOW, 32'((decode_offset[0] + 1000) & 16'hFFFF));
    inject_offset[0] = inject_offset[0] + 20.0;
    wait_core(4 * block_cycles);
    reg_expect(A_SHADOW, 32'((decode_offset[0] + 1000) & 16'hFFFF), 32'hFFFFFFFF, "SHADOW_OFFSET 0 with background updates off");
    reg_expect(A_ACTIVE, 32'(decode_offset[0] & 16'hFFFF), 32'hFFFFFFFF, "ACTIVE_OFFSET 0 with background updates off");
    reg_read(A_EST, data);
    if (sext16(data[15:0]) - means[0] < 200) fail($sformatf("EST_MEAN 0 went from %0d to %0d after a 20 LSB offset step with background updates off", means[0], sext16(data[15:0])));
    commits = decode_commits;

    // and on again, the estimator overwrites the host value with active plus a step
    write_ctrl(1'b1, 1'b0, 1'b0, 4, block_log2);
    wait_core(3 * block_cycles);
    reg_read(A_SHADOW, data);
    if (sext16(data[15:0]) == decode_offset[0] + 1000) fail("SHADOW_OFFSET 0 kept the host value after background updates were enabled again");
    if (decode_commits == commits) fail("no commit after background updates were enabled again with a 20 LSB offset error");

    estimator_levels();
    background_clips();
  endtask

  // Constant lane levels with offset 0 and gain 1.0 give y = 16x, so every term of a block is the same and the
  // registers follow in closed form. Each slope is a multiple of 16, which leaves its low bits at 0.
  task automatic estimator_levels();
    int levels [2][4];
    int y [4];
    int expected [3];
    int seen;
    string field [3];
    logic [31:0] data;
    levels = '{'{40, -25, 90, 60}, '{-70, 30, -15, -50}};
    field = '{"EST_MEAN", "EST_MAG", "EST_CORR"};
    mode = MODE_OFF;
    write_ctrl(1'b0, 1'b0, 1'b0, 4, 6);
    for (int l = 0; l < 4; l++) write_shadow(l, 0, 16384, 0);
    coef_swap();
    wait_status_clear(32'h8, 50, "unit coefficients before the level check");
    tone_amplitude = 0.0;
    for (int p = 0; p < 2; p++) begin
      for (int l = 0; l < 4; l++) begin
        inject_offset[l] = real'(levels[p][l]);
        y[l] = 16 * levels[p][l];
      end
      // blocks of 64 samples are 32 core cycles, so several whole blocks see only the new levels
      wait_core(300);
      for (int l = 0; l < 4; l++) begin
        expected[0] = y[l];
        expected[1] = (y[l] < 0) ? -y[l] : y[l];
        expected[2] = ((y[l] > 0) ? 1 : -1) * (y[(l + 1) % 4] - y[(l + 3) % 4]);
        for (int f = 0; f < 3; f++) begin
          reg_read(A_EST + 16'(4 * l + f), data);
          seen = (f == 1) ? int'(data[15:0]) : sext16(data[15:0]);
          if (seen != expected[f])
            fail($sformatf("constant levels %0d %0d %0d %0d LSB: %s %0d is %0d, expected %0d", levels[p][0], levels[p][1],
                           levels[p][2], levels[p][3], field[f], l, seen, expected[f]));
        end
      end
    end
    $display("background: estimator registers checked at two sets of constant lane levels");
  endtask

  // BACKGROUND TRIM CLIPS

  // A timed W1C of the clip bits or read of EVENTS.
  task automatic timed_events(input bit write, input longint goal, input int shift, output longint take, output logic [31:0] data);
    logic err;
    timed_access(write, A_EVENTS, write ? CLIP_BITS : 32'h0, goal, shift, take, data, err);
    if (err !== 1'b0) fail($sformatf("timed %s of EVENTS answered w_err=%b", write ? "W1C" : "read", err));
  endtask

  // Trim step direction of a lane at constant levels, by the estimator rule with y = 16 x: corr_L =
  // sign(y_L) (y_L+1 - y_L-1), and lanes 1 to 3 step against their excess over lane 0.
  function automatic int level_direction(input int levels [4], input int lane, input int dead);
    int y [4];
    int corr [4];
    int excess;
    if (lane == 0) return 0;
    for (int l = 0; l < 4; l++) y[l] = 16 * levels[l];
    for (int l = 0; l < 4; l++) corr[l] = ((y[l] > 0) ? 1 : (y[l] < 0) ? -1 : 0) * (y[(l + 1) % 4] - y[(l + 3) % 4]);
    excess = corr[lane] - corr[0];
    if (excess < -dead) return 1;
    if (excess > dead) return -1;
    return 0;
  endfunction

  // Host trims and constant levels for two blocks, then exactly one background decision: the step is seen on
  // the trim pins, and background updates are off again before the next block ends.
  task automatic clip_round(input int round, input int levels [4], input int start [4], input int step, input int dead,
                            input int block_log2, input logic [31:0] kept, output logic [31:0] clips);
    int direction [4];
    int expected [4];
    longint settled;
    bit moved;
    int count;
    for (int l = 0; l < 4; l++) inject_offset[l] = real'(levels[l]);
    settled = core_cycle + (64'd2 << (block_log2 - 1)) + 64;
    for (int l = 0; l < 4; l++) write_shadow(l, 0, 16384, start[l]);
    coef_swap();
    wait_status_clear(32'h8, 50, "host trims of a clip round");
    expect_clips(kept, $sformatf("clip round %0d, host trims %0d %0d %0d %0d committed", round, start[0], start[1], start[2], start[3]));
    clips = kept;
    for (int l = 0; l < 4; l++) begin
      direction[l] = level_direction(levels, l, dead);
      expected[l] = sat10(longint'(start[l] + direction[l] * step));
      clips = clips | clip_bit(l, longint'(start[l] + direction[l] * step));
      if (sext10(lane_trim[l]) != start[l]) fail($sformatf("clip round %0d: s_lane%0d_trim is %0d, host trim %0d", round, l, sext10(lane_trim[l]), start[l]));
    end
    while (core_cycle < settled) @(posedge core_clk);

    write_ctrl(1'b1, 1'b0, 1'b0, 4, block_log2);
    moved = 1'b0;
    count = 0;
    while (!moved && count < (3 << (block_log2 - 1))) begin
      @(posedge core_clk);
      count++;
      for (int l = 0; l < 4; l++) if (sext10(lane_trim[l]) != start[l]) moved = 1'b1;
    end
    reg_write(A_CTRL, (32'(block_log2) << 8) | (32'd4 << 4));
    lane0_hold_end();
    if (!moved) fail($sformatf("clip round %0d: no background step reached the trim pins", round));
    wait_frames(2);

    for (int l = 0; l < 4; l++) begin
      if (sext10(lane_trim[l]) != expected[l])
        fail($sformatf("clip round %0d: s_lane%0d_trim is %0d after one step of %0d from %0d, expected %0d", round, l,
                       sext10(lane_trim[l]), direction[l] * step, start[l], expected[l]));
      reg_expect(A_SHADOW + 16'(4 * l + 2), 32'(expected[l] & 10'h3FF), 32'hFFFFFFFF, $sformatf("clip round %0d SHADOW_TRIM %0d", round, l));
      reg_expect(A_ACTIVE + 16'(4 * l + 2), 32'(expected[l] & 10'h3FF), 32'hFFFFFFFF, $sformatf("clip round %0d ACTIVE_TRIM %0d", round, l));
      shadow_trim[l] = expected[l];
    end
    expect_clips(clips, $sformatf("clip round %0d, trims %0d %0d %0d %0d stepped by %0d %0d %0d %0d", round, start[0], start[1],
                                  start[2], start[3], direction[0] * step, direction[1] * step, direction[2] * step, direction[3] * step));
    $display("background: clip round %0d, trims %0d %0d %0d %0d to %0d %0d %0d %0d, clip bits %04b", round, start[0], start[1],
             start[2], start[3], expected[0], expected[1], expected[2], expected[3], clips[13:10]);
  endtask

  // Each lane 1 to 3 steps to both ends of the range, once exactly onto the end (no clip) and once beyond it.
  // Lane 0 never steps its trim, so it sits at the ends without a clip. Between rounds some bits are cleared
  // and the others must stay set through the next round. In round 3 lane 3 writes 511 without a clip and
  // keeps its bit from round 2, and in round 5 lane 2 sits at 511 with a zero step.
  task automatic background_clips();
    int levels [5][4];
    int start [5][4];
    logic [31:0] cleared [5];
    logic [31:0] clips;
    int dead;
    int step;
    int block_log2;
    dead = 64;
    step = 255;
    block_log2 = 9;
    levels = '{'{-10, 5, -100, -25}, '{-10, -25, -100, 5}, '{-10, 5, -100, -25}, '{-10, -25, -100, 5}, '{-100, -100, -90, -100}};
    start = '{'{511, 257, -257, 511}, '{-512, -258, 256, -512}, '{0, 256, -258, 256}, '{0, -257, 257, -257}, '{-512, 511, 511, -300}};
    cleared = '{32'h2000, 32'h0800, CLIP_BITS, CLIP_BITS, CLIP_BITS};
    mode = MODE_OFF;
    reg_write(A_BG_STEP, 32'(step) << 16);
    reg_write(A_BG_DEAD, 32'(dead));
    write_ctrl(1'b0, 1'b0, 1'b0, 4, block_log2);
    reg_write(A_EVENTS, CLIP_BITS);
    expect_clips(32'h0, "before the background clip rounds");
    clips = 32'h0;
    for (int round = 0; round < 5; round++) begin
      clip_round(round + 1, levels[round], start[round], step, dead, block_log2, clips, clips);
      clear_clips(clips, cleared[round], $sformatf("clip round %0d", round + 1), clips);
    end
    clip_race(block_log2);
  endtask

  // Block ends that meet a pending swap are dropped whole, so lanes at the ends of the range clip nothing then.
  // In frames of 1024 words the first block end of a frame locks the shadow set for about 2000 core cycles,
  // and the next block ends are dropped until the boundary. No boundary may pass during a check.
  longint frame_marks = 0;
  always @(posedge core_clk) if (n_valid === 1'b1 && n_frame === 1'b1) frame_marks++;

  task automatic clip_lock_drop(input int block_log2);
    logic [31:0] data;
    logic [31:0] events;
    logic [31:0] locked_before;
    longint marks;
    longint start;
    write_ctrl(1'b0, 1'b0, 1'b0, 4, block_log2);
    frame_log2 = 10;
    write_ctrl(1'b0, 1'b0, 1'b0, 10, block_log2);
    restart_lanes();
    wait_core(40);
    command(CMD_REALIGN);
    wait_core(20);
    wait_valid(12000, "realign with 1024-word frames");
    write_ctrl(1'b1, 1'b0, 1'b0, 10, block_log2);
    for (int round = 0; round < 2; round++) begin
      marks = frame_marks;
      while (frame_marks == marks) @(posedge core_clk);
      marks = frame_marks;
      start = core_cycle;
      wait_core(300);
      reg_read(A_STATUS, locked_before);
      reg_write(A_EVENTS, CLIP_BITS);
      wait_core(300);
      reg_read(A_EVENTS, events);
      reg_read(A_STATUS, data);
      if (frame_marks != marks || core_cycle > start + 2000) begin
        fail($sformatf("clip lock round %0d: a frame boundary passed during the check", round));
        continue;
      end
      // the lock read before the clear and after the EVENTS read, with no boundary between, held throughout
      if (locked_before[3] !== 1'b1 || data[3] !== 1'b1)
        fail($sformatf("clip lock round %0d: STATUS 0x%08h and 0x%08h, no swap pending after block ends that clip", round, locked_before, data));
      if ((events & CLIP_BITS) != 0)
        fail($sformatf("clip lock round %0d: EVENTS 0x%08h, block ends during a pending swap set trim clip bits", round, events));
      while (frame_marks == marks) @(posedge core_clk);
      wait_core(300);
      expect_clips(32'h3800, $sformatf("clip lock round %0d, first block ends after the commit", round));
    end
    $display("clip race: block ends during a pending swap set no clip bit");
  endtask

  // Start of the next clip of a lane after the given edge, with its edge range moved along by whole blocks.
  task automatic next_clip(inout longint low [4], inout longint high [4], input int lane, input longint after,
                           input longint period);
    while (low[lane] <= after) begin
      for (int l = 1; l < 4; l++) begin
        low[l] += period;
        high[l] += period;
      end
    end
  endtask

  // W1C writes that meet a clip. Lanes 1 to 3 sit at the end of the range that they step towards, so every
  // block end clips all three. Reads find each lane's clip edge first, and W1C writes then land just before,
  // on and just after it. The bits are judged per lane against that lane's own edge.
  task automatic clip_race(input int block_log2);
    longint period;
    longint low [4];
    longint high [4];
    longint goal [3];
    longint edges [3];   // effect edge of the W1C and of the host write, sample edge of the read
    bit     step_on [3];
    logic [31:0] data;
    logic err;
    logic host_err;
    longint take;
    bit placed [4][3];
    bit expected;
    int phase;
    int trials;
    int lane;
    int offset;
    int reads;
    bit open;
    string name [4];
    name = '{"rough search", "edge search", "W1C", "host write"};
    period = 64'd1 << (block_log2 - 1);
    for (int l = 0; l < 4; l++) inject_offset[l] = real'(l == 1 ? 5 : l == 2 ? -100 : l == 3 ? -25 : -10);
    for (int l = 0; l < 4; l++) write_shadow(l, 0, 16384, (l == 0) ? 0 : (l == 2) ? -512 : 511);
    coef_swap();
    wait_status_clear(32'h8, 50, "trims at the ends before the clip race");
    wait_core(2 * int'(period) + 64);
    write_ctrl(1'b1, 1'b0, 1'b0, 4, block_log2);

    // Phases: a clear and reads back to back until every lane has shown its clip, then one clear and one read
    // a block placed inside each lane's edge range until it is one edge, then W1C writes one edge before, on
    // and after each lane's clip, then host SHADOW_OFFSET writes there. Each access is timed by its take edge.
    phase = 0;
    trials = 0;
    reads = 0;
    lane = 1;
    offset = -1;
    for (int l = 0; l < 4; l++)
      for (int d = 0; d < 3; d++) placed[l][d] = (l == 0);
    while (phase < 4) begin
      if (phase == 1 && low[lane] == high[lane]) begin
        lane++;
        if (lane > 3) begin
          $display("clip race: clip edges of lanes 1 to 3 at %0d %0d %0d modulo %0d, found with %0d reads", low[1] % period,
                   low[2] % period, low[3] % period, period, reads);
          phase = 2;
          lane = 1;
          trials = 0;
        end
        continue;
      end
      if (phase >= 2 && placed[lane][offset + 1]) begin
        offset++;
        if (offset > 1) begin
          offset = -1;
          lane++;
        end
        if (lane > 3) begin
          $display("clip race: %0d %s accesses placed around the clip edges", trials, name[phase]);
          phase++;
          lane = 1;
          offset = -1;
          trials = 0;
          // the host write drops the estimator write of its own lane, checked on every edge for lane 1 and on
          // the clip edge for lanes 2 and 3
          for (int l = 0; l < 4; l++)
            for (int d = 0; d < 3; d++) placed[l][d] = (l == 0) || (l > 1 && d != 1);
        end
        continue;
      end
      trials++;
      if (trials > 60) begin
        fail($sformatf("clip race: %s of lane %0d, offset %0d, not done after 60 tries", name[phase], lane, offset));
        break;
      end

      step_on = '{1'b1, 1'b0, 1'b1};
      goal = '{0, 0, 0};
      case (phase)
        0: step_on[0] = (reads == 0);
        1: begin
          next_clip(low, high, lane, core_cycle + 160, period);
          goal = '{low[lane] - 110, 0, (low[lane] + high[lane] - 1) / 2};
        end
        2: begin
          next_clip(low, high, lane, core_cycle + 60, period);
          goal[0] = low[lane] + offset;
        end
        default: begin
          next_clip(low, high, lane, core_cycle + 200, period);
          step_on[1] = 1'b1;
          goal = '{low[lane] - 120, low[lane] + offset, 0};
        end
      endcase
      for (int k = 0; k < 3; k++) begin
        if (!step_on[k]) continue;
        timed_access(k != 2, (k == 1) ? A_SHADOW + 16'(4 * lane) : A_EVENTS, (k == 0) ? CLIP_BITS : 32'h0, goal[k],
                     (k == 2) ? 3 : 5, take, data, err);
        edges[k] = take + ((k == 2) ? 3 : 5);
        if (k == 1) host_err = err;
        else if (err !== 1'b0) fail($sformatf("clip race: timed access of EVENTS answered w_err=%b", err));
      end
      reads++;
      if (data[10] !== 1'b0) fail($sformatf("clip race: EVENTS 0x%08h shows a clip of lane 0, which never steps its trim", data));

      case (phase)
        0: begin
          if (reads == 1)
            for (int l = 1; l < 4; l++) begin
              low[l] = edges[0];
              high[l] = -1;
            end
          open = 1'b0;
          for (int l = 1; l < 4; l++) begin
            if (high[l] < 0 && data[10 + l] === 1'b1) high[l] = edges[2];
            else if (high[l] < 0) low[l] = edges[2] + 1;
            if (high[l] < 0) open = 1'b1;
          end
          if (!open) begin
            phase = 1;
            trials = 0;
          end else if (edges[2] > edges[0] + 2 * period) begin
            fail($sformatf("clip race: EVENTS 0x%08h, no clip for two blocks with lanes 1 to 3 at the ends of the range", data));
            return;
          end
        end
        1: begin
          for (int l = 1; l < 4; l++) begin
            // judged only with the clear between the previous clip and this one, and the read before the next
            if (edges[0] <= high[l] - period || edges[0] >= low[l] || edges[2] >= low[l] + period) continue;
            if (data[10 + l] === 1'b1 && edges[2] < high[l]) high[l] = edges[2];
            if (data[10 + l] !== 1'b1 && edges[2] + 1 > low[l]) low[l] = edges[2] + 1;
            if (low[l] > high[l]) begin
              fail($sformatf("clip race: lane %0d clip edges are not one block (%0d core cycles) apart", l, period));
              return;
            end
          end
        end
        2: begin
          for (int l = 1; l < 4; l++) begin
            if (edges[0] <= low[l] - period || edges[2] >= low[l] + period) continue;
            // a clear before the clip is followed by the clip, and one on the clip's edge leaves the bit set
            expected = (edges[0] <= low[l]);
            if (data[10 + l] !== expected)
              fail($sformatf("clip race: W1C on core edge %0d, lane %0d clip on edge %0d, EVENTS read 0x%08h, expected bit %0d at %b",
                             edges[0], l, low[l], data, 10 + l, expected));
            if (edges[0] - low[l] >= -1 && edges[0] - low[l] <= 1) placed[l][edges[0] - low[l] + 1] = 1'b1;
          end
        end
        default: begin
          // one edge after the clip the block end's swap request has locked the shadow set
          if (edges[1] - low[lane] > -64 && edges[1] - low[lane] <= 1 && host_err !== (edges[1] - low[lane] == 1))
            fail($sformatf("clip race: SHADOW_OFFSET %0d written on core edge %0d, clip on edge %0d, answered w_err=%b", lane,
                           edges[1], low[lane], host_err));
          for (int l = 1; l < 4; l++) begin
            if (edges[0] <= low[l] - period || edges[0] >= low[l] || edges[2] >= low[l] + period) continue;
            expected = !(l == lane && edges[1] == low[l]);
            if (data[10 + l] !== expected)
              fail($sformatf("clip race: SHADOW_OFFSET %0d written on core edge %0d, lane %0d clip on edge %0d, EVENTS read 0x%08h, expected bit %0d at %b",
                             lane, edges[1], l, low[l], data, 10 + l, expected));
            if (l == lane && edges[1] - low[l] >= -1 && edges[1] - low[l] <= 1) placed[l][edges[1] - low[l] + 1] = 1'b1;
          end
        end
      endcase
    end
    reg_expect(A_SHADOW + 16'h6, 32'h1FF, 32'hFFFFFFFF, "clip race, SHADOW_TRIM 1 after the host writes");

    clip_lock_drop(block_log2);

    // one more clip, then with background updates off the bits stay set, and a core reset clears them
    wait_frames(1);
    wait_core(int'(period));
    write_ctrl(1'b0, 1'b0, 1'b0, frame_log2, block_log2);
    expect_clips(32'h3800, "clip race, background updates off");
    wait_core(2 * int'(period));
    expect_clips(32'h3800, "clip race, two blocks later");
    @(posedge core_clk);
    #(0.2);
    core_rst_n = 1'b0;
    wait_core(40);
    core_rst_n = 1'b1;
    sets_reset();
    expect_clips(32'h0, "after a core reset");
  endtask

  // ALIGNMENT

  task automatic test_align();
    logic [31:0] data;
    int frame_words;
    int steps;
    int searches;
    int timeouts;
    string hits;
    hits = "";
    stim_mode = STIM_RANDOM;
    power_up(0.1, 0.0);
    wait_valid(1000, "power-up");
    wait_frames(2);
    searches = 0;
    timeouts = 0;
    for (int round = 0; round < 2; round++) begin
      // one lane trails the others by 1.45 words, and the second round doubles the frame
      for (int l = 0; l < 4; l++) lane_delay[l] = 2.0 + 0.05 * real'(l);
      lane_delay[round == 0 ? 3 : 1] = 2.0 + 1.45 * lane_period;
      mode = MODE_OFF;
      if (round == 1) begin
        frame_log2 = 5;
        write_ctrl(1'b0, 1'b0, 1'b0, 5, 10);
      end
      restart_lanes();
      wait_core(40);
      command(CMD_REALIGN);
      wait_core(20);
      wait_valid(3000, "realign after new lane delays");
      mode = MODE_EXACT;
      wait_frames(2);
      reg_write(A_EVENTS, 32'h3FF);
      frame_words = 1 << frame_log2;
      steps = 2 * frame_words;
      for (int k = 0; k < steps; k++) begin
        // the search starts k half words after the leading lane's marker, plus the fixed path delay
        wait (lane_next_word[0] % frame_words == 1);
        #(real'(k) * lane_period / 2.0 + real'($urandom_range(200)) / 1000.0);
        if (k % 2 == 0) begin
          command(CMD_REALIGN);
        end else begin
          lane_rst_n[round == 0 ? 0 : 2] = 1'b0;
          #(lane_period * 4.5);
          lane_rst_n[round == 0 ? 0 : 2] = 1'b1;
        end
        searches++;
        wait_core(12);
        wait_valid(4000, $sformatf("search started at half word %0d", k));
        wait_frames(2);
        reg_read(A_EVENTS, data);
        if (data[8]) begin
          timeouts++;
          hits = {hits, $sformatf(" %0d", k)};
        end
        if (data[7:4] != 4'h0) fail($sformatf("round %0d: fill check failed at search start %0d (EVENTS 0x%08h)", round, k, data));
        reg_write(A_EVENTS, 32'h3FF);
      end
      $display("align: round %0d, %0d search starts over one frame, hold timeouts at half words%s", round, steps, hits);
      if (timeouts == 0) fail($sformatf("round %0d: no hold timeout seen, so no search started inside the lead window", round));
      timeouts = 0;
      hits = "";
    end
    reg_expect(A_STATUS, 32'h1, 32'h1, "aligned at the end");
    if (valid_drops < searches) fail($sformatf("only %0d drops of n_valid for %0d search starts", valid_drops, searches));

    // a lane reset of exactly eight core cycles at each of the 16 write pointer values: every reset
    // comes one lane word later after the previous release than the one before
    reg_write(A_EVENTS, 32'h3FF);
    @(posedge lane_clk[2]);
    for (int k = 0; k < 16; k++) begin
      #(0.3);
      lane_rst_n[2] = 1'b0;
      #(8.0 * core_period);
      lane_rst_n[2] = 1'b1;
      fork
        repeat (300 + k) @(posedge lane_clk[2]);
        begin
          wait_core(12);
          wait_valid(2000, $sformatf("minimum lane reset %0d", k));
          wait_frames(2);
          reg_read(A_EVENTS, data);
          if (data[7:4] != 4'h0) fail($sformatf("minimum lane reset %0d: EVENTS 0x%08h shows a check failure", k, data));
          reg_write(A_EVENTS, 32'h3FF);
          check_fill($sformatf("minimum lane reset %0d", k));
        end
      join
    end
    $display("align: released frames at least %0d core edges after the flush start", release_slack);
  endtask

  // DRIFT

  // Until lane 0 presents the word at this position in its frame.
  task automatic wait_lane0_word(input int position);
    int count;
    count = 0;
    while (lane_next_word[0] % (64'd1 << frame_log2) != position) begin
      @(posedge core_clk);
      count++;
      if (count > (4 << frame_log2)) begin
        fail("lane 0 presents no words");
        finish_bench();
      end
    end
  endtask

  task automatic drift_lane(input int lane, input real words);
    lane_drift[lane] = (words < 0.0) ? -0.01 : 0.01;
    #((words < 0.0 ? -words : words) * 100.0 * lane_period);
    lane_drift[lane] = 0.0;
  endtask

  task automatic test_drift();
    logic [31:0] data;
    int drops;
    stim_mode = STIM_RANDOM;
    power_up(0.2, 0.0);
    wait_valid(1000, "power-up");
    write_ctrl(1'b0, 1'b0, 1'b1, 4, 10);
    random_shadow(500, 15000, 18000, 0);
    coef_swap();
    wait_frames(4);
    reg_write(A_EVENTS, 32'h3FF);

    // two words early: the fill moves by two and must be flagged before any overwrite
    drops = valid_drops;
    drift_lane(2, -2.0);
    wait_frames(8);
    reg_read(A_EVENTS, data);
    if (data[6] !== 1'b1) fail($sformatf("lane 2 two words early: EVENTS 0x%08h has no fill error", data));
    if (data[7] || data[5] || data[4]) fail($sformatf("lane 2 drift flagged other lanes: EVENTS 0x%08h", data));
    if (valid_drops == drops) fail("lane 2 two words early: no realignment with auto_realign set");
    wait_valid(4000, "realignment after the early drift");
    check_fill("after the early drift");
    reg_write(A_EVENTS, 32'h3FF);

    // then two words late against where it started
    drops = valid_drops;
    drift_lane(2, 4.0);
    wait_frames(8);
    reg_read(A_EVENTS, data);
    if (data[6] !== 1'b1) fail($sformatf("lane 2 two words late: EVENTS 0x%08h has no fill error", data));
    if (valid_drops == drops) fail("lane 2 two words late: no realignment");

    // and back, where the lanes must align again
    drift_lane(2, -2.0);
    wait_frames(4);
    wait_valid(4000, "realignment after the drift");
    wait_frames(4);
    reg_expect(A_STATUS, 32'h1, 32'h1, "aligned at the end of the drift");
    check_fill("after the drift back");

    // a lane reset while the other lanes hold their marked words: a reset of lane 0 early in a frame
    // starts a search that ends on the next marked word, and another lane is reset around its arrival
    for (int j = 0; j < 8; j++) begin
      int lane;
      lane = 1 + j % 3;
      wait_lane0_word(2);
      lane_rst_n[0] = 1'b0;
      #(10.0 * core_period);
      lane_rst_n[0] = 1'b1;
      wait_lane0_word(1);
      #(real'(j) * core_period + 0.1);
      lane_rst_n[lane] = 1'b0;
      #(10.0 * core_period);
      lane_rst_n[lane] = 1'b1;
      wait_core(12);
      wait_valid(4000, $sformatf("lane %0d reset %0d cycles into the hold", lane, j));
      wait_frames(2);
      check_fill($sformatf("lane %0d reset %0d cycles into the hold", lane, j));
    end
    if (fill_exact_checks == 0) fail("no FILL read could be matched against the lane edges of its release");
    $display("drift: n_valid dropped %0d times, %0d FILL reads matched against the lane edges", valid_drops, fill_exact_checks);
  endtask

  // CALIBRATION

  task automatic test_calibration();
    int case_number;
    string file;
    logic [31:0] data;
    logic [31:0] cycles;
    int trim_scale;
    int value;
    int expected;
    int count;
    int cal_offset [4];
    int cal_gain [4];
    int cal_phase [4];
    logic [31:0] clips;
    clips = 32'h0;
    if (!$value$plusargs("case=%d", case_number)) case_number = 1;
    file = $sformatf("tests/cases/calibration_%0d.hex", case_number);
    $readmemh(file, calibration_vec);
    if (calibration_vec[0] === 64'hx || calibration_vec[0] == 0) begin
      fail($sformatf("%s is missing or empty", file));
      return;
    end
    trim_scale = sext16(calibration_vec[1][15:0]);
    // case 2 solves at full scale, one way here and the other way in its second calibration, so that
    // every lane's trim clips at both ends of its range
    if (case_number == 2) trim_scale = 32767;
    // the sequencer must wait its settle time, which covers the bench's guard and the pipeline
    tone_guard = longint'(calibration_vec[2][15:0]) - 40;
    stim_mode = STIM_CALTONE;
    power_up(1.5, 1.0e-5);
    wait_valid(1000, "power-up");
    if (tone_en !== 1'b0) fail("s_tone_en high before cal_start");
    reg_write(A_PHASE_INC, calibration_vec[0][31:0]);
    reg_write(A_TRIM_SCALE, 32'(trim_scale & 16'hFFFF));
    reg_write(A_SETTLE, calibration_vec[2][31:0]);
    wait_frames(2);
    mode = MODE_OFF;
    command(CMD_CAL_START);
    reg_expect(A_STATUS, 32'h2, 32'h6, "STATUS cal_busy");
    count = 0;
    while (tone_en !== 1'b1) begin
      @(posedge core_clk);
      count++;
      if (count > 200) begin
        fail("s_tone_en did not rise after cal_start");
        break;
      end
    end
    count = 0;
    reg_read(A_STATUS, data);
    while (data[2] !== 1'b1) begin
      wait_core(2000);
      count++;
      if (count > 200) begin
        fail("calibration did not finish");
        return;
      end
      read_status_after_events(data, "first calibration");
      if (data[2] !== 1'b1 && count > 2 && tone_en !== 1'b0 && count % 10 == 0) $display("calibration busy, tone %b", tone_en);
    end
    if (data[1] !== 1'b0) fail($sformatf("STATUS 0x%08h shows cal_busy with cal_done", data));
    if (tone_en !== 1'b0) fail("s_tone_en still high after the calibration");
    // the tone covers the settle time and one capture of 256 cycles that starts on the next frame
    count = int'(tone_fall_cycle - tone_rise_cycle);
    $display("calibration: s_tone_en high for %0d core cycles with a settle time of %0d", count, calibration_vec[2][15:0]);
    if (tone_rise_cycle < 0 || tone_fall_cycle < tone_rise_cycle) fail("no complete s_tone_en pulse seen");
    else if (count < int'(calibration_vec[2][15:0]) + 256 || count > int'(calibration_vec[2][15:0]) + 256 + 4 * (1 << frame_log2) + 64)
      fail($sformatf("s_tone_en high for %0d core cycles, settle time %0d plus a 256-cycle capture", count, calibration_vec[2][15:0]));
    reg_read(A_SOLVE_CYCLES, cycles);
    $display("FIGURE solve_cycles %0d", cycles);
    first_solve_cycles = longint'(cycles);
    reg_read(A_SOLVER_CELLS, data);
    $display("FIGURE solver_cells %0d", data[7:0]);
    if (data !== 32'(EXPECTED_SOLVER_CELLS)) fail($sformatf("SOLVER_CELLS reads %0d, the default build has %0d", data, EXPECTED_SOLVER_CELLS));
    if (cycles == 0) fail("SOLVE_CYCLES is 0 after a calibration");
    if (longint'(cycles) * longint'(data[7:0]) > 540000) fail($sformatf("solve cycles times solver cells is %0d, above 540000", longint'(cycles) * longint'(data[7:0])));

    for (int l = 0; l < 4; l++) begin
      reg_read(A_CAL + 16'(4 * l), data);
      cal_offset[l] = sext16(data[15:0]);
      expected = sext16(calibration_vec[8 + l][15:0]);
      if (cal_offset[l] - expected > 4 || cal_offset[l] - expected < -4)
        fail($sformatf("lane %0d CAL_OFFSET %0d, model %0d (tolerance 4)", l, cal_offset[l], expected));
      reg_read(A_CAL + 16'(4 * l + 1), data);
      cal_gain[l] = int'(data[15:0]);
      expected = int'(calibration_vec[12 + l][15:0]);
      if (cal_gain[l] - expected > 32 || cal_gain[l] - expected < -32)
        fail($sformatf("lane %0d CAL_GAIN %0d, model %0d (tolerance 32)", l, cal_gain[l], expected));
      reg_read(A_CAL + 16'(4 * l + 2), data);
      cal_phase[l] = sext16(data[15:0]);
      expected = sext16(calibration_vec[16 + l][15:0]);
      if (cal_phase[l] - expected > 24 || cal_phase[l] - expected < -24)
        fail($sformatf("lane %0d CAL_PHASE %0d, model %0d (tolerance 24)", l, cal_phase[l], expected));
      reg_read(A_CAL + 16'(4 * l + 3), data);
      value = int'(data[15:0]);
      expected = int'(calibration_vec[20 + l][15:0]);
      if (value - expected > 2 || value - expected < -2)
        fail($sformatf("lane %0d CAL_AMPLITUDE %0d, model %0d (tolerance 2)", l, value, expected));
      $display("lane %0d: offset %0d/%0d gain %0d/%0d phase %0d/%0d amplitude %0d/%0d (result/model)", l,
               cal_offset[l], sext16(calibration_vec[8 + l][15:0]), cal_gain[l], calibration_vec[12 + l][15:0],
               cal_phase[l], sext16(calibration_vec[16 + l][15:0]), value, calibration_vec[20 + l][15:0]);
      shadow_offset[l] = cal_offset[l];
      shadow_gain[l] = cal_gain[l];
      shadow_trim[l] = sat10(asr(longint'(cal_phase[l]) * longint'(trim_scale), 12));
      clips = clips | clip_bit(l, asr(longint'(cal_phase[l]) * longint'(trim_scale), 12));
      first_phase[l] = cal_phase[l];
      reg_expect(A_SHADOW + 16'(4 * l), 32'(cal_offset[l] & 16'hFFFF), 32'hFFFFFFFF, "SHADOW_OFFSET after calibration");
      reg_expect(A_SHADOW + 16'(4 * l + 1), 32'(cal_gain[l]), 32'hFFFFFFFF, "SHADOW_GAIN after calibration");
      reg_expect(A_SHADOW + 16'(4 * l + 2), 32'(shadow_trim[l] & 10'h3FF), 32'hFFFFFFFF, "SHADOW_TRIM after calibration");
    end
    check_gain_against_model(A_SHADOW, "first calibration");
    expect_clips(clips, $sformatf("first calibration, TRIM_SCALE %0d", trim_scale));
    wait_status_clear(32'h8, 50, "calibration swap");
    check_active_matches_shadow("after calibration");
    check_gain_against_model(A_ACTIVE, "first calibration, after the commit");

    // the calibrated set is in the output
    push_set(active_half, 1'b0, -1);
    set_current = set_count - 1;
    skip_until = core_cycle + 8;
    mode = MODE_EXACT;
    wait_frames(12);
    second_calibration(case_number, clips);

    // gain range
    if (case_number == 3) begin
      second_calibration(4, second_clips);
      second_calibration(5, second_clips);
    end
    expect_clips(second_clips, "last calibration, some frames after its results");
    clear_clips(second_clips, CLIP_BITS, "last calibration", clips);
    command(CMD_CAL_START);
    reg_expect(A_STATUS, 32'h2, 32'h6, "STATUS after a second cal_start");
  endtask

  // SECOND CALIBRATION

  // EVENTS is read ahead of STATUS, so while STATUS shows no cal_done the results are not yet written and no
  // trim clip may show.
  task automatic read_status_after_events(output logic [31:0] status, input string what);
    logic [31:0] events;
    reg_read(A_EVENTS, events);
    reg_read(A_STATUS, status);
    if (status[2] !== 1'b1 && (events & CLIP_BITS) != 0)
      fail($sformatf("%s: EVENTS 0x%08h shows a trim clip while STATUS 0x%08h has no cal_done", what, events, status));
  endtask

  // SHADOW_GAIN or ACTIVE_GAIN of every lane against the model's CAL_GAIN of the loaded case
  task automatic check_gain_against_model(input logic [15:0] base, input string what);
    logic [31:0] data;
    int expected;
    for (int l = 0; l < 4; l++) begin
      reg_read(base + 16'(4 * l + 1), data);
      expected = int'(calibration_vec[12 + l][15:0]);
      if (int'(data[15:0]) - expected > 32 || int'(data[15:0]) - expected < -32)
        fail($sformatf("%s: lane %0d %s %0d, model %0d (tolerance 32)", what, l, (base == A_SHADOW) ? "SHADOW_GAIN" : "ACTIVE_GAIN", data[15:0], expected));
    end
  endtask

  // TRIM_SCALE of a second calibration. In case 1 the lane with the second largest first phase lands
  // exactly on its end of the range, which is no clip, and a larger phase clips. Case 2 goes the other way
  // at full scale, and case 3 clips the two outer lanes of calibration_4.hex while its write is held.
  // Cases 4 and 5 keep the scale of their files.
  function automatic int second_scale(input int case_number);
    int order [4];
    int lane;
    int magnitude;
    if (case_number == 2) return -32768;
    if (case_number == 3) return 32767;
    if (case_number >= 4) return sext16(calibration_vec[1][15:0]);
    for (int l = 0; l < 4; l++) order[l] = l;
    for (int i = 0; i < 4; i++)
      for (int j = i + 1; j < 4; j++)
        if ((first_phase[order[j]] < 0 ? -first_phase[order[j]] : first_phase[order[j]]) >
            (first_phase[order[i]] < 0 ? -first_phase[order[i]] : first_phase[order[i]])) begin
          lane = order[i];
          order[i] = order[j];
          order[j] = lane;
        end
    lane = order[1];
    magnitude = (first_phase[lane] < 0) ? -first_phase[lane] : first_phase[lane];
    if (magnitude < 64) return 32767;
    if (first_phase[lane] > 0) return (511 * 4096 + magnitude - 1) / magnitude;
    return (512 * 4096) / magnitude;
  endfunction

  // Trims are the active trims, so with a shadow set that differs from the active one any commit shows on
  // the trim pins. None may happen before the capture has ended.
  bit         commit_watch = 1'b0;
  longint     first_solve_cycles = 0;
  int         first_phase [4];
  logic [31:0] second_clips = 32'h0;
  logic [9:0] watch_trim [4];
  always @(posedge core_clk) begin : commit_monitor
    if (commit_watch) begin
      for (int l = 0; l < 4; l++) begin
        if (lane_trim[l] !== watch_trim[l]) begin
          fail($sformatf("s_lane%0d_trim moved from %0d to %0d before the capture ended", l, sext10(watch_trim[l]), sext10(lane_trim[l])));
          watch_trim[l] = lane_trim[l];
        end
      end
    end
  end

  // A host swap kept pending through the solve, by holding lane 0 in reset so that no boundary passes, must
  // hold the calibration write back: cal_done stays low and the shadow set keeps the host values. Once the
  // lane is released the host set commits first, which the trim pins show, and the results follow.
  task automatic hold_calibration_write(input string what);
    logic [31:0] data;
    longint solve_end;
    int host_offset [4];
    int host_gain [4];
    int host_trim [4];
    bit host_seen;
    bit other_seen;
    int count;
    for (int l = 0; l < 4; l++) begin
      host_offset[l] = shadow_offset[l] - 150 * (l + 1);
      host_gain[l] = shadow_gain[l] + 90;
      host_trim[l] = shadow_trim[l] - 7;
      write_shadow(l, host_offset[l], host_gain[l], host_trim[l]);
    end
    lane_rst_n[0] = 1'b0;
    wait_core(20);
    coef_swap();
    // the first calibration of the run gives the solve time
    solve_end = core_cycle + first_solve_cycles + 4000;
    while (core_cycle < solve_end) begin
      wait_core(4000);
      // the held results are not in the shadow set, so their clipped trims set nothing yet
      read_status_after_events(data, {what, ", results held"});
      if (data[2] !== 1'b0 || data[3] !== 1'b1) begin
        fail($sformatf("%s: STATUS 0x%08h while a host swap is held pending, expected cal_done 0 and STATUS[3] 1", what, data));
        break;
      end
    end
    expect_clips(32'h0, {what, ", results held past the solve time"});
    for (int l = 0; l < 4; l++) begin
      reg_expect(A_SHADOW + 16'(4 * l), 32'(host_offset[l] & 16'hFFFF), 32'hFFFFFFFF, $sformatf("%s: SHADOW_OFFSET with the results held", what));
      reg_expect(A_SHADOW + 16'(4 * l + 1), 32'(host_gain[l]), 32'hFFFFFFFF, $sformatf("%s: SHADOW_GAIN with the results held", what));
      reg_expect(A_SHADOW + 16'(4 * l + 2), 32'(host_trim[l] & 10'h3FF), 32'hFFFFFFFF, $sformatf("%s: SHADOW_TRIM with the results held", what));
    end
    $display("calibration: results held behind a pending swap until %0d core cycles past the solve time", core_cycle - (solve_end - 4000));

    lane_rst_n[0] = 1'b1;
    host_seen = 1'b0;
    other_seen = 1'b0;
    count = 0;
    while (!host_seen && !other_seen && count < 4000) begin
      @(posedge core_clk);
      count++;
      host_seen = 1'b1;
      for (int l = 0; l < 4; l++) if (sext10(lane_trim[l]) != sat10(host_trim[l])) host_seen = 1'b0;
      for (int l = 0; l < 4; l++) if (!host_seen && lane_trim[l] !== watch_trim[l]) other_seen = 1'b1;
    end
    if (!host_seen) fail($sformatf("%s: the trim pins never showed the host set that was pending ahead of the results", what));
  endtask

  // Case 1 takes a lane 2 reset and case 2 a realign when about 200 of the 512 samples per lane are captured,
  // and both tones repeat on every frame, so the restarted capture must give the clean results again. Cases 3
  // to 5 run the tone of calibration_<case + 1>.hex undisturbed. In case 3 the lane phases straddle half a
  // turn at the first captured sample. Cases 4 and 5 follow it in the case-3 run with lane 1 at 0.30 and 0.025
  // of the others, and the second of them saturates CAL_GAIN.
  task automatic second_calibration(input int case_number, input logic [31:0] previous_clips);
    string file;
    logic [31:0] data;
    longint capture_start;
    longint disturbance;
    int count;
    int value;
    int expected;
    int trim_scale;
    string what;
    what = (case_number == 1) ? "lane 2 reset in the capture" : (case_number == 2) ? "realign written in the capture" :
           (case_number == 3) ? "phases across half a turn" : (case_number == 4) ? "lane 1 at 0.30 of the others" :
           "lane 1 at 0.025 of the others";
    if (case_number >= 3) begin
      file = $sformatf("tests/cases/calibration_%0d.hex", case_number + 1);
      $readmemh(file, calibration_vec);
      if (calibration_vec[0] === 64'hx || calibration_vec[0] == 0) begin
        fail($sformatf("%s is missing or empty", file));
        return;
      end
      tone_guard = longint'(calibration_vec[2][15:0]) - 40;
      reg_write(A_PHASE_INC, calibration_vec[0][31:0]);
      reg_write(A_TRIM_SCALE, calibration_vec[1][31:0]);
      reg_write(A_SETTLE, calibration_vec[2][31:0]);
    end
    // the previous results' clips are cleared, and the host shadow writes below set none
    clear_clips(previous_clips, CLIP_BITS, "previous calibration", data);
    trim_scale = second_scale(case_number);
    reg_write(A_TRIM_SCALE, 32'(trim_scale & 16'hFFFF));
    for (int l = 0; l < 4; l++) write_shadow(l, shadow_offset[l] + 300, shadow_gain[l] - 200, shadow_trim[l] + 40 * (l + 1));
    expect_clips(32'h0, "host shadow writes before the second calibration");
    for (int l = 0; l < 4; l++) watch_trim[l] = lane_trim[l];
    mode = MODE_OFF;
    commit_watch = 1'b1;
    command(CMD_CAL_START);
    count = 0;
    while (tone_en !== 1'b1) begin
      @(posedge core_clk);
      count++;
      if (count > 200) begin
        fail($sformatf("%s: s_tone_en did not rise", what));
        commit_watch = 1'b0;
        return;
      end
    end

    // the capture starts on the first frame after the settle time
    wait_core(int'(calibration_vec[2][15:0]) + 9);
    count = 0;
    while (!(n_valid === 1'b1 && n_frame === 1'b1)) begin
      @(posedge core_clk);
      count++;
      if (count > 4000) begin
        fail($sformatf("%s: no frame after the settle time", what));
        commit_watch = 1'b0;
        return;
      end
    end
    capture_start = core_cycle - 9;
    if (case_number == 1) begin
      wait_core(92);
      disturbance = core_cycle;
      lane_rst_n[2] = 1'b0;
      wait_core(12);
      lane_rst_n[2] = 1'b1;
    end else if (case_number == 2) begin
      // the write takes effect about 40 core cycles after it is issued, near sample 200 of the capture
      wait_core(40);
      disturbance = core_cycle;
      command(CMD_REALIGN);
    end else begin
      disturbance = capture_start;
    end

    count = 0;
    while (tone_en === 1'b1) begin
      @(posedge core_clk);
      count++;
      if (count > 20000) begin
        fail($sformatf("%s: s_tone_en still high 20000 core cycles after the capture started", what));
        break;
      end
    end
    commit_watch = 1'b0;
    $display("calibration: %s at capture cycle %0d, s_tone_en fell %0d core cycles after it", what, disturbance - capture_start, core_cycle - disturbance);
    if (case_number == 3) hold_calibration_write(what);
    if ((case_number == 1 || case_number == 2) && core_cycle - disturbance < 256)
      fail($sformatf("%s: s_tone_en fell %0d core cycles after the gap, too early for a whole restarted capture", what, core_cycle - disturbance));

    count = 0;
    read_status_after_events(data, what);
    while (data[2] !== 1'b1) begin
      wait_core(2000);
      count++;
      if (count > 200) begin
        fail($sformatf("%s: calibration did not finish", what));
        return;
      end
      read_status_after_events(data, what);
    end
    second_clips = 32'h0;
    for (int l = 0; l < 4; l++) begin
      int result [4];
      for (int f = 0; f < 4; f++) begin
        reg_read(A_CAL + 16'(4 * l + f), data);
        result[f] = (f == 0 || f == 2) ? sext16(data[15:0]) : int'(data[15:0]);
      end
      expected = sext16(calibration_vec[8 + l][15:0]);
      if (result[0] - expected > 4 || result[0] - expected < -4) fail($sformatf("%s: lane %0d CAL_OFFSET %0d, model %0d (tolerance 4)", what, l, result[0], expected));
      expected = int'(calibration_vec[12 + l][15:0]);
      if (result[1] - expected > 32 || result[1] - expected < -32) fail($sformatf("%s: lane %0d CAL_GAIN %0d, model %0d (tolerance 32)", what, l, result[1], expected));
      expected = sext16(calibration_vec[16 + l][15:0]);
      if (result[2] - expected > 24 || result[2] - expected < -24) fail($sformatf("%s: lane %0d CAL_PHASE %0d, model %0d (tolerance 24)", what, l, result[2], expected));
      expected = int'(calibration_vec[20 + l][15:0]);
      if (result[3] - expected > 2 || result[3] - expected < -2) fail($sformatf("%s: lane %0d CAL_AMPLITUDE %0d, model %0d (tolerance 2)", what, l, result[3], expected));
      $display("%s, lane %0d: offset %0d/%0d gain %0d/%0d phase %0d/%0d amplitude %0d/%0d (result/model)", what, l,
               result[0], sext16(calibration_vec[8 + l][15:0]), result[1], calibration_vec[12 + l][15:0],
               result[2], sext16(calibration_vec[16 + l][15:0]), result[3], calibration_vec[20 + l][15:0]);
      shadow_offset[l] = result[0];
      shadow_gain[l] = result[1];
      shadow_trim[l] = sat10(asr(longint'(result[2]) * longint'(trim_scale), 12));
      second_clips = second_clips | clip_bit(l, asr(longint'(result[2]) * longint'(trim_scale), 12));
      if (clip_bit(l, asr(longint'(result[2]) * longint'(trim_scale), 12)) != 0)
        $display("%s, lane %0d: trim %0d from TRIM_SCALE %0d, clipped", what, l, asr(longint'(result[2]) * longint'(trim_scale), 12), trim_scale);
      else
        $display("%s, lane %0d: trim %0d from TRIM_SCALE %0d", what, l, asr(longint'(result[2]) * longint'(trim_scale), 12), trim_scale);
      if (result[2] != first_phase[l] && case_number == 1)
        $display("%s, lane %0d: CAL_PHASE %0d differs from the first calibration's %0d", what, l, result[2], first_phase[l]);
    end
    check_gain_against_model(A_SHADOW, what);
    expect_clips(second_clips, $sformatf("%s, TRIM_SCALE %0d", what, trim_scale));
    wait_status_clear(32'h8, 50, "second calibration swap");
    check_active_matches_shadow(what);
    check_gain_against_model(A_ACTIVE, {what, ", after the commit"});
    push_set(active_half, 1'b0, -1);
    set_current = set_count - 1;
    skip_until = core_cycle + 8;
    mode = MODE_EXACT;
    wait_frames(4);
  endtask

  // MAIN

  initial begin : main
    real period;
    for (int l = 0; l < 4; l++) begin
      lane_data[l] = 48'h0;
      lane_delay[l] = 2.0;
      lane_drift[l] = 0.0;
      lane_epoch[l] = 0;
      lane_next_word[l] = 0;
      lane_stop[l] = 1'b0;
      stim_bias[l] = 0;
      tone_seen[l] = 1'b0;
      inject_offset[l] = 0.0;
      inject_gain[l] = 1.0;
      inject_skew[l] = 0.0;
      for (int f = 0; f < 2; f++) decode_history_count[l][f] = 0;
    end
    for (int l = 0; l < 4; l++)
      for (int i = 0; i < HIST; i++) begin
        hist_word[l][i] = -1;
        hist_data[l][i] = 48'h0;
        hist_time[l][i] = 0.0;
        hist_cycle[l][i] = 0;
        hist_edge[l][i] = 0;
        hist_edge_gap[l][i] = -1.0;
      end
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    if ($value$plusargs("fail_limit=%d", fail_limit)) $display("stopping after %0d failed checks", fail_limit);
    lane_period = 2.0 * core_period;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    else void'($urandom(1));
    $readmemh("tests/cases/correction.hex", correction_vec);
    check_model_vectors();
    sets_reset();
    $display("[%0t] test %s, core period %f ns, seed %0d", $time, test_name, core_period, seed);
    case (test_name)
      "workload":    test_workload();
      "calibration": test_calibration();
      "correction":  test_correction();
      "latency":     test_latency();
      "resets":      test_resets();
      "regport":     test_regport();
      "swaps":       test_swaps();
      "background":  test_background();
      "align":       test_align();
      "drift":       test_drift();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

  // WATCHDOG
  initial begin : watchdog
    real limit;
    int case_number;
    limit = 300000.0;
    if ($test$plusargs("watchdog_short")) limit = 20000.0;
    // a calibration run solves twice, and the case-3 run four times
    #(1.0);
    if (test_name == "calibration" && !$test$plusargs("watchdog_short")) begin
      limit = 450000.0;
      if ($value$plusargs("case=%d", case_number) && case_number == 3) limit = 900000.0;
    end
    #(limit - 1.0);
    fail($sformatf("watchdog: run still going after %0.0f ns", limit));
    finish_bench();
  end

endmodule
