// Two abutted copies of the macro, west feeding east on the stream and the result chain.
module fxc_pair (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  // STREAM
  input  logic         stream_in_valid,
  input  logic [15:0]  stream_in_head,
  input  logic [127:0] stream_in_data,
  output logic         stream_out_valid,
  output logic [15:0]  stream_out_head,
  output logic [127:0] stream_out_data,

  // RESULT CHAIN
  input  logic         chain_in_valid,
  input  logic [15:0]  chain_in_tag,
  input  logic [63:0]  chain_in_data,
  output logic         chain_in_ready,
  output logic         chain_out_valid,
  output logic [15:0]  chain_out_tag,
  output logic [63:0]  chain_out_data,
  input  logic         chain_out_ready,

  // APB OF THE WEST COPY
  input  logic         apb_west_psel,
  input  logic         apb_west_penable,
  input  logic         apb_west_pwrite,
  input  logic [11:0]  apb_west_paddr,
  input  logic [31:0]  apb_west_pwdata,
  output logic [31:0]  apb_west_prdata,
  output logic         apb_west_pready,
  output logic         apb_west_pslverr,

  // APB OF THE EAST COPY
  input  logic         apb_east_psel,
  input  logic         apb_east_penable,
  input  logic         apb_east_pwrite,
  input  logic [11:0]  apb_east_paddr,
  input  logic [31:0]  apb_east_pwdata,
  output logic [31:0]  apb_east_prdata,
  output logic         apb_east_pready,
  output logic         apb_east_pslverr,

  // SCAN
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  logic         stream_valid;
  logic [15:0]  stream_head;
  logic [127:0] stream_data;
  logic         chain_valid;
  logic [15:0]  chain_tag;
  logic [63:0]  chain_data;
  logic         chain_ready;
  logic [8:0]   scan_link;

  fxc u_west (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .apb_clk          (apb_clk),
    .apb_rst_n        (apb_rst_n),
    .stream_in_valid  (stream_in_valid),
    .stream_in_head   (stream_in_head),
    .stream_in_data   (stream_in_data),
    .stream_out_valid (stream_valid),
    .stream_out_head  (stream_head),
    .stream_out_data  (stream_data),
    .chain_in_valid   (chain_in_valid),
    .chain_in_tag     (chain_in_tag),
    .chain_in_data    (chain_in_data),
    .chain_in_ready   (chain_in_ready),
    .chain_out_valid  (chain_valid),
    .chain_out_tag    (chain_tag),
    .chain_out_data   (chain_data),
    .chain_out_ready  (chain_ready),
    .apb_psel         (apb_west_psel),
    .apb_penable      (apb_west_penable),
    .apb_pwrite       (apb_west_pwrite),
    .apb_paddr        (apb_west_paddr),
    .apb_pwdata       (apb_west_pwdata),
    .apb_prdata       (apb_west_prdata),
    .apb_pready       (apb_west_pready),
    .apb_pslverr      (apb_west_pslverr),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_link)
  );

  fxc u_east (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .apb_clk          (apb_clk),
    .apb_rst_n        (apb_rst_n),
    .stream_in_valid  (stream_valid),
    .stream_in_head   (stream_head),
    .stream_in_data   (stream_data),
    .stream_out_valid (stream_out_valid),
    .stream_out_head  (stream_out_head),
    .stream_out_data  (stream_out_data),
    .chain_in_valid   (chain_valid),
    .chain_in_tag     (chain_tag),
    .chain_in_data    (chain_data),
    .chain_in_ready   (chain_ready),
    .chain_out_valid  (chain_out_valid),
    .chain_out_tag    (chain_out_tag),
    .chain_out_data   (chain_out_data),
    .chain_out_ready  (chain_out_ready),
    .apb_psel         (apb_east_psel),
    .apb_penable      (apb_east_penable),
    .apb_pwrite       (apb_east_pwrite),
    .apb_paddr        (apb_east_paddr),
    .apb_pwdata       (apb_east_pwdata),
    .apb_prdata       (apb_east_prdata),
    .apb_pready       (apb_east_pready),
    .apb_pslverr      (apb_east_pslverr),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_link),
    .scan_out         (scan_out)
  );

endmodule
