// Zoom FFT that transforms the burst of each station and writes the spectra into staging.
module fxc_fft (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         cap_valid,
  input  logic [3:0]   cap_beat,
  input  logic [127:0] cap_data,
  input  logic         cap_set,
  input  logic         cap_abort,
  output logic         cap_free,
  output logic [1:0]   wr_valid,
  input  logic [1:0]   wr_ready,
  output logic [5:0]   wr_addr  [2],
  output logic [63:0]  wr_data  [2],
  output logic [63:0]  wr_mask  [2],
  output logic         done,
  output logic         done_set
);

  // ARITHMETIC HELPERS
  function automatic logic [31:0] sum3(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [31:0] carry3(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Radix-4 Booth rows of value * coefficient. A negative row is the complement of the
  // unshifted multiple, so its +1 falls at the row's own weight and goes into the correction row.
  typedef logic [4:0][31:0] booth_rows_t;

  function automatic booth_rows_t booth_rows(input logic signed [23:0] value, input logic [9:0] coefficient);
    booth_rows_t rows;
    logic [10:0] padded;
    logic [2:0]  digit;
    logic [31:0] multiple;
    padded = {coefficient, 1'b0};
    for (int row = 0; row < 5; row++) begin
      digit = padded[2*row +: 3];
      case (digit)
        3'b001, 3'b010, 3'b101, 3'b110: multiple = 32'(value);
        3'b011, 3'b100:                 multiple = 32'(value) << 1;
        default:                        multiple = '0;
      endcase
      if (digit[2])
        multiple = ~multiple;
      rows[row] = multiple << (2 * row);
    end
    return rows;
  endfunction

  function automatic logic [31:0] booth_corrections(input logic [9:0] coefficient);
    logic [31:0] corrections;
    corrections = '0;
    for (int row = 0; row < 5; row++) begin
      corrections[2*row] = coefficient[2*row+1];
    end
    return corrections;
  endfunction

  // Carry-save form of left * left_coefficient + right * right_coefficient + 128.
  typedef logic [1:0][31:0] carry_save_t;

  function automatic carry_save_t twiddle_product(input logic signed [23:0] left,
                                                  input logic [9:0]         left_coefficient,
                                                  input logic signed [23:0] right,
                                                  input logic [9:0]         right_coefficient);
    booth_rows_t left_rows;
    booth_rows_t right_rows;
    logic [31:0] row [12];
    logic [31:0] level1 [8];
    logic [31:0] level2 [6];
    logic [31:0] level3 [4];
    logic [31:0] level4 [3];
    left_rows  = booth_rows(left, left_coefficient);
    right_rows = booth_rows(right, right_coefficient);
    for (int index = 0; index < 5; index++) begin
      row[index]     = left_rows[index];
      row[index + 5] = right_rows[index];
    end
    row[10] = booth_corrections(left_coefficient) | 32'd128;
    row[11] = booth_corrections(right_coefficient);

    for (int group = 0; group < 4; group++) begin
      level1[2*group]     = sum3(row[3*group], row[3*group+1], row[3*group+2]);
      level1[2*group + 1] = carry3(row[3*group], row[3*group+1], row[3*group+2]);
    end
    level2[0] = sum3(level1[0], level1[1], level1[2]);
    level2[1] = carry3(level1[0], level1[1], level1[2]);
    level2[2] = sum3(level1[3], level1[4], level1[5]);
    level2[3] = carry3(level1[3], level1[4], level1[5]);
    level2[4] = level1[6];
    level2[5] = level1[7];
    level3[0] = sum3(level2[0], level2[1], level2[2]);
    level3[1] = carry3(level2[0], level2[1], level2[2]);
    level3[2] = sum3(level2[3], level2[4], level2[5]);
    level3[3] = carry3(level2[3], level2[4], level2[5]);
    level4[0] = sum3(level3[0], level3[1], level3[2]);
    level4[1] = carry3(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    return {carry3(level4[0], level4[1], level4[2]), sum3(level4[0], level4[1], level4[2])};
  endfunction

  // rhe(value / 256) from the carry-save form of value + 128. A zero low byte marks a tie,
  // which goes to the even neighbour.
  function automatic logic signed [23:0] round_twiddle(input carry_save_t pair);
    logic [31:0] total;
    total = pair[0] + pair[1];
    return {total[31:9], total[8] & (total[7:0] != 8'd0)};
  endfunction

  // TWIDDLE TABLE
  // T[m] = rhe(256 cos(2 pi m / 16)) - j rhe(256 sin(2 pi m / 16)), for m = n2 * k1. The trivial
  // factors T[0] and T[4] never reach the multiplier.
  function automatic logic [19:0] twiddle(input logic [3:0] m);
    case (m)
      4'd1:    return {10'sd237, -10'sd98};
      4'd2:    return {10'sd181, -10'sd181};
      4'd3:    return {10'sd98,  -10'sd237};
      4'd6:    return {-10'sd181, -10'sd181};
      default: return {-10'sd237, 10'sd98};
    endcase
  endfunction

  // Lines of a station in the order stage 1 writes them and stage 2 reads them.
  function automatic logic [1:0] line_order(input logic [1:0] position);
    case (position)
      2'd0:    return 2'd1;
      2'd1:    return 2'd0;
      2'd2:    return 2'd2;
      default: return 2'd3;
    endcase
  endfunction

  // {n2, k1} of the twiddle read in each of the 8 cycles of a station. A line of k1 is read by
  // stage 2 in the cycle after its last twiddle is written back.
  function automatic logic [3:0] twiddle_schedule(input logic [2:0] slot_value);
    case (slot_value)
      3'd0:    return {2'd1, 2'd2};
      3'd1:    return {2'd1, 2'd1};
      3'd2:    return {2'd2, 2'd1};
      3'd3:    return {2'd3, 2'd3};
      3'd4:    return {2'd3, 2'd1};
      3'd5:    return {2'd3, 2'd2};
      3'd6:    return {2'd2, 2'd3};
      default: return {2'd1, 2'd3};
    endcase
  endfunction

  // n2 * k1 of the same cycles, written out because a product here is mis-sized by Verilator's
  // inliner.
  function automatic logic [3:0] twiddle_power(input logic [2:0] slot_value);
    case (slot_value)
      3'd0, 3'd2: return 4'd2;
      3'd1:       return 4'd1;
      3'd3:       return 4'd9;
      3'd4, 3'd7: return 4'd3;
      default:    return 4'd6;
    endcase
  endfunction

  // Rounded mantissa after scaling by 2^-(exponent + 2), with the clamp of the overflow case.
  function automatic logic [5:0] clamp_mantissa(input logic signed [8:0] floor_value,
                                                input logic               round_bit,
                                                input logic               sticky);
    logic              round_up;
    logic signed [9:0] rounded;
    round_up = round_bit & (sticky | floor_value[0]);
    rounded  = 10'(floor_value) + $signed({9'd0, round_up});
    if (rounded > 10'sd31)
      return 6'sd31;
    else if (rounded < -10'sd32)
      return -6'sd32;
    else
      return rounded[5:0];
  endfunction

  // fits[e] is set when rhe(value / 2^(e + 2)) lies in -32 to 31.
  function automatic logic [15:0] exponent_fits(input logic signed [25:0] value);
    logic [15:0]        fits;
    logic signed [25:0] scaled;
    for (int exponent = 0; exponent < 16; exponent++) begin
      scaled = value >>> (exponent + 1);
      fits[exponent] = (scaled >= -26'sd65) && (scaled <= 26'sd62);
    end
    return fits;
  endfunction

  // CAPTURE
  logic [127:0] beat_data [16];
  logic         capturing;
  logic         active;
  logic         issuing;
  logic         capture_start;
  logic         capture_end;

  assign capture_start = cap_valid & (cap_beat == 4'd0);
  assign capture_end   = capturing & cap_valid & (cap_beat == 4'd15);
  assign cap_free      = ~capturing & ~active;

  for (genvar beat = 0; beat < 16; beat++) begin : g_beat
    logic         gclk;
    logic [127:0] data;

    fxc_clock_gate u_gate (
      .clk     (clk),
      .en      (cap_valid & (cap_beat == 4'(beat))),
      .test_en (test_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      data <= cap_data;
    end

    assign beat_data[beat] = data;
  end

  always_ff @(posedge clk) begin
    if (capture_start)
      done_set <= cap_set;
  end

  // SEQUENCER
  // Blocks of four butterflies: stage 1 of station 0, stage 1 of station 4, then stage 2 of
  // each station alternating with stage 1 of the next, in the order 0, 4, 1, 5, 2, 6, 3, 7.
  // A station's place in that order is its index, and index bit 0 picks the staging SRAM and
  // the Z orientation. An empty block follows the first one and precedes the last one, because
  // the twiddles of a station take 8 cycles and its stage 2 must wait for them.
  logic [6:0] step;
  logic [4:0] slot;
  logic [3:0] block;
  logic       bubble;
  logic       issue;
  logic       issue_stage2;
  logic [2:0] issue_index;
  logic [2:0] issue_station;
  logic [1:0] issue_line;
  logic       advance;
  logic       pipeline_busy;

  assign slot          = step[6:2];
  assign bubble        = (slot == 5'd1) | (slot == 5'd16);
  assign block         = (slot == 5'd0) ? 4'd0 : (slot == 5'd17) ? 4'd15 : 4'(slot - 5'd1);
  assign issue         = issuing & ~bubble;
  assign issue_stage2  = (block == 4'd15) | ((block != 4'd0) & ~block[0]);
  assign issue_station = {issue_index[0], issue_index[2:1]};
  assign issue_line    = line_order(step[1:0]);

  always_comb begin
    if (block == 4'd15)
      issue_index = 3'd7;
    else if (issue_stage2)
      issue_index = 3'((block - 4'd2) >> 1);
    else
      issue_index = 3'((block + 4'd1) >> 1);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      capturing <= 1'b0;
      active    <= 1'b0;
      issuing   <= 1'b0;
      step      <= '0;
    end else begin
      if (capture_start)
        capturing <= 1'b1;
      else if (cap_abort | capture_end)
        capturing <= 1'b0;

      if (capture_end) begin
        active  <= 1'b1;
        issuing <= 1'b1;
        step    <= '0;
      end else begin
        if (done)
          active <= 1'b0;
        if (issuing & advance) begin
          step <= step + 7'd1;
          if (step == 7'd71)
            issuing <= 1'b0;
        end
      end
    end
  end

  // BUTTERFLY INPUTS
  // Stage 1 reads x[4 n1 + n2] of the station from the capture, stage 2 reads Z[n2][k1].
  logic signed [23:0] z_real [4][4];
  logic signed [23:0] z_imag [4][4];
  logic signed [23:0] source_real [4];
  logic signed [23:0] source_imag [4];

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      logic [15:0] sample;
      sample = beat_data[4*n + int'(issue_line)][16*issue_station +: 16];
      if (issue_stage2) begin
        source_real[n] = issue_index[0] ? z_real[issue_line][n] : z_real[n][issue_line];
        source_imag[n] = issue_index[0] ? z_imag[issue_line][n] : z_imag[n][issue_line];
      end else begin
        source_real[n] = 24'($signed(sample[11:6])) <<< sample[15:12];
        source_imag[n] = 24'($signed(sample[5:0])) <<< sample[15:12];
      end
    end
  end

  logic               input_gclk;
  logic               input_valid;
  logic               input_stage2;
  logic [2:0]         input_index;
  logic [1:0]         input_line;
  logic signed [23:0] input_real [4];
  logic signed [23:0] input_imag [4];

  fxc_clock_gate u_gate_input (
    .clk     (clk),
    .en      (advance & issue),
    .test_en (test_en),
    .gclk    (input_gclk)
  );

  always_ff @(posedge input_gclk) begin
    for (int n = 0; n < 4; n++) begin
      input_real[n] <= source_real[n];
      input_imag[n] <= source_imag[n];
    end
  end

  // BUTTERFLY FIRST HALF
  logic               half_gclk;
  logic               half_valid;
  logic               half_stage2;
  logic [2:0]         half_index;
  logic [1:0]         half_line;
  logic signed [24:0] half_real [4];
  logic signed [24:0] half_imag [4];

  fxc_clock_gate u_gate_half (
    .clk     (clk),
    .en      (advance & input_valid),
    .test_en (test_en),
    .gclk    (half_gclk)
  );

  always_ff @(posedge half_gclk) begin
    half_real[0] <= 25'(input_real[0]) + 25'(input_real[2]);
    half_imag[0] <= 25'(input_imag[0]) + 25'(input_imag[2]);
    half_real[1] <= 25'(input_real[0]) - 25'(input_real[2]);
    half_imag[1] <= 25'(input_imag[0]) - 25'(input_imag[2]);
    half_real[2] <= 25'(input_real[1]) + 25'(input_real[3]);
    half_imag[2] <= 25'(input_imag[1]) + 25'(input_imag[3]);
    half_real[3] <= 25'(input_real[1]) - 25'(input_real[3]);
    half_imag[3] <= 25'(input_imag[1]) - 25'(input_imag[3]);
  end

  // BUTTERFLY SECOND HALF
  logic               out_gclk;
  logic               out_valid;
  logic               out_stage2;
  logic [2:0]         out_index;
  logic [1:0]         out_line;
  logic signed [25:0] out_real [4];
  logic signed [25:0] out_imag [4];

  fxc_clock_gate u_gate_out (
    .clk     (clk),
    .en      (advance & half_valid),
    .test_en (test_en),
    .gclk    (out_gclk)
  );

  always_ff @(posedge out_gclk) begin
    out_real[0] <= 26'(half_real[0]) + 26'(half_real[2]);
    out_imag[0] <= 26'(half_imag[0]) + 26'(half_imag[2]);
    out_real[1] <= 26'(half_real[1]) + 26'(half_imag[3]);
    out_imag[1] <= 26'(half_imag[1]) - 26'(half_real[3]);
    out_real[2] <= 26'(half_real[0]) - 26'(half_real[2]);
    out_imag[2] <= 26'(half_imag[0]) - 26'(half_imag[2]);
    out_real[3] <= 26'(half_real[1]) - 26'(half_imag[3]);
    out_imag[3] <= 26'(half_imag[1]) + 26'(half_real[3]);
  end

  // STAGE-1 ROW
  // Y[n2][k1] goes into the Z store untwiddled, except that T[4] = -256j is applied here.
  // Stations are stored alternately by rows and by columns. The row waits one cycle, so that
  // it replaces the line that stage 2 of the station before reads in that same cycle.
  logic               row_gclk;
  logic               row_valid;
  logic               row_orientation;
  logic [1:0]         row_line;
  logic signed [23:0] row_real [4];
  logic signed [23:0] row_imag [4];

  fxc_clock_gate u_gate_row (
    .clk     (clk),
    .en      (advance & out_valid & ~out_stage2),
    .test_en (test_en),
    .gclk    (row_gclk)
  );

  always_ff @(posedge row_gclk) begin
    for (int k1 = 0; k1 < 4; k1++) begin
      if (out_line == 2'd2 && k1 == 2) begin
        row_real[k1] <= out_imag[k1][23:0];
        row_imag[k1] <= -out_real[k1][23:0];
      end else begin
        row_real[k1] <= out_real[k1][23:0];
        row_imag[k1] <= out_imag[k1][23:0];
      end
    end
  end

  // TWIDDLE
  // One multiplier applies the eight other twiddles of a station in place, one a cycle, from
  // the cycle after the first row (n2 = 1) is in the store. It reads the cell, forms the
  // products in carry-save form, then rounds and writes back, 3 cycles in all.
  logic               twiddle_start;
  logic               twiddle_valid;
  logic [2:0]         twiddle_slot;
  logic [2:0]         twiddle_next_slot;
  logic               twiddle_orientation;
  logic               twiddle_next_orientation;
  logic [1:0]         twiddle_n2;
  logic [1:0]         twiddle_k1;
  logic [1:0]         twiddle_row;
  logic [1:0]         twiddle_column;
  logic               operand_gclk;
  logic               operand_valid;
  logic [2:0]         operand_slot;
  logic [1:0]         operand_row;
  logic [1:0]         operand_column;
  logic signed [23:0] operand_real;
  logic signed [23:0] operand_imag;
  logic [19:0]        operand_factor;
  logic               update_gclk;
  logic               update_valid;
  logic [1:0]         update_row;
  logic [1:0]         update_column;
  carry_save_t        update_real;
  carry_save_t        update_imag;
  logic signed [23:0] update_result_real;
  logic signed [23:0] update_result_imag;

  assign twiddle_start            = row_valid & (row_line == 2'd1);
  assign twiddle_next_slot        = twiddle_start ? 3'd0 : twiddle_slot + 3'd1;
  assign twiddle_next_orientation = twiddle_start ? row_orientation : twiddle_orientation;
  assign {twiddle_n2, twiddle_k1} = twiddle_schedule(twiddle_next_slot);

  always_ff @(posedge clk) begin
    if (rst) begin
      twiddle_valid <= 1'b0;
      operand_valid <= 1'b0;
      update_valid  <= 1'b0;
      twiddle_slot  <= '0;
    end else if (advance) begin
      twiddle_valid <= twiddle_start | (twiddle_valid & (twiddle_slot != 3'd7));
      operand_valid <= twiddle_valid;
      update_valid  <= operand_valid;
      if (twiddle_start | twiddle_valid)
        twiddle_slot <= twiddle_next_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & (twiddle_start | twiddle_valid)) begin
      twiddle_orientation <= twiddle_next_orientation;
      twiddle_row         <= twiddle_next_orientation ? twiddle_k1 : twiddle_n2;
      twiddle_column      <= twiddle_next_orientation ? twiddle_n2 : twiddle_k1;
    end
  end

  fxc_clock_gate u_gate_operand (
    .clk     (clk),
    .en      (advance & twiddle_valid),
    .test_en (test_en),
    .gclk    (operand_gclk)
  );

  always_ff @(posedge operand_gclk) begin
    operand_real   <= z_real[twiddle_row][twiddle_column];
    operand_imag   <= z_imag[twiddle_row][twiddle_column];
    operand_slot   <= twiddle_slot;
    operand_row    <= twiddle_row;
    operand_column <= twiddle_column;
  end

  assign operand_factor = twiddle(twiddle_power(operand_slot));

  fxc_clock_gate u_gate_update (
    .clk     (clk),
    .en      (advance & operand_valid),
    .test_en (test_en),
    .gclk    (update_gclk)
  );

  always_ff @(posedge update_gclk) begin
    update_real   <= twiddle_product(operand_real, operand_factor[19:10],
                                     operand_imag, 10'(-operand_factor[9:0]));
    update_imag   <= twiddle_product(operand_real, operand_factor[9:0],
                                     operand_imag, operand_factor[19:10]);
    update_row    <= operand_row;
    update_column <= operand_column;
  end

  assign update_result_real = round_twiddle(update_real);
  assign update_result_imag = round_twiddle(update_imag);

  // Z STORE
  // Only the cells with n2 and k1 in 1 to 3, other than (2, 2), ever take a twiddled value.
  for (genvar row = 0; row < 4; row++) begin : g_z_row
    for (genvar column = 0; column < 4; column++) begin : g_z_column
      localparam bit TWIDDLED = (row != 0) && (column != 0) && !(row == 2 && column == 2);

      logic               gclk;
      logic               row_hit;
      logic               update_hit;
      logic signed [23:0] cell_real;
      logic signed [23:0] cell_imag;

      assign row_hit    = row_valid & (row_orientation ? (row_line == 2'(column)) : (row_line == 2'(row)));
      assign update_hit = TWIDDLED & update_valid & (update_row == 2'(row)) & (update_column == 2'(column));

      fxc_clock_gate u_gate (
        .clk     (clk),
        .en      (advance & (row_hit | update_hit)),
        .test_en (test_en),
        .gclk    (gclk)
      );

      always_ff @(posedge gclk) begin
        if (update_hit) begin
          cell_real <= update_result_real;
          cell_imag <= update_result_imag;
        end else begin
          cell_real <= row_orientation ? row_real[row] : row_real[column];
          cell_imag <= row_orientation ? row_imag[row] : row_imag[column];
        end
      end

      assign z_real[row][column] = cell_real;
      assign z_imag[row][column] = cell_imag;
    end
  end

  // RENORMALIZE: EXPONENT
  logic               exponent_gclk;
  logic               exponent_valid;
  logic [2:0]         exponent_index;
  logic [1:0]         exponent_line;
  logic [3:0]         exponent_value [4];
  logic signed [25:0] exponent_real  [4];
  logic signed [25:0] exponent_imag  [4];

  fxc_clock_gate u_gate_exponent (
    .clk     (clk),
    .en      (advance & out_valid & out_stage2),
    .test_en (test_en),
    .gclk    (exponent_gclk)
  );

  always_ff @(posedge exponent_gclk) begin
    for (int bin = 0; bin < 4; bin++) begin
      logic [15:0] fits;
      fits = exponent_fits(out_real[bin]) & exponent_fits(out_imag[bin]);
      exponent_value[bin] <= 4'd15;
      for (int exponent = 14; exponent >= 0; exponent--) begin
        if (fits[exponent])
          exponent_value[bin] <= 4'(exponent);
      end
    end
    for (int bin = 0; bin < 4; bin++) begin
      exponent_real[bin] <= out_real[bin];
      exponent_imag[bin] <= out_imag[bin];
    end
  end

  // RENORMALIZE: MANTISSAS
  logic [15:0] spectrum [4];

  always_comb begin
    for (int bin = 0; bin < 4; bin++) begin
      logic [4:0]  shift;
      logic [25:0] below;
      shift = 5'(exponent_value[bin]) + 5'd2;
      below = (26'd1 << (shift - 5'd1)) - 26'd1;
      spectrum[bin] = {exponent_value[bin],
                       clamp_mantissa(9'(exponent_real[bin] >>> shift), exponent_real[bin][shift - 5'd1],
                                      |(exponent_real[bin] & below)),
                       clamp_mantissa(9'(exponent_imag[bin] >>> shift), exponent_imag[bin][shift - 5'd1],
                                      |(exponent_imag[bin] & below))};
    end
  end

  // WRITE BUFFERS
  // Each SRAM has four groups of four entries, one group for the four bins of a stage-2
  // butterfly. The pipeline stalls while the target buffer could not take a whole group.
  logic [4:0]  buffer_count [2];
  logic [1:0]  buffer_fill  [2];
  logic [3:0]  buffer_drain [2];
  logic        buffer_take  [2];
  logic        buffer_load  [2];
  logic [15:0] entry_sample [2][16];
  logic [1:0]  group_column [2][4];
  logic [1:0]  group_station [2][4];

  assign advance = ~(exponent_valid & (buffer_count[exponent_index[0]] > 5'd12));

  for (genvar sram = 0; sram < 2; sram++) begin : g_sram
    assign buffer_load[sram] = advance & exponent_valid & (exponent_index[0] == 1'(sram));
    assign buffer_take[sram] = wr_valid[sram] & wr_ready[sram];

    for (genvar group = 0; group < 4; group++) begin : g_group
      logic        gclk;
      logic [15:0] sample [4];
      logic [1:0]  column;
      logic [1:0]  station;

      fxc_clock_gate u_gate (
        .clk     (clk),
        .en      (buffer_load[sram] & (buffer_fill[sram] == 2'(group))),
        .test_en (test_en),
        .gclk    (gclk)
      );

      always_ff @(posedge gclk) begin
        for (int bin = 0; bin < 4; bin++) begin
          sample[bin] <= spectrum[bin];
        end
        column  <= exponent_line;
        station <= exponent_index[2:1];
      end

      for (genvar bin = 0; bin < 4; bin++) begin : g_entry
        assign entry_sample[sram][4*group + bin] = sample[bin];
      end
      assign group_column[sram][group]  = column;
      assign group_station[sram][group] = station;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        buffer_count[sram] <= '0;
        buffer_fill[sram]  <= '0;
        buffer_drain[sram] <= '0;
      end else begin
        buffer_count[sram] <= buffer_count[sram] + (buffer_load[sram] ? 5'd4 : 5'd0) - 5'(buffer_take[sram]);
        buffer_fill[sram]  <= buffer_fill[sram] + 2'(buffer_load[sram]);
        buffer_drain[sram] <= buffer_drain[sram] + 4'(buffer_take[sram]);
      end
    end

    // Entry k2 of the group holds bin k1 + 4 k2 of the station.
    logic [15:0] head_sample;

    assign head_sample    = entry_sample[sram][buffer_drain[sram]];
    assign wr_valid[sram] = buffer_count[sram] != 5'd0;
    assign wr_addr[sram]  = {1'b1, done_set, buffer_drain[sram][1:0],
                             group_column[sram][buffer_drain[sram][3:2]]};
    assign wr_data[sram]  = {4{head_sample}};
    assign wr_mask[sram]  = 64'hffff << (16 * group_station[sram][buffer_drain[sram][3:2]]);
  end

  // PIPELINE CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid    <= 1'b0;
      half_valid     <= 1'b0;
      out_valid      <= 1'b0;
      row_valid      <= 1'b0;
      exponent_valid <= 1'b0;
    end else if (advance) begin
      input_valid    <= issue;
      half_valid     <= input_valid;
      out_valid      <= half_valid;
      row_valid      <= out_valid & ~out_stage2;
      exponent_valid <= out_valid & out_stage2;
    end
  end

  logic tag_gclk;

  fxc_clock_gate u_gate_tag (
    .clk     (clk),
    .en      (advance),
    .test_en (test_en),
    .gclk    (tag_gclk)
  );

  always_ff @(posedge tag_gclk) begin
    input_stage2    <= issue_stage2;
    input_index     <= issue_index;
    input_line      <= issue_line;
    half_stage2     <= input_stage2;
    half_index      <= input_index;
    half_line       <= input_line;
    out_stage2      <= half_stage2;
    out_index       <= half_index;
    out_line        <= half_line;
    row_orientation <= out_index[0];
    row_line        <= out_line;
    exponent_index  <= out_index;
    exponent_line   <= out_line;
  end

  assign pipeline_busy = input_valid | half_valid | out_valid | row_valid | exponent_valid
                       | twiddle_valid | operand_valid | update_valid;
  assign done          = active & ~issuing & ~pipeline_busy & ~wr_valid[0] & ~wr_valid[1];

endmodule
