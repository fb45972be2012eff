// behavioural model of the kit's clock-gate cell ICGx1_ASAP7_75t_L for the bench fault runs (tests/bench):
// a latch open while CLK is low holds ENA | SE, and GCLK is CLK and the latch
module ICGx1_ASAP7_75t_L (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);

  logic state;

  always_latch begin
    if (!CLK) state = ENA | SE;
  end

  assign GCLK = CLK & state;

endmodule
