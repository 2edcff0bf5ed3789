// Frame alignment of the four lane buffers and lockstep read onto the eight sample slots.
module deskew (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [3:0]    lane_rst_n,
  input  logic [1567:0] lane_words,
  input  logic [15:0]   lane_gray,
  input  logic [3:0]    frame_log2,
  input  logic          auto_realign,
  input  logic          realign,
  output logic [95:0]   samples,
  output logic          sample_valid,
  output logic          sample_frame,
  output logic          aligned,
  output logic [3:0]    lane_in_reset,
  output logic [3:0]    fill_error,
  output logic          hold_timeout,
  output logic [15:0]   release_fill
);

  typedef enum logic [1:0] {
    FLUSH,
    SEARCH,
    HOLD,
    FLOW
  } state_t;

  localparam int FLUSH_CYCLES = 8;  // outlasts a lane pointer reset seen through the synchronizer
  localparam int ACCEPT_SPREAD = 4; // two words
  localparam int HOLD_LIMIT = 6;    // three words
  localparam int RELEASE_WAIT = 2;  // leaves one word of fill on the latest lane

  state_t      state;
  logic [3:0]  timer;
  logic        phase;
  logic        first_word;
  logic [9:0]  word_count;
  logic [9:0]  frame_mask;
  logic        marker_due;

  logic        flush;
  logic        seek;
  logic        advance;
  logic [47:0] head_data [4];
  logic [3:0]  head_frame;
  logic [3:0]  marked;
  logic [3:0]  ready;
  logic [3:0]  fill [4];

  logic        accept;
  logic        timeout;
  logic [3:0]  marker_error;
  logic [3:0]  drift_error;
  logic [3:0]  underflow;
  logic [3:0]  lane_error;
  logic        restart;
  logic        flow_valid;
  logic        release_now;
  logic        check_word;
  logic        record;

  // LANE BUFFERS
  assign flush   = (state == FLUSH);
  assign seek    = (state == SEARCH);
  assign advance = (state == FLOW) & ~phase;

  for (genvar n = 0; n < 4; n++) begin : g_lane
    elastic_buffer u_buffer (
      .clk        (clk),
      .rst_n      (rst_n),
      .lane_rst_n (lane_rst_n[n]),
      .words      (lane_words[392*n+391:392*n]),
      .wr_gray    (lane_gray[4*n+3:4*n]),
      .flush      (flush),
      .seek       (seek),
      .advance    (advance),
      .head_data  (head_data[n]),
      .head_frame (head_frame[n]),
      .marked     (marked[n]),
      .ready      (ready[n]),
      .fill       (fill[n])
    );
  end

  assign lane_in_reset = ~lane_rst_n;

  // ALIGNMENT SEARCH
  // The timer runs from the first lane that holds its marked word.
  assign accept  = seek & (&marked) & (timer <= 4'(ACCEPT_SPREAD));
  assign timeout = seek & (|marked) & ~accept & (timer >= 4'(HOLD_LIMIT));

  // FRAME POSITION
  always_comb begin
    for (int i = 0; i < 10; i++) begin
      frame_mask[i] = (4'(i) < frame_log2);
    end
  end

  assign marker_due = ((word_count & frame_mask) == 10'd0);

  // LOCKSTEP CHECKS
  // Markers are compared on every word, so a marker missing on one lane or
  // appearing off the frame grid is caught. Fill is compared at each marker,
  // in the same read phase as the value recorded at release.
  assign check_word = (state == FLOW) & ~phase;
  assign record     = check_word & first_word;

  for (genvar n = 0; n < 4; n++) begin : g_check
    logic [3:0] recorded;
    logic [3:0] distance;

    assign recorded        = release_fill[4*n+3:4*n];
    assign distance        = (fill[n] > recorded) ? fill[n] - recorded : recorded - fill[n];
    assign marker_error[n] = check_word & (head_frame[n] != marker_due);
    assign drift_error[n]  = check_word & ~first_word & marker_due & ((fill[n] > 4'd6) | (distance > 4'd1));
    assign underflow[n]    = (state == FLOW) & phase & ~ready[n];
  end

  assign lane_error = marker_error | drift_error | underflow;
  assign restart    = realign | ~(&lane_rst_n) | (|underflow) | (auto_realign & (|lane_error));
  assign flow_valid = (state == FLOW) & ~restart;

  // CONTROL
  // An underflow always restarts the search, because the word it would read
  // has not crossed yet.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= FLUSH;
      timer        <= 4'd0;
      first_word   <= 1'b0;
      word_count   <= 10'd0;
      fill_error   <= 4'd0;
      hold_timeout <= 1'b0;
    end else begin
      fill_error   <= lane_error;
      hold_timeout <= timeout & ~restart;
      if (restart || timeout) begin
        state <= FLUSH;
        timer <= 4'd0;
      end else begin
        case (state)
          FLUSH: begin
            timer <= timer + 4'd1;
            if (timer == 4'(FLUSH_CYCLES - 1)) begin
              state <= SEARCH;
              timer <= 4'd0;
            end
          end
          SEARCH: begin
            if (accept) begin
              state <= HOLD;
              timer <= 4'd0;
            end else if (|marked) begin
              timer <= timer + 4'd1;
            end else begin
              timer <= 4'd0;
            end
          end
          HOLD: begin
            timer <= timer + 4'd1;
            if (release_now) begin
              state      <= FLOW;
              first_word <= 1'b1;
              word_count <= 10'd0;
            end
          end
          default: begin
            if (phase) begin
              word_count <= word_count + 10'd1;
            end else begin
              first_word <= 1'b0;
            end
          end
        endcase
      end
    end
  end

  // RELEASE FILL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_fill <= 16'd0;
    end else if (record) begin
      release_fill <= {fill[3], fill[2], fill[1], fill[0]};
    end
  end

  // WORD PHASE
  // The phase toggles freely and is cleared at release, so it only has a
  // meaning while the lanes flow. Each lane has its own copy for the slot
  // multiplexers.
  assign release_now = (state == HOLD) & (timer == 4'(RELEASE_WAIT));

  always_ff @(posedge clk) begin
    if (!rst_n || release_now) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // SAMPLE SLOTS
  // Lane n feeds slots n and n+4 with samples 0 and 1 of its head word in
  // the even cycle and samples 2 and 3 in the odd cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_frame <= 1'b0;
    end else begin
      sample_valid <= flow_valid;
      sample_frame <= flow_valid & ~phase & marker_due;
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_slot
    (* keep *) logic lane_phase;

    always_ff @(posedge clk) begin
      if (!rst_n || release_now) begin
        lane_phase <= 1'b0;
      end else begin
        lane_phase <= ~lane_phase;
      end
    end

    always_ff @(posedge clk) begin
      if (lane_phase) begin
        samples[12*n+11 -: 12]     <= head_data[n][35:24];
        samples[12*(n+4)+11 -: 12] <= head_data[n][47:36];
      end else begin
        samples[12*n+11 -: 12]     <= head_data[n][11:0];
        samples[12*(n+4)+11 -: 12] <= head_data[n][23:12];
      end
    end
  end

  assign aligned = sample_valid;

endmodule
