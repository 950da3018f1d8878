// Three-register pass-through of the sample stream and the integration parity.
module fxc_stream_pipe (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         in_valid,
  input  logic [15:0]  in_head,
  input  logic [127:0] in_data,
  output logic         west_valid,
  output logic [7:0]   west_channel,
  output logic [3:0]   west_beat,
  output logic         middle_valid,
  output logic [7:0]   middle_channel,
  output logic [3:0]   middle_beat,
  output logic [127:0] middle_data,
  output logic         out_valid,
  output logic [15:0]  out_head,
  output logic [127:0] out_data,
  output logic         boundary,   // beat 0 with the boundary bit in the west register
  output logic         parity
);

  logic         west_clk;
  logic         middle_clk;
  logic         east_clk;
  logic [15:0]  west_head;
  logic [127:0] west_data;
  logic [15:0]  middle_head;

  // WEST REGISTER
  fxc_clock_gate u_west_gate (
    .clk     (clk),
    .en      (in_valid),
    .test_en (test_en),
    .gclk    (west_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) west_valid <= 1'b0;
    else     west_valid <= in_valid;
  end

  always_ff @(posedge west_clk) begin
    west_head <= in_head;
    west_data <= in_data;
  end

  // MIDDLE REGISTER
  fxc_clock_gate u_middle_gate (
    .clk     (clk),
    .en      (west_valid),
    .test_en (test_en),
    .gclk    (middle_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) middle_valid <= 1'b0;
    else     middle_valid <= west_valid;
  end

  always_ff @(posedge middle_clk) begin
    middle_head <= west_head;
    middle_data <= west_data;
  end

  // EAST REGISTER
  fxc_clock_gate u_east_gate (
    .clk     (clk),
    .en      (middle_valid),
    .test_en (test_en),
    .gclk    (east_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) out_valid <= 1'b0;
    else     out_valid <= middle_valid;
  end

  always_ff @(posedge east_clk) begin
    out_head <= middle_head;
    out_data <= middle_data;
  end

  assign west_channel = west_head[7:0];
  assign west_beat = west_head[11:8];
  assign middle_channel = middle_head[7:0];
  assign middle_beat = middle_head[11:8];

  // INTEGRATION PARITY
  assign boundary = west_valid && west_head[11:8] == 4'd0 && west_head[12];

  always_ff @(posedge clk) begin
    if (rst)           parity <= 1'b0;
    else if (boundary) parity <= !parity;
  end

endmodule
