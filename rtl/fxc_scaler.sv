// Input scaler that applies the exponent offset of the entry to all eight stations.
module fxc_scaler (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic [4:0]   offset,
  output logic         out_valid,
  output logic [127:0] out_data
);

  // MANTISSA SHIFTS
  // Left shifts saturate, and a shift of 6 or more leaves only zero unsaturated.
  function automatic logic [5:0] raise(input logic [5:0] mantissa, input int amount);
    logic signed [11:0] wide;
    wide = 12'($signed(mantissa)) <<< amount;
    if (wide > 12'sd31)
      return 6'sd31;
    else if (wide < -12'sd32)
      return -6'sd32;
    else
      return wide[5:0];
  endfunction

  // Right shifts truncate toward zero, so the shift works on the magnitude.
  function automatic logic [5:0] lower(input logic [5:0] mantissa, input int amount);
    logic [5:0] magnitude;
    magnitude = mantissa[5] ? 6'(-mantissa) : mantissa;
    magnitude = magnitude >> amount;
    return mantissa[5] ? 6'(-magnitude) : magnitude;
  endfunction

  // ONE STATION
  // The offset comes from the table search late in the cycle. Every shift of the mantissas is
  // therefore formed from the sample alone, and the exponent difference only picks one of them.
  // Shifts right by 6 or more give zero, which is the empty pick.
  function automatic logic [15:0] scale(input logic [15:0] sample, input logic [4:0] offset_value);
    logic signed [5:0] exponent;
    logic [5:0]        real_part;
    logic [5:0]        imag_part;
    logic [15:0]       result;
    exponent  = $signed({2'b00, sample[15:12]}) - $signed({offset_value[4], offset_value});
    real_part = sample[11:6];
    imag_part = sample[5:0];
    result    = {16{exponent[5:4] == 2'b00}} & {exponent[3:0], real_part, imag_part};
    for (int amount = 1; amount < 6; amount++) begin
      result |= {16{exponent == 6'sd15 + 6'(amount)}}
                & {4'd15, raise(real_part, amount), raise(imag_part, amount)};
      result |= {16{exponent == -6'(amount)}}
                & {4'd0, lower(real_part, amount), lower(imag_part, amount)};
    end
    result |= {16{exponent > 6'sd20}} & {4'd15, raise(real_part, 6), raise(imag_part, 6)};
    return result;
  endfunction

  // OUTPUT REGISTER
  logic [127:0] scaled;
  logic         gclk;

  always_comb begin
    for (int station = 0; station < 8; station++) begin
      scaled[16*station +: 16] = scale(in_data[16*station +: 16], offset);
    end
  end

  fxc_clock_gate u_gate (
    .clk     (clk),
    .en      (in_valid),
    .test_en (test_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    out_data <= scaled;
  end

  always_ff @(posedge clk) begin
    if (rst)
      out_valid <= 1'b0;
    else
      out_valid <= in_valid;
  end

endmodule
