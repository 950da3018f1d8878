// Read-and-clear of the retired accumulator set and formatting of the own result beats.
module fxc_drain
  import fxc_pkg::*;
#(
  parameter int LANES = 6
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          test_en,

  // SWAP
  input  logic                          swap,
  input  logic                          old_set,
  input  logic                          old_parity,
  input  logic [4:0]                    old_zoom_entry,
  input  logic                          old_zoom_valid,
  input  logic [1:0]                    instance_id,

  // PENDING BURSTS
  input  logic [2:0]                    pending_valid,
  input  logic [2:0][4:0]               pending_entry,
  input  logic [2:0]                    pending_zoom,
  input  logic [2:0]                    pending_set,

  // BANKS
  output logic                          drn_valid,
  output logic                          drn_set,
  output logic [7:0]                    drn_addr,
  input  logic                          drn_ready,
  input  logic                          drn_rdata_valid,
  input  logic [pairs(LANES)-1:0][127:0] drn_rdata,

  // RESULT CHAIN
  output logic                          own_valid,
  output logic [15:0]                   own_tag,
  output logic [63:0]                   own_data,
  input  logic                          own_ready,

  output logic                          busy,
  output logic                          ending
);

  localparam int PASSES = passes(LANES);
  localparam int PAIRS = pairs(LANES);
  localparam int ZOOM_BASE = ENTRIES * PASSES;

  logic                          setup_clk;
  logic                          drain_parity;
  logic [4:0]                    zoom_entry;
  logic                          zoom_valid;
  logic                          zoom_phase;     // bins 0 to 15
  logic                          final_entry;    // the retired zoomed entry, after all others
  logic [4:0]                    index;
  logic [2:0]                    pass;
  logic                          issued_all;
  logic [2:0]                    set_match;
  logic                          blocked;
  logic [1:0]                    used;
  logic                          issue;
  logic                          request_clk;
  logic                          pass_last;
  logic                          word_last;
  logic [4:0]                    next_entry;
  logic [4:0]                    skip_entry;
  logic                          alloc_ptr;
  logic                          fill_ptr;
  logic                          read_ptr;
  logic [1:0]                    slot_full;
  logic [1:0]                    slot_info_clk;
  logic [1:0]                    slot_data_clk;
  logic [1:0]                    slot_kind;
  logic [1:0][4:0]               slot_index;
  logic [1:0][5:0]               slot_base;
  logic [1:0]                    slot_last;
  logic [1:0][2:0]               slot_final_lane;
  logic [1:0][PAIRS-1:0][127:0]  slot_data;
  logic [PAIRS-1:0][127:0]       slot_word;
  logic [2:0]                    lane;
  logic [5:0]                    baseline;
  logic                          lane_last;
  logic [127:0]                  word;
  logic                          take;
  logic                          emitted;
  logic                          beat_clk;
  logic                          own_last;

  // SWAP SETUP
  fxc_clock_gate u_setup_gate (
    .clk     (clk),
    .en      (swap),
    .test_en (test_en),
    .gclk    (setup_clk)
  );

  always_ff @(posedge setup_clk) begin
    drn_set <= old_set;
    drain_parity <= old_parity;
    zoom_entry <= old_zoom_entry;
    zoom_valid <= old_zoom_valid;
  end

  // WAIT FOR PENDING BURSTS
  // A coarse word waits for pending bursts of its entry in the retired set, the zoom words for
  // any pending zoomed burst there.
  always_comb begin
    for (int r = 0; r < 3; r++) begin
      set_match[r] = pending_valid[r] && pending_set[r] == drn_set;
    end
  end

  assign blocked = zoom_phase ? (set_match & pending_zoom) != 3'b000
                              : set_match[0] && pending_entry[0] == index
                                || set_match[1] && pending_entry[1] == index
                                || set_match[2] && pending_entry[2] == index;

  // WORD SEQUENCE
  assign pass_last = pass == 3'(PASSES - 1);
  assign word_last = zoom_phase && index == 5'(BINS - 1) && pass_last;
  assign issue = busy && !issued_all && !blocked && used != 2'd2 && !drn_valid;

  // Coarse entries go in index order without the zoomed one, which follows entry 23.
  assign next_entry = index + 5'd1;
  assign skip_entry = zoom_valid && next_entry == zoom_entry ? index + 5'd2 : next_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      issued_all <= 1'b0;
      zoom_phase <= 1'b0;
      final_entry <= 1'b0;
      index <= '0;
      pass <= '0;
    end else if (swap) begin
      busy <= 1'b1;
      issued_all <= 1'b0;
      zoom_phase <= 1'b0;
      final_entry <= 1'b0;
      index <= {4'd0, old_zoom_valid && old_zoom_entry == 5'd0};
      pass <= '0;
    end else begin
      busy <= busy && !ending;
      if (issue) begin
        issued_all <= word_last;
        pass <= pass_last ? '0 : pass + 3'd1;
        if (pass_last && zoom_phase) begin
          index <= index + 5'd1;
        end else if (pass_last && final_entry) begin
          zoom_phase <= 1'b1;
          final_entry <= 1'b0;
          index <= '0;
        end else if (pass_last && skip_entry < 5'(ENTRIES)) begin
          index <= skip_entry;
        end else if (pass_last && zoom_valid) begin
          final_entry <= 1'b1;
          index <= zoom_entry;
        end else if (pass_last) begin
          zoom_phase <= 1'b1;
          index <= '0;
        end
      end
    end
  end

  // BANK REQUEST
  // A request is issued only while none waits, so that the bank's ready reaches no more than this
  // flop. One word every two cycles is still three times the rate of the chain.
  always_ff @(posedge clk) begin
    if (rst)            drn_valid <= 1'b0;
    else if (issue)     drn_valid <= 1'b1;
    else if (drn_ready) drn_valid <= 1'b0;
  end

  fxc_clock_gate u_request_gate (
    .clk     (clk),
    .en      (issue),
    .test_en (test_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk) begin
    drn_addr <= (zoom_phase ? 8'(ZOOM_BASE) : 8'd0) + 8'(index) * 8'(PASSES) + 8'(pass);
  end

  // WORD SLOTS
  // Two words are enough to keep the chain busy while the next word is read, since a bank answers
  // two cycles after it takes the request.
  for (genvar s = 0; s < 2; s++) begin : g_slot
    fxc_clock_gate u_info_gate (
      .clk     (clk),
      .en      (issue && alloc_ptr == 1'(s)),
      .test_en (test_en),
      .gclk    (slot_info_clk[s])
    );

    logic                     kind;
    logic [4:0]               item;
    logic [5:0]               base;
    logic                     last;
    logic [2:0]               final_lane;
    logic [PAIRS-1:0][127:0]  data;

    always_ff @(posedge slot_info_clk[s]) begin
      kind <= zoom_phase;
      item <= index;
      base <= 6'(pass) * 6'(LANES);
      last <= word_last;
      final_lane <= pass_last ? 3'(BASELINES - 1 - (PASSES - 1) * LANES) : 3'(LANES - 1);
    end

    fxc_clock_gate u_data_gate (
      .clk     (clk),
      .en      (drn_rdata_valid && fill_ptr == 1'(s)),
      .test_en (test_en),
      .gclk    (slot_data_clk[s])
    );

    always_ff @(posedge slot_data_clk[s]) begin
      data <= drn_rdata;
    end

    assign slot_kind[s] = kind;
    assign slot_index[s] = item;
    assign slot_base[s] = base;
    assign slot_last[s] = last;
    assign slot_final_lane[s] = final_lane;
    assign slot_data[s] = data;
  end

  // A slot is free once its last lane has moved to the output register.
  assign take = slot_full[read_ptr] && (!own_valid || own_ready);
  assign emitted = take && lane_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_ptr <= 1'b0;
      fill_ptr <= 1'b0;
      read_ptr <= 1'b0;
      used <= '0;
      slot_full <= 2'b00;
      lane <= '0;
    end else begin
      if (issue) alloc_ptr <= !alloc_ptr;
      if (drn_rdata_valid) fill_ptr <= !fill_ptr;
      if (emitted) read_ptr <= !read_ptr;
      used <= used + 2'(issue) - 2'(emitted);
      slot_full <= slot_full
                   & ~{emitted && read_ptr, emitted && !read_ptr}
                   | {drn_rdata_valid && fill_ptr, drn_rdata_valid && !fill_ptr};
      if (take) lane <= lane_last ? '0 : lane + 3'd1;
    end
  end

  // RESULT BEATS
  // The output register keeps the end of the drain, and with it the swap, close to the flops.
  assign lane_last = lane == slot_final_lane[read_ptr];
  assign baseline = slot_base[read_ptr] + 6'(lane);
  assign slot_word = read_ptr ? slot_data[1] : slot_data[0];
  assign word = slot_word[lane[2:1]];

  always_ff @(posedge clk) begin
    if (rst)            own_valid <= 1'b0;
    else if (take)      own_valid <= 1'b1;
    else if (own_ready) own_valid <= 1'b0;
  end

  fxc_clock_gate u_beat_gate (
    .clk     (clk),
    .en      (take),
    .test_en (test_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    own_tag <= {slot_kind[read_ptr], drain_parity, instance_id, baseline, 1'b0, slot_index[read_ptr]};
    own_data <= lane[0] ? word[63:0] : word[127:64];
    own_last <= lane_last && slot_last[read_ptr];
  end

  assign ending = own_valid && own_ready && own_last;

endmodule
