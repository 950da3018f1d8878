`timescale 1ns/1ps
// Four-state start-up check of fxc: no control output is unknown once its port works.
module fxc_x_tb;

  localparam int HISTORY = 8192;            // core cycles recorded
  localparam int CHAIN_DEPTH = 1024;
  localparam int SEED = 7;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_INSTANCE = 12'h010;

  // PORTS
  logic         core_clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic         stream_in_valid = 1'b0;
  logic [15:0]  stream_in_head = '0;
  logic [127:0] stream_in_data = '0;
  wire          stream_out_valid;
  wire  [15:0]  stream_out_head;
  wire  [127:0] stream_out_data;
  logic         chain_in_valid = 1'b0;
  logic [15:0]  chain_in_tag = '0;
  logic [63:0]  chain_in_data = '0;
  wire          chain_in_ready;
  wire          chain_out_valid;
  wire  [15:0]  chain_out_tag;
  wire  [63:0]  chain_out_data;
  logic         chain_out_ready = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire  [8:0]   scan_out;

  fxc dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .apb_clk          (apb_clk),
    .apb_rst_n        (apb_rst_n),
    .stream_in_valid  (stream_in_valid),
    .stream_in_head   (stream_in_head),
    .stream_in_data   (stream_in_data),
    .stream_out_valid (stream_out_valid),
    .stream_out_head  (stream_out_head),
    .stream_out_data  (stream_out_data),
    .chain_in_valid   (chain_in_valid),
    .chain_in_tag     (chain_in_tag),
    .chain_in_data    (chain_in_data),
    .chain_in_ready   (chain_in_ready),
    .chain_out_valid  (chain_out_valid),
    .chain_out_tag    (chain_out_tag),
    .chain_out_data   (chain_out_data),
    .chain_out_ready  (chain_out_ready),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          (9'd0),
    .scan_out         (scan_out)
  );

  // CLOCKS
  // apb_clk is offset by 0.25 ns so that its edges never meet core_clk edges.
  always #0.5 core_clk = ~core_clk;

  initial begin
    #0.25;
    forever #5 apb_clk = ~apb_clk;
  end

  initial begin
    $timeformat(-9, 1, " ns", 0);
    #20000;
    $display("FAIL: watchdog at %t", $realtime);
    $fatal(1);
  end

  // ERRORS
  int errors = 0;

  task automatic report(input string message);
    errors++;
    if (errors <= 20) $display("ERROR at %t: %s", $realtime, message);
  endtask

  // CYCLE COUNT AND RESET RELEASE
  // A cycle runs from one rising edge to the next. Inputs change at the falling edge, and the
  // monitors sample at the rising edge that ends the cycle.
  int core_cycle = 0;
  int apb_cycle = 0;
  int core_release = HISTORY;              // core cycle in which core_rst_n rose
  int apb_release = HISTORY;               // apb cycle in which apb_rst_n rose
  int core_release_apb = HISTORY;          // apb cycle in which core_rst_n rose

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge apb_clk) apb_cycle <= apb_cycle + 1;

  wire core_works = core_cycle >= core_release + 2;
  wire apb_works = apb_cycle >= apb_release + 2;

  // STREAM SOURCE
  logic [144:0] stream_sent [0:HISTORY-1];
  logic         stream_on = 1'b0;
  int           stream_seed = SEED;
  int           beats_sent = 0;
  logic [3:0]   beat_index = '0;

  always @(negedge core_clk) begin
    stream_in_valid <= 1'b0;
    if (stream_on) begin
      if ($random(stream_seed) % 4 != 0 || beats_sent == 0) begin
        stream_in_valid <= 1'b1;
        stream_in_head <= {3'b101, beat_index == 0, beat_index, 8'd5};
        stream_in_data <= {$random(stream_seed), $random(stream_seed), $random(stream_seed), $random(stream_seed)};
        beat_index <= beat_index + 4'd1;
        beats_sent++;
      end
    end
  end

  // STREAM MONITOR
  int beats_seen = 0;

  always @(posedge core_clk) begin
    stream_sent[core_cycle % HISTORY] <= {stream_in_valid, stream_in_head, stream_in_data};
    if (core_works) begin
      if ($isunknown(stream_out_valid))
        report($sformatf("stream_out_valid is %b in core cycle %0d", stream_out_valid, core_cycle));
      else if (stream_out_valid && ($isunknown(stream_out_head) || $isunknown(stream_out_data)))
        report($sformatf("stream_out head or data unknown in core cycle %0d", core_cycle));
    end
    if (core_cycle >= core_release + 5) begin
      if (stream_out_valid !== stream_sent[(core_cycle - 3) % HISTORY][144])
        report($sformatf("stream_out_valid is %b in core cycle %0d, 3 cycles after valid %b", stream_out_valid,
                         core_cycle, stream_sent[(core_cycle - 3) % HISTORY][144]));
      else if (stream_out_valid) begin
        beats_seen++;
        if ({stream_out_head, stream_out_data} !== stream_sent[(core_cycle - 3) % HISTORY][143:0])
          report($sformatf("stream_out beat differs from stream_in 3 cycles before, core cycle %0d", core_cycle));
      end
    end
  end

  // CHAIN SOURCE
  logic [79:0] chain_sent [0:CHAIN_DEPTH-1];
  int          chain_head = 0;
  int          chain_tail = 0;
  logic        chain_on = 1'b0;
  logic        chain_taken = 1'b0;
  int          chain_seed = SEED + 1;
  int          chain_number = 0;

  always @(negedge core_clk) begin
    if (chain_taken || !chain_in_valid) begin
      chain_in_valid <= 1'b0;
      if (chain_on && $random(chain_seed) % 3 != 0) begin
        chain_in_valid <= 1'b1;
        chain_in_tag <= 16'(chain_number);
        chain_in_data <= {$random(chain_seed), $random(chain_seed)};
        chain_number++;
      end
    end
    if (chain_on) chain_out_ready <= $random(chain_seed) % 2 != 0;
    else chain_out_ready <= core_works;
  end

  // CHAIN MONITOR
  int chain_passed = 0;

  always @(posedge core_clk) begin
    chain_taken <= 1'b0;
    if (core_works) begin
      if ($isunknown(chain_in_ready))
        report($sformatf("chain_in_ready is %b in core cycle %0d", chain_in_ready, core_cycle));
      if ($isunknown(chain_out_valid))
        report($sformatf("chain_out_valid is %b in core cycle %0d", chain_out_valid, core_cycle));
      else if (chain_out_valid && ($isunknown(chain_out_tag) || $isunknown(chain_out_data)))
        report($sformatf("chain_out tag or data unknown in core cycle %0d", core_cycle));

      if (chain_in_valid && chain_in_ready === 1'b1) begin
        chain_sent[chain_tail % CHAIN_DEPTH] <= {chain_in_tag, chain_in_data};
        chain_tail <= chain_tail + 1;
        chain_taken <= 1'b1;
      end

      if (chain_out_valid === 1'b1 && chain_out_ready) begin
        if (chain_head == chain_tail)
          report($sformatf("chain_out beat %h with no beat sent, core cycle %0d", chain_out_tag, core_cycle));
        else if ({chain_out_tag, chain_out_data} !== chain_sent[chain_head % CHAIN_DEPTH])
          report($sformatf("chain_out beat %h:%h, expected %h, core cycle %0d", chain_out_tag, chain_out_data,
                           chain_sent[chain_head % CHAIN_DEPTH], core_cycle));
        chain_head <= chain_head + 1;
        chain_passed++;
      end
    end
  end

  // APB MONITOR
  always @(posedge apb_clk) begin
    if (apb_works) begin
      if ($isunknown(apb_pready))
        report($sformatf("apb_pready is %b in apb cycle %0d", apb_pready, apb_cycle));
      if ($isunknown(apb_pslverr))
        report($sformatf("apb_pslverr is %b in apb cycle %0d", apb_pslverr, apb_cycle));
      if (apb_psel && apb_penable && !apb_pwrite && apb_pready === 1'b1 && $isunknown(apb_prdata))
        report($sformatf("apb_prdata is %h in apb cycle %0d", apb_prdata, apb_cycle));
    end
  end

  // APB TRANSFERS
  task automatic transfer(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata);
    int waited;
    @(negedge apb_clk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= wdata;
    @(negedge apb_clk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge apb_clk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 16);
    if (apb_pready !== 1'b1)
      report($sformatf("no apb_pready in 16 cycles at address %h", addr));
    if (apb_pslverr !== 1'b0)
      report($sformatf("apb_pslverr is %b at address %h", apb_pslverr, addr));
    rdata = apb_prdata;
    @(negedge apb_clk);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    transfer(1'b1, addr, wdata, unused);
  endtask

  task automatic read_register(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] rdata;
    transfer(1'b0, addr, 32'd0, rdata);
    if ((rdata & mask) !== (expected & mask))
      report($sformatf("read %h at address %h, expected %h under mask %h", rdata, addr, expected, mask));
  endtask

  // SEQUENCE
  initial begin
    // both resets low with the clocks running
    repeat (80) @(negedge core_clk);
    core_rst_n <= 1'b1;
    core_release = core_cycle;
    core_release_apb = apb_cycle;
    @(negedge apb_clk);
    apb_rst_n <= 1'b1;
    apb_release = apb_cycle;

    // stream and chain beats from the first working cycle
    wait (core_cycle == core_release + 2);
    stream_on <= 1'b1;
    chain_on <= 1'b1;
    repeat (120) @(negedge core_clk);
    stream_on <= 1'b0;

    // registers, then a soft clear with the chain busy
    wait (apb_cycle >= apb_release + 2 && apb_cycle >= core_release_apb + 2);
    read_register(ADDR_ID, 32'h4658_4301, 32'hffff_ffff);
    write_register(ADDR_INSTANCE, 32'h0000_0002);
    read_register(ADDR_INSTANCE, 32'h0000_0002, 32'hffff_ffff);
    write_register(ADDR_CTRL, 32'h0000_0002);
    read_register(ADDR_STATUS, 32'h0000_0001, 32'hffff_ffff);
    stream_on <= 1'b1;
    repeat (10) @(negedge apb_clk);
    stream_on <= 1'b0;
    repeat (30) @(negedge apb_clk);
    read_register(ADDR_STATUS, 32'h0000_0000, 32'hffff_ffff);
    read_register(ADDR_INSTANCE, 32'h0000_0002, 32'hffff_ffff);

    // empty the chain
    @(negedge core_clk);
    chain_on <= 1'b0;
    repeat (40) @(negedge core_clk);
    if (chain_head != chain_tail)
      report($sformatf("%0d chain beats taken but never sent on", chain_tail - chain_head));
    if (beats_seen != beats_sent || beats_sent == 0)
      report($sformatf("%0d stream beats sent, %0d forwarded", beats_sent, beats_seen));
    if (chain_passed == 0)
      report("no chain beat passed");

    if (errors == 0) begin
      $display("PASS: fxc four-state, %0d core cycles, %0d stream beats, %0d chain beats, no unknown output",
               core_cycle, beats_seen, chain_passed);
      $finish;
    end
    $display("FAIL: fxc four-state, %0d errors", errors);
    $fatal(1);
  end

endmodule
