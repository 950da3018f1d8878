// Behavioural clock gate for the four-state simulation of the RTL.
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable;

  always @(CLK or ENA or SE)
    if (!CLK) enable <= ENA | SE;

  assign GCLK = CLK & enable;

endmodule
