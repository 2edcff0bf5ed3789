// Core side of one lane's elastic buffer.
module elastic_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lane_rst_n,
  input  logic [391:0] words,
  input  logic [3:0]   wr_gray,
  input  logic         flush,
  input  logic         seek,
  input  logic         advance,
  output logic [47:0]  head_data,
  output logic         head_frame,
  output logic         marked,
  output logic         ready,
  output logic [3:0]   fill
);

  logic [3:0]  gray_sync;
  logic [3:0]  gray_binary;
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [3:0]  read_next;
  logic        park;
  logic        discard;
  logic        frame_at_read;
  logic [48:0] entry [8];
  logic [7:0]  entry_frame;
  logic [48:0] head;
  logic [7:0]  read_select;

  // POINTER CROSSING
  sync_2ff #(
    .WIDTH (4)
  ) u_sync (
    .clk (clk),
    .d   (wr_gray),
    .q   (gray_sync)
  );

  assign gray_binary = gray_sync ^ (gray_sync >> 1) ^ (gray_sync >> 2) ^ (gray_sync >> 3);

  always_ff @(posedge clk) begin
    write_pointer <= gray_binary;
  end

  // READ POINTER
  // Reset, lane reset and flush park the read pointer on the synchronized
  // write pointer, so nothing the lane wrote before is ever read. A search
  // steps over every visible word that is not marked.
  for (genvar e = 0; e < 8; e++) begin : g_entry
    assign entry[e]       = words[49*e+48:49*e];
    assign entry_frame[e] = words[49*e+48];
  end

  assign park          = !rst_n || !lane_rst_n || flush;
  assign ready         = (write_pointer != read_pointer);
  assign frame_at_read = |(read_select & entry_frame);
  assign marked        = ready & frame_at_read;
  assign discard       = seek & ready & ~frame_at_read;

  always_comb begin
    if (park) begin
      read_next = write_pointer;
    end else if (discard || advance) begin
      read_next = read_pointer + 4'd1;
    end else begin
      read_next = read_pointer;
    end
  end

  always_ff @(posedge clk) begin
    read_pointer <= read_next;
    for (int e = 0; e < 8; e++) begin
      read_select[e] <= (read_next[2:0] == 3'(e));
    end
  end

  // FILL
  // Counts the head word too, because its entry is read again every cycle
  // until the pointer moves on.
  always_ff @(posedge clk) begin
    fill <= write_pointer - read_next;
  end

  // HEAD WORD
  // The head register reloads every cycle from the entry under the read
  // pointer, so it needs no load enable. The entry has been stable for at
  // least two core cycles whenever the synchronized pointer covers it.
  always_comb begin
    head = '0;
    for (int e = 0; e < 8; e++) begin
      head = head | ({49{read_select[e]}} & entry[e]);
    end
  end

  always_ff @(posedge clk) begin
    head_frame <= head[48];
    head_data  <= head[47:0];
  end

endmodule
