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
  // Left shifts past 5 overflow every nonzero mantissa, so the amount is capped at 6.
  function automatic logic [5:0] shift_up(input logic [5:0] mantissa, input logic [4:0] amount);
    logic [2:0]         capped;
    logic signed [11:0] wide;
    capped = (amount > 5'd6) ? 3'd6 : amount[2:0];
    wide   = 12'($signed(mantissa)) <<< capped;
    if (wide > 12'sd31)
      return 6'sd31;
    else if (wide < -12'sd32)
      return -6'sd32;
    else
      return wide[5:0];
  endfunction

  // Right shifts truncate toward zero, so the shift works on the magnitude.
  function automatic logic [5:0] shift_down(input logic [5:0] mantissa, input logic [3:0] amount);
    logic       negative;
    logic [5:0] magnitude;
    logic [5:0] shifted;
    negative  = mantissa[5];
    magnitude = negative ? 6'(-mantissa) : mantissa;
    shifted   = (amount > 4'd5) ? 6'd0 : (magnitude >> amount[2:0]);
    return negative ? 6'(-shifted) : shifted;
  endfunction

  // ONE STATION
  function automatic logic [15:0] scale(input logic [15:0] sample, input logic [4:0] offset_value);
    logic signed [5:0] exponent;
    logic [5:0]        real_part;
    logic [5:0]        imag_part;
    exponent  = $signed({2'b00, sample[15:12]}) - $signed({offset_value[4], offset_value});
    real_part = sample[11:6];
    imag_part = sample[5:0];
    if (exponent > 6'sd15)
      return {4'd15, shift_up(real_part, 5'(exponent - 6'sd15)), shift_up(imag_part, 5'(exponent - 6'sd15))};
    else if (exponent < 6'sd0)
      return {4'd0, shift_down(real_part, 4'(-exponent)), shift_down(imag_part, 4'(-exponent))};
    else
      return {exponent[3:0], real_part, imag_part};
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
