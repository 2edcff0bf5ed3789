// Lane capture into the write side of the elastic buffer.
module lane_rx (
  input  logic         lane_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [47:0]  data,
  input  logic         frame,
  output logic [391:0] words,
  output logic [3:0]   wr_gray
);

  logic       running;
  logic [3:0] write_pointer;
  logic [3:0] pointer_next;
  logic [7:0] select;
  logic [7:0] gated_clk;

  // WRITE POINTER
  // The first edge after reset only arms the entry select, so entry 0 is
  // written on the second edge and its gate enable is a register output.
  assign pointer_next = running ? write_pointer + 4'd1 : write_pointer;

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      running       <= 1'b0;
      write_pointer <= 4'd0;
      wr_gray       <= 4'd0;
      select        <= 8'd0;
    end else begin
      running       <= 1'b1;
      write_pointer <= pointer_next;
      wr_gray       <= pointer_next ^ (pointer_next >> 1);
      for (int e = 0; e < 8; e++) begin
        select[e] <= (pointer_next[2:0] == 3'(e));
      end
    end
  end

  // ENTRY STORE
  // The reset term keeps the entry that was armed before reset from loading
  // on the first edge of the reset.
  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic [48:0] entry;

    clock_gate u_gate (
      .clk     (lane_clk),
      .enable  (select[e] & rst_n),
      .scan_en (scan_en),
      .gclk    (gated_clk[e])
    );

    always_ff @(posedge gated_clk[e]) begin
      entry <= {frame, data};
    end

    assign words[49*e+48:49*e] = entry;
  end

endmodule
