// Cross-multiply and zoom macro of the eight-station correlator.
module fxc
  import fxc_pkg::*;
#(
  parameter int LANES = 6
) (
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

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // SCAN
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out
);

  localparam int PAIRS = pairs(LANES);

  // RESETS
  logic core_rst_n_sync;
  logic apb_rst_n_sync;
  logic core_rst;
  logic apb_rst;
  logic unit_rst;        // core reset or soft clear
  logic clear_start;
  logic clearing;

  // STREAM AND INGEST
  logic         west_valid;
  logic [7:0]   west_channel;
  logic [3:0]   west_beat;
  logic         middle_valid;
  logic [7:0]   middle_channel;
  logic [3:0]   middle_beat;
  logic [127:0] middle_data;
  logic         boundary;
  logic         parity;
  logic         swap;
  logic         swap_parity;
  logic         swap_pending;
  logic         early_boundary;
  logic         active_set;
  logic         scale_valid;
  logic [4:0]   scale_offset;
  logic         write_valid;
  logic [127:0] write_data;
  logic [5:0]   write_addr;
  logic [1:0]   drops;

  // FFT
  logic         cap_valid;
  logic [3:0]   cap_beat;
  logic         cap_set;
  logic         cap_abort;
  logic         cap_free;
  logic [1:0]   fft_valid;
  logic [1:0]   fft_ready;
  logic [5:0]   fft_addr [2];
  logic [63:0]  fft_data [2];
  logic [63:0]  fft_mask [2];
  logic         fft_done;
  logic         fft_done_set;

  // QUEUE AND RECORDS
  logic            queue_push;
  logic            queue_buffer;
  logic            buffer_release;
  logic            buffer_release_id;
  logic            spectra_release;
  logic            spectra_release_set;
  logic [1:0]      record_valid;
  logic [1:0][4:0] record_entry;
  logic [1:0]      record_zoom;
  logic [1:0]      record_set;
  logic [1:0]      record_spectra;
  logic            tail_valid;
  logic [4:0]      tail_entry;
  logic            tail_zoom;
  logic            tail_set;

  // LANES
  logic                          read_enable;
  logic [5:0]                    read_addr;
  logic [127:0]                  read_data;
  logic                          operand_load;
  logic [PAIRS-1:0][127:0]       operand;
  logic                          op_valid;
  logic                          op_zoom;
  logic                          op_first;
  logic                          op_last;
  logic [2:0]                    op_pass;
  logic [LANES-1:0]              lane_valid;
  logic [2*PAIRS-1:0][63:0]      lane_data;      // odd LANES leaves the last slot at zero

  // BANKS
  logic                          upd_valid;
  logic                          upd_set;
  logic [7:0]                    upd_addr;
  logic [PAIRS-1:0]              upd_busy;
  logic [PAIRS-1:0]              clear_busy;
  logic                          drn_valid;
  logic                          drn_set;
  logic [7:0]                    drn_addr;
  logic [PAIRS-1:0]              drn_ready;
  logic [PAIRS-1:0]              drn_rdata_valid;
  logic [PAIRS-1:0][127:0]       drn_rdata;

  // DRAIN AND CHAIN
  logic        drain_busy;
  logic        drain_ending;
  logic        own_valid;
  logic [15:0] own_tag;
  logic [63:0] own_data;
  logic        own_ready;

  // REGISTERS
  logic                     access_request;
  logic [11:0]              access_addr;
  logic                     access_write;
  logic [31:0]              access_wdata;
  logic                     access_ack;
  logic [31:0]              access_rdata;
  logic                     enable;
  logic                     commit;
  logic                     soft_clear;
  logic [1:0]               instance_id;
  logic [ENTRIES-1:0]       shadow_valid;
  logic [ENTRIES-1:0][7:0]  shadow_channel;
  logic [ENTRIES-1:0][4:0]  shadow_offset;
  logic [4:0]               shadow_zoom_entry;
  logic                     shadow_zoom_enable;
  logic [ENTRIES-1:0]       active_valid;
  logic [ENTRIES-1:0][7:0]  active_channel;
  logic [ENTRIES-1:0][4:0]  active_offset;
  logic [4:0]               active_zoom_entry;
  logic                     active_zoom_enable;
  logic                     active_zoom_valid;

  // RESET SYNCHRONIZERS
  fxc_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n_sync)
  );

  fxc_reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_n_in  (apb_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (apb_rst_n_sync)
  );

  assign core_rst = !core_rst_n_sync;
  assign apb_rst = !apb_rst_n_sync;
  assign unit_rst = core_rst || soft_clear;

  // BANK CLEAR
  // The banks leave reset one cycle before they are told to clear.
  always_ff @(posedge core_clk) begin
    clear_start <= unit_rst;
  end

  assign clearing = clear_start || clear_busy[0];

  // STREAM PIPELINE
  fxc_stream_pipe u_stream (
    .clk            (core_clk),
    .rst            (core_rst),
    .test_en        (scan_mode),
    .in_valid       (stream_in_valid),
    .in_head        (stream_in_head),
    .in_data        (stream_in_data),
    .west_valid     (west_valid),
    .west_channel   (west_channel),
    .west_beat      (west_beat),
    .middle_valid   (middle_valid),
    .middle_channel (middle_channel),
    .middle_beat    (middle_beat),
    .middle_data    (middle_data),
    .out_valid      (stream_out_valid),
    .out_head       (stream_out_head),
    .out_data       (stream_out_data),
    .boundary       (boundary),
    .parity         (parity)
  );

  // INGEST
  fxc_ingest u_ingest (
    .clk                 (core_clk),
    .rst                 (unit_rst),
    .test_en             (scan_mode),
    .west_valid          (west_valid),
    .west_channel        (west_channel),
    .west_beat           (west_beat),
    .middle_valid        (middle_valid),
    .middle_channel      (middle_channel),
    .middle_beat         (middle_beat),
    .boundary            (boundary),
    .parity              (parity),
    .enable              (enable),
    .commit              (commit),
    .clearing            (clearing),
    .active_valid        (active_valid),
    .active_channel      (active_channel),
    .active_offset       (active_offset),
    .active_zoom_entry   (active_zoom_entry),
    .active_zoom_enable  (active_zoom_enable),
    .shadow_valid        (shadow_valid),
    .shadow_channel      (shadow_channel),
    .shadow_offset       (shadow_offset),
    .shadow_zoom_entry   (shadow_zoom_entry),
    .shadow_zoom_enable  (shadow_zoom_enable),
    .drain_busy          (drain_busy),
    .drain_ending        (drain_ending),
    .swap                (swap),
    .swap_parity         (swap_parity),
    .swap_pending        (swap_pending),
    .early_boundary      (early_boundary),
    .active_set          (active_set),
    .scale_valid         (scale_valid),
    .scale_offset        (scale_offset),
    .write_valid         (write_valid),
    .write_addr          (write_addr),
    .cap_free            (cap_free),
    .cap_valid           (cap_valid),
    .cap_beat            (cap_beat),
    .cap_set             (cap_set),
    .cap_abort           (cap_abort),
    .queue_push          (queue_push),
    .queue_buffer        (queue_buffer),
    .buffer_release      (buffer_release),
    .buffer_release_id   (buffer_release_id),
    .spectra_release     (spectra_release),
    .spectra_release_set (spectra_release_set),
    .record_valid        (record_valid),
    .record_entry        (record_entry),
    .record_zoom         (record_zoom),
    .record_set          (record_set),
    .record_spectra      (record_spectra),
    .drops               (drops)
  );

  // INPUT SCALER
  fxc_scaler u_scaler (
    .clk       (core_clk),
    .rst       (unit_rst),
    .test_en   (scan_mode),
    .in_valid  (scale_valid),
    .in_data   (middle_data),
    .offset    (scale_offset),
    .out_valid (write_valid),
    .out_data  (write_data)
  );

  // STAGING
  fxc_staging u_staging (
    .clk          (core_clk),
    .ingest_valid (write_valid),
    .ingest_addr  (write_addr),
    .ingest_data  (write_data),
    .fft_valid    (fft_valid),
    .fft_ready    (fft_ready),
    .fft_addr     (fft_addr),
    .fft_data     (fft_data),
    .fft_mask     (fft_mask),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data)
  );

  // ZOOM FFT
  fxc_fft u_fft (
    .clk       (core_clk),
    .rst       (unit_rst),
    .test_en   (scan_mode),
    .cap_valid (cap_valid),
    .cap_beat  (cap_beat),
    .cap_data  (write_data),
    .cap_set   (cap_set),
    .cap_abort (cap_abort),
    .cap_free  (cap_free),
    .wr_valid  (fft_valid),
    .wr_ready  (fft_ready),
    .wr_addr   (fft_addr),
    .wr_data   (fft_data),
    .wr_mask   (fft_mask),
    .done      (fft_done),
    .done_set  (fft_done_set)
  );

  // SCHEDULER
  fxc_sched #(
    .LANES (LANES)
  ) u_sched (
    .clk                 (core_clk),
    .rst                 (unit_rst),
    .test_en             (scan_mode),
    .queue_push          (queue_push),
    .queue_buffer        (queue_buffer),
    .record_entry        (record_entry),
    .record_zoom         (record_zoom),
    .record_set          (record_set),
    .record_spectra      (record_spectra),
    .fft_done            (fft_done),
    .fft_done_set        (fft_done_set),
    .read_enable         (read_enable),
    .read_addr           (read_addr),
    .operand_load        (operand_load),
    .op_valid            (op_valid),
    .op_zoom             (op_zoom),
    .op_first            (op_first),
    .op_last             (op_last),
    .op_pass             (op_pass),
    .upd_valid           (upd_valid),
    .upd_set             (upd_set),
    .upd_addr            (upd_addr),
    .buffer_release      (buffer_release),
    .buffer_release_id   (buffer_release_id),
    .spectra_release     (spectra_release),
    .spectra_release_set (spectra_release_set),
    .tail_valid          (tail_valid),
    .tail_entry          (tail_entry),
    .tail_zoom           (tail_zoom),
    .tail_set            (tail_set)
  );

  // OPERANDS, LANES AND BANKS
  for (genvar k = 0; k < PAIRS; k++) begin : g_pair
    fxc_operand u_operand (
      .clk     (core_clk),
      .test_en (scan_mode),
      .load    (operand_load),
      .d       (read_data),
      .q       (operand[k])
    );

    fxc_accum u_accum (
      .clk             (core_clk),
      .rst             (unit_rst),
      .test_en         (scan_mode),
      .clear           (clear_start),
      .clear_busy      (clear_busy[k]),
      .upd_valid       (upd_valid),
      .upd_set         (upd_set),
      .upd_addr        (upd_addr),
      .upd_data        ({lane_data[2*k], lane_data[2*k+1]}),
      .upd_busy        (upd_busy[k]),
      .drn_valid       (drn_valid),
      .drn_set         (drn_set),
      .drn_addr        (drn_addr),
      .drn_ready       (drn_ready[k]),
      .drn_rdata_valid (drn_rdata_valid[k]),
      .drn_rdata       (drn_rdata[k])
    );
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    fxc_lane #(
      .LANE  (l),
      .LANES (LANES)
    ) u_lane (
      .clk       (core_clk),
      .rst       (unit_rst),
      .test_en   (scan_mode),
      .operand   (operand[l/2]),
      .op_valid  (op_valid),
      .op_zoom   (op_zoom),
      .op_first  (op_first),
      .op_last   (op_last),
      .pass      (op_pass),
      .out_valid (lane_valid[l]),
      .out_data  (lane_data[l])
    );
  end

  for (genvar l = LANES; l < 2 * PAIRS; l++) begin : g_no_lane
    assign lane_data[l] = '0;
  end

  // DRAIN
  fxc_drain #(
    .LANES (LANES)
  ) u_drain (
    .clk             (core_clk),
    .rst             (unit_rst),
    .test_en         (scan_mode),
    .swap            (swap),
    .old_set         (active_set),
    .old_parity      (swap_parity),
    .old_zoom_entry  (active_zoom_entry),
    .old_zoom_valid  (active_zoom_valid),
    .instance_id     (instance_id),
    .pending_valid   ({tail_valid, record_valid}),
    .pending_entry   ({tail_entry, record_entry}),
    .pending_zoom    ({tail_zoom, record_zoom}),
    .pending_set     ({tail_set, record_set}),
    .drn_valid       (drn_valid),
    .drn_set         (drn_set),
    .drn_addr        (drn_addr),
    .drn_ready       (drn_ready[0]),
    .drn_rdata_valid (drn_rdata_valid[0]),
    .drn_rdata       (drn_rdata),
    .own_valid       (own_valid),
    .own_tag         (own_tag),
    .own_data        (own_data),
    .own_ready       (own_ready),
    .busy            (drain_busy),
    .ending          (drain_ending)
  );

  // RESULT CHAIN
  fxc_chain_pipe u_chain (
    .clk       (core_clk),
    .rst       (core_rst),
    .test_en   (scan_mode),
    .in_valid  (chain_in_valid),
    .in_tag    (chain_in_tag),
    .in_data   (chain_in_data),
    .in_ready  (chain_in_ready),
    .own_valid (own_valid),
    .own_tag   (own_tag),
    .own_data  (own_data),
    .own_ready (own_ready),
    .out_valid (chain_out_valid),
    .out_tag   (chain_out_tag),
    .out_data  (chain_out_data),
    .out_ready (chain_out_ready)
  );

  // REGISTERS
  fxc_regs u_regs (
    .clk                (core_clk),
    .rst                (core_rst),
    .test_en            (scan_mode),
    .access_request     (access_request),
    .access_addr        (access_addr),
    .access_write       (access_write),
    .access_wdata       (access_wdata),
    .access_ack         (access_ack),
    .access_rdata       (access_rdata),
    .clearing           (clearing),
    .swap               (swap),
    .swap_pending       (swap_pending),
    .early_boundary     (early_boundary),
    .drain_busy         (drain_busy),
    .drops              (drops),
    .enable             (enable),
    .commit             (commit),
    .soft_clear         (soft_clear),
    .instance_id        (instance_id),
    .shadow_valid       (shadow_valid),
    .shadow_channel     (shadow_channel),
    .shadow_offset      (shadow_offset),
    .shadow_zoom_entry  (shadow_zoom_entry),
    .shadow_zoom_enable (shadow_zoom_enable),
    .active_valid       (active_valid),
    .active_channel     (active_channel),
    .active_offset      (active_offset),
    .active_zoom_entry  (active_zoom_entry),
    .active_zoom_enable (active_zoom_enable),
    .active_zoom_valid  (active_zoom_valid)
  );

  // APB BRIDGE
  fxc_apb_bridge u_apb (
    .clk           (apb_clk),
    .rst           (apb_rst),
    .test_en       (scan_mode),
    .psel          (apb_psel),
    .penable       (apb_penable),
    .pwrite        (apb_pwrite),
    .paddr         (apb_paddr),
    .pwdata        (apb_pwdata),
    .prdata        (apb_prdata),
    .pready        (apb_pready),
    .pslverr       (apb_pslverr),
    .core_in_reset (!core_rst_n),
    .request       (access_request),
    .addr          (access_addr),
    .write         (access_write),
    .wdata         (access_wdata),
    .ack           (access_ack),
    .rdata         (access_rdata)
  );

  assign scan_out = '0;

  // INVARIANTS
  // Every lane reports its result in the cycle that the scheduler hands the update to the banks,
  // and the three banks run in step. The raw reset also gates the checks, since from an arbitrary
  // start the synchronized reset is only valid one edge after the raw one.
  always_ff @(posedge core_clk) begin
    if (core_rst_n && !unit_rst) begin
      assert (lane_valid == {LANES{upd_valid}});
      assert (drn_ready == {PAIRS{drn_ready[0]}});
      assert (drn_rdata_valid == {PAIRS{drn_rdata_valid[0]}});
      assert (clear_busy == {PAIRS{clear_busy[0]}});
      assert (upd_busy == {PAIRS{upd_busy[0]}});
    end
  end

endmodule
