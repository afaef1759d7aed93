module oitc_rf64 (
  input  logic        clk,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata
);

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .raddr_in  (raddr),
    .ren_in    (ren),
    .rdata_out (rdata),
    .waddr_in  (waddr),
    .wen_in    (wen),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule
