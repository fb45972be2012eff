module reorder_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in
);

  // shift mode must not write the buffer
  logic write_enable;

  assign write_enable = wen_in & ~scan_en;

  fakeregfile_128x64 u_macro (
    .rclk(clk),
    .wclk(clk),
    .ren_in(ren_in),
    .raddr_in(raddr_in),
    .rdata_out(rdata_out),
    .wen_in(write_enable),
    .waddr_in(waddr_in),
    .wdata_in(wdata_in),
    .wmask_in({64{1'b1}})
  );

endmodule
