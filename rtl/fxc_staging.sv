// Raw buffers and spectra sets in two register files, stations 0-3 and 4-7.
module fxc_staging (
  input  logic         clk,

  // INGEST WRITE
  input  logic         ingest_valid,
  input  logic [5:0]   ingest_addr,
  input  logic [127:0] ingest_data,

  // FFT WRITES
  input  logic [1:0]   fft_valid,
  output logic [1:0]   fft_ready,
  input  logic [5:0]   fft_addr [2],
  input  logic [63:0]  fft_data [2],
  input  logic [63:0]  fft_mask [2],

  // SCHEDULER READ
  input  logic         read_enable,
  input  logic [5:0]   read_addr,
  output logic [127:0] read_data
);

  // Ingest writes a whole beat into both files and always wins, so an FFT write waits for a cycle
  // without one.
  for (genvar half = 0; half < 2; half++) begin : g_file
    assign fft_ready[half] = !ingest_valid;

    fxc_sram_2p_64x64 u_file (
      .clk     (clk),
      .rd_en   (read_enable),
      .rd_addr (read_addr),
      .rd_data (read_data[64*half +: 64]),
      .wr_en   (ingest_valid || fft_valid[half]),
      .wr_addr (ingest_valid ? ingest_addr : fft_addr[half]),
      .wr_data (ingest_valid ? ingest_data[64*half +: 64] : fft_data[half]),
      .wr_mask (ingest_valid ? {64{1'b1}} : fft_mask[half])
    );
  end

endmodule
