// Reset synchronizer with asynchronous assertion and scan bypass.
module fxc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic meta;
  logic synced;

  // These two flops are the only asynchronous-reset flops of the core.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta   <= 1'b0;
      synced <= 1'b0;
    end else begin
      meta   <= 1'b1;
      synced <= meta;
    end
  end

  assign rst_n_out = scan_mode ? rst_n_in : synced;

endmodule
