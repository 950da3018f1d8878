// Result chain pass-through with the round-robin merge of the own results.
module fxc_chain_pipe (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,

  // WEST
  input  logic        in_valid,
  input  logic [15:0] in_tag,
  input  logic [63:0] in_data,
  output logic        in_ready,

  // OWN RESULTS
  input  logic        own_valid,
  input  logic [15:0] own_tag,
  input  logic [63:0] own_data,
  output logic        own_ready,

  // EAST
  output logic        out_valid,
  output logic [15:0] out_tag,
  output logic [63:0] out_data,
  input  logic        out_ready
);

  logic [1:0]        west_clk;
  logic [1:0][79:0]  west_beat;
  logic              west_write;
  logic              west_read;
  logic [1:0]        west_count;
  logic              west_push;
  logic              west_pop;
  logic              up_valid;
  logic              own_first;     // own results win the next contention
  logic              grant_up;
  logic              grant_own;
  logic              arbiter_load;
  logic              arbiter_clk;
  logic              arbiter_valid;
  logic [79:0]       arbiter_beat;
  logic              east_push;
  logic              east_pop;
  logic              skid_valid;
  logic              skid_clk;
  logic [79:0]       skid_beat;
  logic              out_clk;

  // WEST BUFFER
  // The two places are written in turn straight from the ports. chain_in_ready is registered and is
  // low in every cycle that starts with both places full.
  assign west_push = in_valid && in_ready;
  assign west_pop = up_valid && grant_up && arbiter_load;

  for (genvar e = 0; e < 2; e++) begin : g_west
    fxc_clock_gate u_west_gate (
      .clk     (clk),
      .en      (west_push && west_write == 1'(e)),
      .test_en (test_en),
      .gclk    (west_clk[e])
    );

    logic [79:0] beat;

    always_ff @(posedge west_clk[e]) begin
      beat <= {in_tag, in_data};
    end

    assign west_beat[e] = beat;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      west_write <= 1'b0;
      west_read <= 1'b0;
      west_count <= '0;
      in_ready <= 1'b0;
    end else begin
      if (west_push) west_write <= !west_write;
      if (west_pop) west_read <= !west_read;
      west_count <= west_count + 2'(west_push) - 2'(west_pop);
      in_ready <= west_count + 2'(west_push) - 2'(west_pop) < 2'd2;
    end
  end

  assign up_valid = west_count != 2'd0;

  // ARBITER
  // The side served last waits behind the other at the next contention, upstream first after reset.
  assign grant_own = own_valid && (!up_valid || own_first);
  assign grant_up = up_valid && (!own_valid || !own_first);
  assign arbiter_load = !arbiter_valid || !skid_valid;
  assign own_ready = grant_own && arbiter_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      own_first <= 1'b0;
      arbiter_valid <= 1'b0;
    end else begin
      if (arbiter_load && (up_valid || own_valid)) own_first <= grant_up;
      if (arbiter_load) arbiter_valid <= up_valid || own_valid;
    end
  end

  fxc_clock_gate u_arbiter_gate (
    .clk     (clk),
    .en      (arbiter_load && (up_valid || own_valid)),
    .test_en (test_en),
    .gclk    (arbiter_clk)
  );

  always_ff @(posedge arbiter_clk) begin
    arbiter_beat <= grant_own ? {own_tag, own_data} : west_beat[west_read];
  end

  // EAST OUTPUT AND SKID
  // Only the out register and the skid see chain_out_ready from the port; the arbiter waits on the
  // registered skid state, so the east neighbour's ready stays one gate away from the flops.
  assign east_push = arbiter_valid && !skid_valid;
  assign east_pop = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      out_valid <= skid_valid || east_push || out_valid && !out_ready;
      skid_valid <= skid_valid ? !east_pop : east_push && out_valid && !out_ready;
    end
  end

  fxc_clock_gate u_skid_gate (
    .clk     (clk),
    .en      (east_push),
    .test_en (test_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_beat <= arbiter_beat;
  end

  fxc_clock_gate u_out_gate (
    .clk     (clk),
    .en      ((!out_valid || out_ready) && (skid_valid || east_push)),
    .test_en (test_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    {out_tag, out_data} <= skid_valid ? skid_beat : arbiter_beat;
  end

endmodule
