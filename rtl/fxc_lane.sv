// MAC lane forming one baseline product a * conj(b) per operand, with the coarse integration.
module fxc_lane #(
  parameter int LANE  = 0,
  parameter int LANES = 6
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic [127:0] operand,
  input  logic         op_valid,
  input  logic         op_zoom,
  input  logic         op_first,
  input  logic         op_last,
  input  logic [2:0]   pass,
  output logic         out_valid,
  output logic [63:0]  out_data
);

  import fxc_pkg::*;

  // STATION MAP
  // Passes without a baseline for this lane select station 0 with zero mantissas.
  typedef struct packed {
    logic       used;
    logic [2:0] station_a;
    logic [2:0] station_b;
  } pass_map_t;

  function automatic pass_map_t map_pass(input int pass_index);
    pass_map_t entry;
    int        baseline;
    baseline        = pass_index * LANES + LANE;
    entry.used      = baseline < BASELINES;
    entry.station_a = entry.used ? 3'(station_a(baseline)) : 3'd0;
    entry.station_b = entry.used ? 3'(station_b(baseline)) : 3'd0;
    return entry;
  endfunction

  // ARITHMETIC
  // Sums are held unsaturated with a flag for a sum that left the 32-bit range, in which case
  // the sign bit is the inverse of the true sign. The flag is applied where the sum is read, so
  // the loop through the coarse sum ends at the adder and not at a 32-bit select behind it.
  typedef struct packed {
    logic               over;
    logic signed [31:0] sum;
  } flagged_sum_t;

  function automatic logic signed [31:0] saturate(input flagged_sum_t value);
    if (value.over)
      return value.sum[31] ? 32'sh7fff_ffff : 32'sh8000_0000;
    else
      return value.sum;
  endfunction

  function automatic flagged_sum_t add(input logic signed [31:0] left,
                                      input logic signed [31:0] right);
    flagged_sum_t result;
    result.sum  = left + right;
    result.over = left[31] == right[31] && result.sum[31] != left[31];
    return result;
  endfunction

  // Shift a 13-bit product left by the decoded exponent sum and saturate to 32 bits.
  function automatic logic signed [31:0] align(input logic signed [12:0] product,
                                               input logic [3:0] fine, input logic [7:0] coarse,
                                               input logic [11:1] check);
    logic signed [15:0] partial;
    logic signed [31:0] shifted;
    logic               fits;
    partial = '0;
    for (int step = 0; step < 4; step++)
      partial |= {16{fine[step]}} & (16'(product) <<< step);
    shifted = '0;
    for (int step = 0; step < 8; step++)
      shifted |= {32{coarse[step]}} & (32'(partial) <<< (4 * step));
    fits = 1'b1;
    for (int bit_index = 1; bit_index < 12; bit_index++)
      fits &= !check[bit_index] || product[bit_index] == product[12];
    if (fits)
      return shifted;
    else
      return product[12] ? 32'sh8000_0000 : 32'sh7fff_ffff;
  endfunction

  // STAGE 1: STATION SELECT
  pass_map_t   map;
  logic [15:0] sample_a;
  logic [15:0] sample_b;

  always_comb begin
    map = '0;
    for (int pass_index = 0; pass_index < 8; pass_index++) begin
      if (pass == 3'(pass_index))
        map = map_pass(pass_index);
    end
    sample_a = operand[16*map.station_a +: 16];
    sample_b = operand[16*map.station_b +: 16];
    if (!map.used) begin
      sample_a[11:0] = '0;
      sample_b[11:0] = '0;
    end
  end

  logic        gclk_select;
  logic [15:0] a;
  logic [15:0] b;
  logic        valid_select;
  logic        zoom_select;
  logic        first_select;
  logic        last_select;

  fxc_clock_gate u_gate_select (
    .clk     (clk),
    .en      (op_valid),
    .test_en (test_en),
    .gclk    (gclk_select)
  );

  always_ff @(posedge gclk_select) begin
    a <= sample_a;
    b <= sample_b;
  end

  // STAGE 2: PARTIAL PRODUCTS
  logic               gclk_multiply;
  logic signed [11:0] real_real;
  logic signed [11:0] imag_imag;
  logic signed [11:0] imag_real;
  logic signed [11:0] real_imag;
  logic [4:0]         shift_multiply;
  logic               valid_multiply;
  logic               zoom_multiply;
  logic               first_multiply;
  logic               last_multiply;

  fxc_clock_gate u_gate_multiply (
    .clk     (clk),
    .en      (valid_select),
    .test_en (test_en),
    .gclk    (gclk_multiply)
  );

  always_ff @(posedge gclk_multiply) begin
    real_real      <= $signed(a[11:6]) * $signed(b[11:6]);
    imag_imag      <= $signed(a[5:0]) * $signed(b[5:0]);
    imag_real      <= $signed(a[5:0]) * $signed(b[11:6]);
    real_imag      <= $signed(a[11:6]) * $signed(b[5:0]);
    shift_multiply <= 5'(a[15:12]) + 5'(b[15:12]);
  end

  // STAGE 3: CONJUGATE SUM AND SHIFT DECODE
  // The shift is split into a step of 0 to 3 and a step of 0 to 28 in fours, both one-hot. The
  // saturation test needs product bit n to match the sign when the shift is 31 - n or more.
  logic               gclk_conjugate;
  logic signed [12:0] product_real;
  logic signed [12:0] product_imag;
  logic [3:0]         shift_fine;
  logic [7:0]         shift_coarse;
  logic [11:1]        sign_check;
  logic               valid_conjugate;
  logic               zoom_conjugate;
  logic               first_conjugate;
  logic               last_conjugate;

  fxc_clock_gate u_gate_conjugate (
    .clk     (clk),
    .en      (valid_multiply),
    .test_en (test_en),
    .gclk    (gclk_conjugate)
  );

  always_ff @(posedge gclk_conjugate) begin
    product_real    <= 13'(real_real) + 13'(imag_imag);
    product_imag    <= 13'(imag_real) - 13'(real_imag);
    for (int step = 0; step < 4; step++)
      shift_fine[step] <= shift_multiply[1:0] == 2'(step);
    for (int step = 0; step < 8; step++)
      shift_coarse[step] <= shift_multiply[4:2] == 3'(step);
    for (int bit_index = 1; bit_index < 12; bit_index++)
      sign_check[bit_index] <= shift_multiply >= 5'(31 - bit_index);
  end

  // STAGE 4: EXPONENT ALIGNMENT
  logic               gclk_align;
  logic signed [31:0] aligned_real;
  logic signed [31:0] aligned_imag;
  logic               valid_align;
  logic               zoom_align;
  logic               first_align;
  logic               last_align;

  fxc_clock_gate u_gate_align (
    .clk     (clk),
    .en      (valid_conjugate),
    .test_en (test_en),
    .gclk    (gclk_align)
  );

  always_ff @(posedge gclk_align) begin
    aligned_real <= align(product_real, shift_fine, shift_coarse, sign_check);
    aligned_imag <= align(product_imag, shift_fine, shift_coarse, sign_check);
  end

  // STAGE 5: INTEGRATION AND OUTPUT
  // A zoom product or the first of a pass bypasses the adder, and the coarse sum of a zoom product
  // is left as it was. The bypass select comes last, since its flops are shared by all lanes
  // after synthesis and reach every bit through a buffer tree.
  logic         gclk_coarse;
  logic         gclk_out;
  logic         restart;
  logic         load_coarse;
  logic         load_out;
  flagged_sum_t coarse_real;
  flagged_sum_t coarse_imag;
  flagged_sum_t next_real;
  flagged_sum_t next_imag;
  flagged_sum_t out_real;
  flagged_sum_t out_imag;

  assign restart     = first_align | zoom_align;
  assign load_coarse = valid_align & ~zoom_align;
  assign load_out    = valid_align & (zoom_align | last_align);
  assign next_real   = restart ? {1'b0, aligned_real} : add(saturate(coarse_real), aligned_real);
  assign next_imag   = restart ? {1'b0, aligned_imag} : add(saturate(coarse_imag), aligned_imag);

  fxc_clock_gate u_gate_coarse (
    .clk     (clk),
    .en      (load_coarse),
    .test_en (test_en),
    .gclk    (gclk_coarse)
  );

  fxc_clock_gate u_gate_out (
    .clk     (clk),
    .en      (load_out),
    .test_en (test_en),
    .gclk    (gclk_out)
  );

  always_ff @(posedge gclk_coarse) begin
    coarse_real <= next_real;
    coarse_imag <= next_imag;
  end

  always_ff @(posedge gclk_out) begin
    out_real <= next_real;
    out_imag <= next_imag;
  end

  assign out_data = {saturate(out_real), saturate(out_imag)};

  // CONTROL PIPELINE
  always_ff @(posedge clk) begin
    zoom_select     <= op_zoom;
    first_select    <= op_first;
    last_select     <= op_last;
    zoom_multiply   <= zoom_select;
    first_multiply  <= first_select;
    last_multiply   <= last_select;
    zoom_conjugate  <= zoom_multiply;
    first_conjugate <= first_multiply;
    last_conjugate  <= last_multiply;
    zoom_align      <= zoom_conjugate;
    first_align     <= first_conjugate;
    last_align      <= last_conjugate;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_select    <= 1'b0;
      valid_multiply  <= 1'b0;
      valid_conjugate <= 1'b0;
      valid_align     <= 1'b0;
      out_valid       <= 1'b0;
    end else begin
      valid_select    <= op_valid;
      valid_multiply  <= valid_select;
      valid_conjugate <= valid_multiply;
      valid_align     <= valid_conjugate;
      out_valid       <= load_out;
    end
  end

endmodule
