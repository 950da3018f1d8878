// Burst ownership, beat checks, raw buffer allocation and the integration swap.
module fxc_ingest
  import fxc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     test_en,

  // STREAM
  input  logic                     west_valid,
  input  logic [7:0]               west_channel,
  input  logic [3:0]               west_beat,
  input  logic                     middle_valid,
  input  logic [7:0]               middle_channel,
  input  logic [3:0]               middle_beat,
  input  logic                     boundary,
  input  logic                     parity,

  // CONFIGURATION
  input  logic                     enable,
  input  logic                     commit,
  input  logic                     clearing,
  input  logic [ENTRIES-1:0]       active_valid,
  input  logic [ENTRIES-1:0][7:0]  active_channel,
  input  logic [ENTRIES-1:0][4:0]  active_offset,
  input  logic [4:0]               active_zoom_entry,
  input  logic                     active_zoom_enable,
  input  logic [ENTRIES-1:0]       shadow_valid,
  input  logic [ENTRIES-1:0][7:0]  shadow_channel,
  input  logic [ENTRIES-1:0][4:0]  shadow_offset,
  input  logic [4:0]               shadow_zoom_entry,
  input  logic                     shadow_zoom_enable,

  // SWAP
  input  logic                     drain_busy,
  input  logic                     drain_ending,
  output logic                     swap,
  output logic                     swap_parity,      // parity of the integration that the swap retires
  output logic                     swap_pending,
  output logic                     early_boundary,
  output logic                     active_set,

  // SCALER AND STAGING
  output logic                     scale_valid,
  output logic [4:0]               scale_offset,
  input  logic                     write_valid,
  output logic [5:0]               write_addr,

  // FFT CAPTURE
  input  logic                     cap_free,
  output logic                     cap_valid,
  output logic [3:0]               cap_beat,
  output logic                     cap_set,
  output logic                     cap_abort,

  // QUEUE AND BUFFERS
  output logic                     queue_push,
  output logic                     queue_buffer,
  input  logic                     buffer_release,
  input  logic                     buffer_release_id,
  input  logic                     spectra_release,
  input  logic                     spectra_release_set,
  output logic [1:0]               record_valid,
  output logic [1:0][4:0]          record_entry,
  output logic [1:0]               record_zoom,
  output logic [1:0]               record_set,
  output logic [1:0]               record_spectra,

  // DROPS
  output logic [1:0]               drops
);

  typedef struct packed {
    logic       owned;
    logic [4:0] entry;
    logic [4:0] offset;
    logic       zoom;
  } match_t;

  localparam int GROUP = 4;
  localparam int GROUPS = ENTRIES / GROUP;

  // Lowest valid entry holding the channel. Priority is resolved within each group of four and
  // separately between groups, and the fields are selected by AND-OR, to keep the search shallow.
  function automatic match_t lookup(
    input logic [7:0]                channel,
    input logic                      owner,
    input logic [ENTRIES-1:0]        valid,
    input logic [ENTRIES-1:0][7:0]   table_channel,
    input logic [ENTRIES-1:0][4:0]   table_offset,
    input logic [ENTRIES-1:0]        zoom_map
  );
    logic [ENTRIES-1:0] hit;
    logic [GROUPS-1:0]  group_hit;
    logic [ENTRIES-1:0] first;
    match_t             result;
    for (int c = 0; c < ENTRIES; c++) begin
      hit[c] = valid[c] && table_channel[c] == channel;
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_hit[g] = hit[GROUP*g +: GROUP] != '0;
    end
    for (int c = 0; c < ENTRIES; c++) begin
      first[c] = hit[c];
      for (int lower = GROUP * (c / GROUP); lower < c; lower++) begin
        first[c] = first[c] && !hit[lower];
      end
      for (int g = 0; g < c / GROUP; g++) begin
        first[c] = first[c] && !group_hit[g];
      end
    end
    result = '0;
    result.owned = owner && group_hit != '0;
    for (int c = 0; c < ENTRIES; c++) begin
      result.entry = result.entry | {5{first[c]}} & 5'(c);
      result.offset = result.offset | {5{first[c]}} & table_offset[c];
      result.zoom = result.zoom | first[c] & zoom_map[c];
    end
    return result;
  endfunction

  logic               west_beat0;
  logic               west_follows;
  logic [ENTRIES-1:0] active_zoom_map;
  logic [ENTRIES-1:0] shadow_zoom_map;
  match_t             active_match;
  match_t             shadow_match;
  logic               acted_boundary;
  logic               drain_free;
  logic               pending_parity;
  logic               match_clk;
  match_t             active_held;
  match_t             shadow_held;
  logic               use_shadow;
  match_t             match;
  logic               middle_beat0;
  logic               middle_follows;
  logic               active;                 // a taken burst is being written
  logic               carry_on;
  logic               abort;
  logic [1:0]         buffer_busy;
  logic [1:0]         spectra_busy;
  logic               burst_buffer;
  logic               burst_zoom;
  logic               burst_spectra;
  logic [1:0]         buffer_open;
  logic [1:0]         spectra_open;
  logic               room;
  logic               accept;
  logic               refuse;
  logic               take_buffer;
  logic               take_spectra;
  logic [1:0]         buffer_clear;
  logic [1:0]         spectra_clear;
  logic               burst_clk;
  logic [1:0]         record_clk;
  logic [3:0]         write_beat;

  // WEST STAGE
  assign west_beat0 = west_valid && west_beat == 4'd0;
  assign west_follows = west_valid && middle_valid && west_channel == middle_channel
                        && {1'b0, west_beat} == {1'b0, middle_beat} + 5'd1;

  always_comb begin
    for (int c = 0; c < ENTRIES; c++) begin
      active_zoom_map[c] = active_zoom_enable && active_zoom_entry == 5'(c);
      shadow_zoom_map[c] = shadow_zoom_enable && shadow_zoom_entry == 5'(c);
    end
  end

  // Both tables are searched, since a swap with commit set makes the shadow table apply to the
  // boundary burst itself.
  assign active_match = lookup(west_channel, enable, active_valid, active_channel, active_offset,
                               active_zoom_map);
  assign shadow_match = lookup(west_channel, enable, shadow_valid, shadow_channel, shadow_offset,
                               shadow_zoom_map);

  // SWAP
  assign acted_boundary = boundary && enable && !clearing;
  assign drain_free = !drain_busy || drain_ending;
  assign swap = !rst && (acted_boundary && drain_free || swap_pending && drain_ending);
  assign early_boundary = !rst && acted_boundary && !drain_free;
  assign swap_parity = swap_pending ? pending_parity : parity;

  always_ff @(posedge clk) begin
    if (rst) begin
      swap_pending <= 1'b0;
      active_set <= 1'b0;
    end else begin
      swap_pending <= early_boundary || swap_pending && !drain_ending;
      if (swap) active_set <= !active_set;
    end
  end

  // A merged boundary keeps the parity of the first one, whose integration the set still holds.
  always_ff @(posedge clk) begin
    if (early_boundary && !swap_pending) pending_parity <= parity;
  end

  // MATCH REGISTERS
  fxc_clock_gate u_match_gate (
    .clk     (clk),
    .en      (west_beat0),
    .test_en (test_en),
    .gclk    (match_clk)
  );

  // Both results are held and chosen one cycle later, to keep the swap decision off the table search.
  always_ff @(posedge match_clk) begin
    active_held <= active_match;
    shadow_held <= shadow_match;
    use_shadow <= swap && commit;
  end

  assign match = use_shadow ? shadow_held : active_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      middle_beat0 <= 1'b0;
      middle_follows <= 1'b0;
    end else begin
      middle_beat0 <= west_beat0;
      middle_follows <= west_follows;
    end
  end

  // MIDDLE STAGE
  assign carry_on = active && middle_follows;
  assign abort = active && !middle_follows;

  // An aborted burst gives its buffer back in time for the beat 0 that aborted it.
  assign buffer_open = ~buffer_busy | {abort && burst_buffer, abort && !burst_buffer};
  assign spectra_open = ~spectra_busy
                        | {abort && burst_zoom && burst_spectra, abort && burst_zoom && !burst_spectra};
  assign room = !clearing && !swap_pending && buffer_open != 2'b00
                && (!match.zoom || cap_free && spectra_open != 2'b00);
  assign accept = middle_beat0 && match.owned && room;
  assign refuse = middle_beat0 && match.owned && !room;
  assign drops = {abort && refuse, abort != refuse};
  assign take_buffer = !buffer_open[0];
  assign take_spectra = !spectra_open[0];

  assign scale_valid = carry_on || accept;
  assign scale_offset = match.offset;

  // BUFFER STATE
  assign buffer_clear = {abort && burst_buffer, abort && !burst_buffer}
                        | {buffer_release && buffer_release_id, buffer_release && !buffer_release_id};
  assign spectra_clear = {abort && burst_zoom && burst_spectra, abort && burst_zoom && !burst_spectra}
                         | {spectra_release && spectra_release_set, spectra_release && !spectra_release_set};

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      buffer_busy <= 2'b00;
      spectra_busy <= 2'b00;
    end else begin
      active <= accept || carry_on && middle_beat != 4'(BEATS - 1);
      buffer_busy <= buffer_busy & ~buffer_clear | {accept && take_buffer, accept && !take_buffer};
      spectra_busy <= spectra_busy & ~spectra_clear
                      | {accept && match.zoom && take_spectra, accept && match.zoom && !take_spectra};
    end
  end

  // BURST AND RECORDS
  fxc_clock_gate u_burst_gate (
    .clk     (clk),
    .en      (accept),
    .test_en (test_en),
    .gclk    (burst_clk)
  );

  always_ff @(posedge burst_clk) begin
    burst_buffer <= take_buffer;
    burst_zoom <= match.zoom;
    burst_spectra <= take_spectra;
  end

  for (genvar b = 0; b < 2; b++) begin : g_record
    fxc_clock_gate u_record_gate (
      .clk     (clk),
      .en      (accept && take_buffer == 1'(b)),
      .test_en (test_en),
      .gclk    (record_clk[b])
    );

    logic [4:0] entry;
    logic       zoom;
    logic       set;
    logic       spectra;

    always_ff @(posedge record_clk[b]) begin
      entry <= match.entry;
      zoom <= match.zoom;
      set <= active_set;
      spectra <= take_spectra;
    end

    assign record_entry[b] = entry;
    assign record_zoom[b] = zoom;
    assign record_set[b] = set;
    assign record_spectra[b] = spectra;
  end

  assign record_valid = buffer_busy;

  // WRITE STAGE
  always_ff @(posedge clk) begin
    write_beat <= middle_beat;
  end

  always_ff @(posedge clk) begin
    if (rst) cap_abort <= 1'b0;
    else     cap_abort <= abort && burst_zoom;
  end

  assign write_addr = {1'b0, burst_buffer, write_beat};
  assign cap_valid = write_valid && burst_zoom;
  assign cap_beat = write_beat;
  assign cap_set = burst_spectra;
  assign queue_push = write_valid && write_beat == 4'(BEATS - 1);
  assign queue_buffer = burst_buffer;

endmodule
