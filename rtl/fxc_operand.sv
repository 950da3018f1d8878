// Operand register shared by the two lanes of a lane pair.
module fxc_operand (
  input  logic         clk,
  input  logic         test_en,
  input  logic         load,
  input  logic [127:0] d,
  output logic [127:0] q
);

  logic gclk;

  fxc_clock_gate u_gate (
    .clk     (clk),
    .en      (load),
    .test_en (test_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    q <= d;
  end

endmodule
