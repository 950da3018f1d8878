// APB3 slave in apb_clk that hands each transfer to the core registers by request and acknowledge.
module fxc_apb_bridge (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,

  // APB
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // CORE REGISTERS
  input  logic        core_in_reset,    // core_rst_n port, synchroniser below
  output logic        request,          // to core_clk, synchroniser in the registers
  output logic [11:0] addr,             // to core_clk, qualified by request
  output logic        write,            // to core_clk, qualified by request
  output logic [31:0] wdata,            // to core_clk, qualified by request
  input  logic        ack,              // core_clk, synchroniser below
  input  logic [31:0] rdata             // core_clk, qualified by ack
);

  logic core_reset_seen;
  logic ack_seen;
  logic ack_low;        // ack of the previous transfer has been seen low
  logic setup;
  logic refuse;
  logic launch;
  logic done;
  logic hold_clk;
  logic data_clk;

  // SYNCHRONIZERS
  fxc_sync #(
    .WIDTH (2)
  ) u_core_sync (
    .clk (clk),
    .rst (rst),
    .d   ({core_in_reset, ack}),
    .q   ({core_reset_seen, ack_seen})
  );

  // TRANSFER
  // A request is raised at the setup cycle. The core drops ack only after it sees the request fall,
  // so a new request ignores ack until it has been seen low once.
  assign setup = psel && !penable && !request;
  assign refuse = setup && core_reset_seen;
  assign launch = setup && !core_reset_seen;
  assign done = request && ack_seen && ack_low && !core_reset_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
      ack_low <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      if (launch)                                 request <= 1'b1;
      else if (done || request && core_reset_seen) request <= 1'b0;
      if (launch)         ack_low <= !ack_seen;
      else if (!ack_seen) ack_low <= 1'b1;
      pready <= refuse || done || request && core_reset_seen;
      pslverr <= refuse || request && core_reset_seen;
    end
  end

  // HELD REQUEST
  fxc_clock_gate u_hold_gate (
    .clk     (clk),
    .en      (launch),
    .test_en (test_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    addr <= paddr;
    write <= pwrite;
    wdata <= pwdata;
  end

  // READ DATA
  fxc_clock_gate u_data_gate (
    .clk     (clk),
    .en      (done),
    .test_en (test_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    prdata <= rdata;
  end

endmodule
