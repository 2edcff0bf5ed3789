// Capture of 512 raw samples per lane into the four record RAMs, and sample reads for the solver.
module capture (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [95:0]        samples,
  input  logic               sample_valid,
  input  logic               sample_frame,
  input  logic               arm,           // capture from the next frame marker
  output logic               captured,      // last record word is written
  input  logic               read,
  input  logic [1:0]         read_lane,
  input  logic [8:0]         read_index,    // lane sample m
  output logic signed [11:0] read_sample    // three cycles after read
);

  // CAPTURE CONTROL
  // A record must hold 256 consecutive cycles, so a gap in sample_valid restarts the capture
  // at the next frame marker.
  logic       armed;
  logic       capturing;
  logic [7:0] count;
  logic       begin_take;
  logic       take;
  logic [7:0] take_index;

  assign begin_take = armed && sample_valid && sample_frame;
  assign take       = begin_take || (capturing && sample_valid);
  assign take_index = begin_take ? 8'd0 : count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed     <= 1'b0;
      capturing <= 1'b0;
    end else if (arm) begin
      armed     <= 1'b1;
      capturing <= 1'b0;
    end else if (begin_take) begin
      armed     <= 1'b0;
      capturing <= 1'b1;
    end else if (capturing && !sample_valid) begin
      armed     <= 1'b1;
      capturing <= 1'b0;
    end else if (capturing && (count == 8'd255)) begin
      capturing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      count <= take_index + 8'd1;
    end
  end

  // WRITE PIPELINE
  // The macros sit next to the solver, far from the sample bus, so the bus is registered
  // twice: the sample register, then the word halves and controls at the macro pins.
  logic        stage_valid;
  logic        stage_odd;
  logic        stage_last;
  logic [6:0]  stage_addr;
  logic [95:0] stage_samples;
  logic        stage_clk;
  logic        low_clk;
  logic        high_clk;
  logic [23:0] low_half [4];
  logic [23:0] high_half [4];
  logic        low_load;
  logic        high_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      stage_odd  <= take_index[0];
      stage_last <= (take_index == 8'd255);
      stage_addr <= take_index[7:1];
    end
  end

  clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_samples <= samples;
  end

  assign low_load  = stage_valid && !stage_odd;
  assign high_load = stage_valid && stage_odd;

  clock_gate u_low_gate (
    .clk     (clk),
    .enable  (low_load),
    .scan_en (scan_en),
    .gclk    (low_clk)
  );

  clock_gate u_high_gate (
    .clk     (clk),
    .enable  (high_load),
    .scan_en (scan_en),
    .gclk    (high_clk)
  );

  // Lane L takes slots L and L+4, so a record word is {s3, s2, s1, s0} of lane samples 4w..4w+3.
  genvar lane;
  generate
    for (lane = 0; lane < 4; lane++) begin : g_half
      always_ff @(posedge low_clk) begin
        low_half[lane] <= {stage_samples[12*(lane+4) +: 12], stage_samples[12*lane +: 12]};
      end

      always_ff @(posedge high_clk) begin
        high_half[lane] <= {stage_samples[12*(lane+4) +: 12], stage_samples[12*lane +: 12]};
      end
    end
  endgenerate

  // MACRO PINS
  logic [3:0]  ram_ce;
  logic        ram_we;
  logic [6:0]  ram_addr;
  logic        write_last;
  logic [47:0] ram_rdata [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce     <= 4'b0000;
      ram_we     <= 1'b0;
      write_last <= 1'b0;
    end else if (high_load) begin
      ram_ce     <= 4'b1111;
      ram_we     <= 1'b1;
      write_last <= stage_last;
    end else if (read) begin
      ram_ce     <= 4'b0001 << read_lane;
      ram_we     <= 1'b0;
      write_last <= 1'b0;
    end else begin
      ram_ce     <= 4'b0000;
      ram_we     <= 1'b0;
      write_last <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (high_load) begin
      ram_addr <= stage_addr;
    end else if (read) begin
      ram_addr <= read_index[8:2];
    end
  end

  assign captured = write_last;

  generate
    for (lane = 0; lane < 4; lane++) begin : g_record
      record_ram u_record (
        .clk   (clk),
        .ce    (ram_ce[lane]),
        .we    (ram_we),
        .addr  (ram_addr),
        .wdata ({high_half[lane], low_half[lane]}),
        .rdata (ram_rdata[lane])
      );
    end
  endgenerate

  // READ
  logic        read_pins;
  logic        read_data;
  logic [3:0]  pins_lane;
  logic [3:0]  pins_select;
  logic [3:0]  data_lane;     // one-hot
  logic [3:0]  data_select;   // one-hot
  logic        sample_clk;
  logic [47:0] read_word;
  logic [11:0] read_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pins <= 1'b0;
      read_data <= 1'b0;
    end else begin
      read_pins <= read && !high_load;
      read_data <= read_pins;
    end
  end

  always_ff @(posedge clk) begin
    pins_lane   <= 4'b0001 << read_lane;
    pins_select <= 4'b0001 << read_index[1:0];
    data_lane   <= pins_lane;
    data_select <= pins_select;
  end

  always_comb begin
    read_word  = '0;
    read_value = '0;
    for (int i = 0; i < 4; i++) begin
      read_word = read_word | (ram_rdata[i] & {48{data_lane[i]}});
    end
    for (int i = 0; i < 4; i++) begin
      read_value = read_value | (read_word[12*i +: 12] & {12{data_select[i]}});
    end
  end

  clock_gate u_sample_gate (
    .clk     (clk),
    .enable  (read_data),
    .scan_en (scan_en),
    .gclk    (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    read_sample <= read_value;
  end

endmodule
