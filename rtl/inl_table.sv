// INL table of one slot, both halves in one register-file macro.
module inl_table (
  input  logic        clk,
  input  logic [6:0]  raddr,
  input  logic        ren,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [31:0] wdata,
  input  logic        whalf
);

  // HALF MASK
  logic [63:0] wmask;

  assign wmask = whalf ? {{32{1'b1}}, 32'h0000_0000} : {32'h0000_0000, {32{1'b1}}};

  // MACRO
  fakeregfile_128x64 u_regfile (
    .rclk      (clk),
    .wclk      (clk),
    .raddr_in  (raddr),
    .ren_in    (ren),
    .rdata_out (rdata),
    .waddr_in  (waddr),
    .wen_in    (wen),
    .wdata_in  ({wdata, wdata}),
    .wmask_in  (wmask)
  );

endmodule
