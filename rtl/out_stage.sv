// Output registers of the north port.
module out_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] y,
  input  logic         y_valid,
  input  logic         y_frame,
  output logic [127:0] n_data,
  output logic         n_valid,
  output logic         n_frame
);

  always_ff @(posedge clk) begin
    n_data <= y;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      n_valid <= 1'b0;
      n_frame <= 1'b0;
    end else begin
      n_valid <= y_valid;
      n_frame <= y_frame && y_valid;
    end
  end

endmodule
