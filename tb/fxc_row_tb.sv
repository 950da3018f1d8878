`timescale 1ns/1ps

module fxc_row_tb;

  localparam int PORTS = 4;              // port k drives copy k, which runs as instance k
  localparam int COPIES = 4;
  localparam int LATENCY = 3 * COPIES;
  localparam logic [3:0] OWN = 4'b1111;

  `include "fxc_tb_common.svh"

  // ROW OF COPIES
  // Link k runs from copy k - 1 into copy k; link 0 is the bench and link COPIES the east end.
  logic         link_stream_valid [COPIES + 1];
  logic [15:0]  link_stream_head [COPIES + 1];
  logic [127:0] link_stream_data [COPIES + 1];
  logic         link_chain_valid [COPIES + 1];
  logic [15:0]  link_chain_tag [COPIES + 1];
  logic [63:0]  link_chain_data [COPIES + 1];
  logic         link_chain_ready [COPIES + 1];
  logic [8:0]   scan_out [COPIES];

  assign link_stream_valid[0] = stream_in_valid;
  assign link_stream_head[0] = stream_in_head;
  assign link_stream_data[0] = stream_in_data;
  assign link_chain_valid[0] = chain_in_valid;
  assign link_chain_tag[0] = chain_in_tag;
  assign link_chain_data[0] = chain_in_data;
  assign chain_in_ready = link_chain_ready[0];

  assign stream_out_valid = link_stream_valid[COPIES];
  assign stream_out_head = link_stream_head[COPIES];
  assign stream_out_data = link_stream_data[COPIES];
  assign chain_out_valid = link_chain_valid[COPIES];
  assign chain_out_tag = link_chain_tag[COPIES];
  assign chain_out_data = link_chain_data[COPIES];
  assign link_chain_ready[COPIES] = chain_out_ready;

  for (genvar k = 0; k < COPIES; k++) begin : copy
    fxc dut (
      .core_clk         (core_clk),
      .core_rst_n       (core_rst_n),
      .apb_clk          (apb_clk),
      .apb_rst_n        (apb_rst_n),
      .stream_in_valid  (link_stream_valid[k]),
      .stream_in_head   (link_stream_head[k]),
      .stream_in_data   (link_stream_data[k]),
      .stream_out_valid (link_stream_valid[k + 1]),
      .stream_out_head  (link_stream_head[k + 1]),
      .stream_out_data  (link_stream_data[k + 1]),
      .chain_in_valid   (link_chain_valid[k]),
      .chain_in_tag     (link_chain_tag[k]),
      .chain_in_data    (link_chain_data[k]),
      .chain_in_ready   (link_chain_ready[k]),
      .chain_out_valid  (link_chain_valid[k + 1]),
      .chain_out_tag    (link_chain_tag[k + 1]),
      .chain_out_data   (link_chain_data[k + 1]),
      .chain_out_ready  (link_chain_ready[k + 1]),
      .apb_psel         (apb_psel[k]),
      .apb_penable      (apb_penable[k]),
      .apb_pwrite       (apb_pwrite[k]),
      .apb_paddr        (apb_paddr[k]),
      .apb_pwdata       (apb_pwdata[k]),
      .apb_prdata       (apb_prdata[k]),
      .apb_pready       (apb_pready[k]),
      .apb_pslverr      (apb_pslverr[k]),
      .scan_en          (1'b0),
      .scan_mode        (1'b0),
      .scan_in          (9'd0),
      .scan_out         (scan_out[k])
    );
  end

  // The row case has no reset sequences.
  task automatic run_action(input int code, input logic [31:0] argument);
    fail($sformatf("unknown action %0d", code));
  endtask

  // RESULT TALLY
  // Every own result at the east end is decoded from its tag alone, apart from the model's list.
  // The tally counts cycles on its own, since its order against the common monitor at the same
  // edge is not defined.
  localparam int BASELINES = 36;
  localparam int ENTRIES = 24;
  localparam int BINS = 16;
  localparam int RESULTS = (ENTRIES + BINS) * BASELINES;
  localparam int ROW_CYCLE_LIMIT = 39000;

  bit seen [COPIES][2][BASELINES][ENTRIES];
  int beats [COPIES];
  int first_beat [COPIES];
  int last_beat [COPIES];
  int row_cycle = 0;
  int row_mark = -1;
  int last_any = -1;
  int ready_cycles = 0;       // cycles after the mark with chain_out_ready high
  int ready_at_last = 0;
  int idle_cycles = 0;
  int pause_start = -1;
  int pause_longest = 0;
  int pause_end = -1;

  initial
    for (int k = 0; k < COPIES; k++) begin
      beats[k] = 0;
      first_beat[k] = -1;
      last_beat[k] = -1;
    end

  always @(negedge core_clk) begin
    logic [15:0] tag;
    int number;
    int kind;
    int baseline;
    int index;
    bit moved;
    row_cycle++;
    if (row_cycle > ROW_CYCLE_LIMIT) begin
      fail($sformatf("row bench watchdog, %0d results missing", own_pending()));
      finish_bench();
    end
    moved = core_rst_n && chain_out_valid && chain_out_ready;
    if (core_rst_n && stream_in_valid && stream_mark)
      row_mark = row_cycle;
    if (row_mark >= 0 && row_cycle > row_mark && chain_out_ready)
      ready_cycles++;
    if (core_rst_n && row_mark >= 0 && own_pending() > 0 && chain_out_ready && !chain_out_valid)
      idle_cycles++;

    // longest pause at the east end once the drain has begun
    if (core_rst_n && first_beat[COPIES - 1] >= 0 && own_pending() > 0) begin
      if (moved) begin
        if (pause_start >= 0 && row_cycle - pause_start > pause_longest) begin
          pause_longest = row_cycle - pause_start;
          pause_end = row_cycle;
        end
        pause_start = -1;
      end else if (pause_start < 0) begin
        pause_start = row_cycle;
      end
    end
    if (moved) begin
      last_any = row_cycle;
      ready_at_last = ready_cycles;
    end
    if (moved && own_tag(chain_out_tag)) begin
      tag = chain_out_tag;
      number = int'(tag[13:12]);
      kind = int'(tag[15]);
      baseline = int'(tag[11:6]);
      index = int'(tag[5:0]);
      if (index >= (kind == 1 ? BINS : ENTRIES))
        fail($sformatf("tag %h names no result", tag));
      else if (seen[number][kind][baseline][index])
        fail($sformatf("result %s seen twice", describe(tag, chain_out_data)));
      else begin
        seen[number][kind][baseline][index] = 1'b1;
        beats[number]++;
        if (first_beat[number] < 0)
          first_beat[number] = row_cycle;
        last_beat[number] = row_cycle;
      end
    end
  end

  // With chain_out_ready held low some of the time, the drain is held to its limit in the cycles
  // with ready high, since no beat can leave the row in the others.
  task automatic row_checks(input int limit);
    int drain;
    int missing;
    repeat (20)
      stream_idle();

    // counts and coverage of the tags
    for (int k = 0; k < COPIES; k++) begin
      missing = 0;
      for (int baseline = 0; baseline < BASELINES; baseline++) begin
        for (int index = 0; index < ENTRIES; index++)
          missing += !seen[k][0][baseline][index];
        for (int index = 0; index < BINS; index++)
          missing += !seen[k][1][baseline][index];
      end
      $display("ROW copy %0d: %0d beats, %0d tags missing, first at %0d, last at %0d cycles", k, beats[k],
               missing, first_beat[k] - row_mark, last_beat[k] - row_mark);
      if (beats[k] != RESULTS || missing != 0)
        fail($sformatf("copy %0d sent %0d of %0d results, %0d tags missing", k, beats[k], RESULTS, missing));
    end

    if (max_latency != LATENCY)
      fail($sformatf("stream took %0d cycles across the row", max_latency));
    drain = last_out_cycle - mark_cycle;
    $display("ROW idle cycles at the east end during the drain: %0d, longest pause %0d from %0d to %0d",
             idle_cycles, pause_longest, pause_end - pause_longest - row_mark, pause_end - row_mark);
    $display("ROW %0d upstream beats, chain_out_ready high in %0d of the %0d cycles to the last beat",
             upstream_sent, ready_at_last, drain);
    $display("FIGURE row_drain_cycles %0d", drain);
    if (mark_cycle < 0)
      fail("no boundary burst was marked");
    else if (last_any - row_mark != drain)
      fail($sformatf("the tally counts %0d cycles to the last beat, the common monitor %0d", last_any - row_mark,
                     drain));
    else if (ready_at_last > limit)
      fail($sformatf("row drained in %0d cycles with chain_out_ready high, limit %0d", ready_at_last, limit));
  endtask

  // RUN
  initial begin
    int limit;
    test_name = "row_drain";
    if (!$test$plusargs("cases="))
      $fatal(1, "+cases= must name the folder that holds the row case");
    if (!$value$plusargs("drain_limit=%d", limit))
      limit = DRAIN_BUDGET;
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 20;
    verbose = $test$plusargs("verbose");
    $display("RUN fxc_row_tb drain_limit=%0d period_ns=%0.3f", limit, period_ns);
    power_up();
    run_case(test_name);
    row_checks(limit);
    end_checks();
  end

endmodule
