// One capture record of 128 words in a single-port SRAM macro.
module record_ram (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [47:0] wdata,
  output logic [47:0] rdata
);

  logic [63:0] read_word;

  fakeram7_128x64 u_macro (
    .clk     (clk),
    .addr_in (addr),
    .ce_in   (ce),
    .we_in   (we),
    .wd_in   ({16'b0, wdata}),
    .rd_out  (read_word)
  );

  assign rdata = read_word[47:0];

endmodule
