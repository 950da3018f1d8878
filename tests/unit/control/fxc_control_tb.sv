// Smoke test of the control path: reset counts, registers over APB, bursts, swap and drain order.
`timescale 1ns / 1ps

module fxc_control_tb;

  localparam int ZOOM_ENTRY = 5;
  localparam logic [1:0] INSTANCE = 2'd2;

  // CLOCKS AND PORTS
  logic         core_clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic         stream_in_valid = 1'b0;
  logic [15:0]  stream_in_head = '0;
  logic [127:0] stream_in_data = '0;
  logic         stream_out_valid;
  logic [15:0]  stream_out_head;
  logic [127:0] stream_out_data;
  logic         chain_in_valid = 1'b0;
  logic [15:0]  chain_in_tag = '0;
  logic [63:0]  chain_in_data = '0;
  logic         chain_in_ready;
  logic         chain_out_valid;
  logic [15:0]  chain_out_tag;
  logic [63:0]  chain_out_data;
  logic         chain_out_ready = 1'b1;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [8:0]   scan_out;

  always #0.5 core_clk = !core_clk;
  always #5 apb_clk = !apb_clk;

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

  int errors = 0;
  int cycle = 0;
  int slowest = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endtask

  always @(posedge core_clk) cycle <= cycle + 1;

  // APB MASTER
  task automatic apb(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                     output logic [31:0] rdata, output logic error, output int waits);
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waits = 1;
    while (!apb_pready) begin
      @(negedge apb_clk);
      waits++;
      if (waits > 8) break;
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        error;
    int          waits;
    apb(1'b1, addr, wdata, rdata, error, waits);
    if (waits > slowest) slowest = waits;
    if (error || waits > 4)
      fail($sformatf("write %h: error %0b, pready in access cycle %0d", addr, error, waits));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata);
    logic error;
    int   waits;
    apb(1'b0, addr, '0, rdata, error, waits);
    if (waits > slowest) slowest = waits;
    if (error || waits > 4)
      fail($sformatf("read %h: error %0b, pready in access cycle %0d", addr, error, waits));
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;
    apb_read(addr, rdata);
    if (rdata !== expected) fail($sformatf("read %h gave %h, expected %h", addr, rdata, expected));
  endtask

  task automatic wait_status_clear(input int bit_index);
    logic [31:0] rdata;
    do begin
      apb_read(12'h008, rdata);
    end while (rdata[bit_index]);
  endtask

  // STREAM STIMULUS AND EXPECTED SUMS
  longint expected_re [24][36];
  longint expected_im [24][36];

  function automatic int pair_a(input int baseline);
    int count = 0;
    for (int i = 0; i < 8; i++)
      for (int j = i; j < 8; j++) begin
        if (count == baseline) return i;
        count++;
      end
    return 0;
  endfunction

  function automatic int pair_b(input int baseline);
    int count = 0;
    for (int i = 0; i < 8; i++)
      for (int j = i; j < 8; j++) begin
        if (count == baseline) return j;
        count++;
      end
    return 0;
  endfunction

  task automatic send_burst(input logic [7:0] channel, input logic boundary, input int entry,
                            input int beats);
    logic [127:0] data [16];
    for (int beat = 0; beat < 16; beat++) begin
      for (int station = 0; station < 8; station++) begin
        data[beat][16*station +: 16] = {4'($urandom_range(0, 2)), 6'($urandom_range(0, 63)),
                                        6'($urandom_range(0, 63))};
      end
    end
    for (int beat = 0; beat < beats; beat++) begin
      @(negedge core_clk);
      stream_in_valid = 1'b1;
      stream_in_head = {3'b000, boundary, 4'(beat), channel};
      stream_in_data = data[beat];
    end
    @(negedge core_clk);
    stream_in_valid = 1'b0;
    if (entry >= 0 && beats == 16) begin
      for (int baseline = 0; baseline < 36; baseline++) begin
        for (int beat = 0; beat < 16; beat++) begin
          logic [15:0] a;
          logic [15:0] b;
          longint      ar;
          longint      ai;
          longint      br;
          longint      bi;
          a = data[beat][16*pair_a(baseline) +: 16];
          b = data[beat][16*pair_b(baseline) +: 16];
          ar = longint'($signed(a[11:6]));
          ai = longint'($signed(a[5:0]));
          br = longint'($signed(b[11:6]));
          bi = longint'($signed(b[5:0]));
          expected_re[entry][baseline] += (ar * br + ai * bi) <<< (a[15:12] + b[15:12]);
          expected_im[entry][baseline] += (ai * br - ar * bi) <<< (a[15:12] + b[15:12]);
        end
      end
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  // STREAM LATENCY
  logic         history_valid [8];
  logic [143:0] history_beat [8];
  logic         stream_checked = 1'b0;

  always @(posedge core_clk) begin
    history_valid[cycle % 8] <= stream_in_valid;
    history_beat[cycle % 8] <= {stream_in_head, stream_in_data};
  end

  always @(negedge core_clk) begin
    if (stream_checked) begin
      if (stream_out_valid !== history_valid[(cycle - 3) % 8]
          || stream_out_valid && {stream_out_head, stream_out_data} !== history_beat[(cycle - 3) % 8]) begin
        fail("stream_out is not stream_in delayed by 3 cycles");
      end
    end
  end

  // RESULT CHAIN
  logic [15:0] own_tags [$];
  logic [63:0] own_data [$];
  int          upstream_seen = 0;
  int          upstream_sent = 0;
  int          upstream_limit = 200;
  logic        upstream_dense = 1'b0;
  logic        upstream_go = 1'b0;
  logic        backpressure = 1'b0;
  logic        held_valid = 1'b0;
  logic [79:0] held_beat;

  always @(negedge core_clk) begin
    if (held_valid && (!chain_out_valid || {chain_out_tag, chain_out_data} !== held_beat))
      fail("chain_out changed while waiting for ready");
    chain_out_ready = !backpressure || $urandom_range(0, 3) != 0;
    held_valid = chain_out_valid && !chain_out_ready;
    held_beat = {chain_out_tag, chain_out_data};
    if (chain_out_valid && chain_out_ready) begin
      if (chain_out_tag[15:12] == 4'hF) begin
        if (chain_out_tag[11:0] != 12'(upstream_seen) || chain_out_data != 64'(upstream_seen) * 64'h1_0001)
          fail($sformatf("upstream beat %0d arrived as %h", upstream_seen, chain_out_tag));
        upstream_seen++;
      end else begin
        own_tags.push_back(chain_out_tag);
        own_data.push_back(chain_out_data);
      end
    end
  end

  logic upstream_taken = 1'b0;

  always @(negedge core_clk) begin
    if (upstream_taken) upstream_sent++;
    chain_in_valid = upstream_go && upstream_sent < upstream_limit
                     && (upstream_dense || $urandom_range(0, 1) == 1);
    chain_in_tag = 16'hF000 | 16'(upstream_sent);
    chain_in_data = 64'(upstream_sent) * 64'h1_0001;
    upstream_taken = chain_in_valid && chain_in_ready;
  end

  // DRAIN CHECK
  task automatic check_drain(input int first, input logic parity, input logic with_sums);
    int beat = first;
    int order [40];
    int item = 0;
    for (int entry = 0; entry < 24; entry++) begin
      if (entry != ZOOM_ENTRY) begin
        order[item] = entry;
        item++;
      end
    end
    order[23] = ZOOM_ENTRY;
    for (int bin = 0; bin < 16; bin++) order[24 + bin] = bin;
    if (own_tags.size() < first + 1440) fail($sformatf("drain sent %0d beats", own_tags.size() - first));
    for (int index = 0; index < 40 && own_tags.size() >= first + 1440; index++) begin
      for (int baseline = 0; baseline < 36; baseline++) begin
        logic [15:0] expected_tag;
        logic [63:0] data;
        expected_tag = {index >= 24, parity, INSTANCE, 6'(baseline), 6'(order[index])};
        data = own_data[beat];
        if (own_tags[beat] !== expected_tag)
          fail($sformatf("beat %0d tag %h, expected %h", beat, own_tags[beat], expected_tag));
        if (index < 24 && with_sums && (longint'($signed(data[63:32])) != expected_re[order[index]][baseline]
                                        || longint'($signed(data[31:0])) != expected_im[order[index]][baseline]))
          fail($sformatf("entry %0d baseline %0d sum %h, expected %0d %0d", order[index], baseline, data,
                         expected_re[order[index]][baseline], expected_im[order[index]][baseline]));
        if (index < 24 && !with_sums && data != 64'd0)
          fail($sformatf("beat %0d of an empty set is %h", beat, data));
        beat++;
      end
    end
  endtask

  // SEQUENCE
  logic [31:0] rdata;
  logic        error;
  int          waits;
  int          release_cycle;
  int          drain_start;
  logic        zoom_seen;

  initial begin
    // Core in reset, APB up: every transfer ends with PSLVERR in its first access cycle.
    repeat (3) @(negedge apb_clk);
    apb_rst_n = 1'b1;
    repeat (3) @(negedge apb_clk);
    apb(1'b0, 12'h000, '0, rdata, error, waits);
    if (!error || waits != 1) fail($sformatf("access in core reset: error %0b in cycle %0d", error, waits));

    // Release the core reset and count the cycles to forwarding and chain_in_ready.
    @(negedge apb_clk);
    core_rst_n = 1'b1;
    release_cycle = cycle;
    @(negedge core_clk);
    stream_in_valid = 1'b1;
    stream_in_head = 16'h0133;
    if (chain_in_ready) fail("chain_in_ready high in cycle n+1");
    @(negedge core_clk);
    stream_in_head = 16'h0234;
    if (chain_in_ready) fail("chain_in_ready high in cycle n+2");
    @(negedge core_clk);
    stream_in_valid = 1'b0;
    if (!chain_in_ready) fail("chain_in_ready low in cycle n+3");
    history_valid[(release_cycle + 1) % 8] = 1'b0;
    stream_checked = 1'b1;
    @(negedge core_clk);
    @(negedge core_clk);
    if (!stream_out_valid || stream_out_head != 16'h0234) fail("beat of cycle n+2 not forwarded in n+5");

    // A transfer whose setup cycle is the second apb_clk cycle after the release is served.
    @(negedge apb_clk);
    apb_expect(12'h000, 32'h4658_4301);
    apb_read(12'h008, rdata);
    if (rdata[0] !== 1'b1) fail("STATUS.clearing low right after reset");
    wait_status_clear(0);
    apb_expect(12'h004, 32'h0);
    apb_expect(12'h00C, 32'h0);
    apb_expect(12'h104, 32'h0);
    apb_write(12'h010, 32'hFFFF_FFF0 | 32'(INSTANCE));
    apb_expect(12'h010, 32'(INSTANCE));
    apb_write(12'h018, 32'h1234);
    apb_expect(12'h018, 32'h0);
    for (int entry = 0; entry < 24; entry++) begin
      apb_write(12'h100 + 12'(4 * entry), 32'h0001_0000 | 32'(40 + entry));
    end
    apb_expect(12'h114, 32'h0001_002D);
    apb_write(12'h014, 32'h100 | ZOOM_ENTRY);
    apb_expect(12'h014, 32'h100 | ZOOM_ENTRY);

    // A soft clear loads the active table.
    apb_write(12'h004, 32'h3);
    apb_expect(12'h004, 32'h1);
    wait_status_clear(0);

    // Boundary on a channel nobody owns: swap at once and drain the empty set, with upstream traffic.
    upstream_go = 1'b1;
    backpressure = 1'b1;
    send_burst(8'd200, 1'b1, -1, 16);
    apb_read(12'h008, rdata);
    if (rdata[3:2] != 2'b10) fail($sformatf("STATUS %h after the first boundary", rdata));

    // Owned bursts while the drain runs, the zoomed one among them.
    for (int entry = 0; entry < 24; entry++)
      for (int baseline = 0; baseline < 36; baseline++) begin
        expected_re[entry][baseline] = 0;
        expected_im[entry][baseline] = 0;
      end
    send_burst(8'd40, 1'b0, 0, 16);
    idle(80);
    send_burst(8'd41, 1'b0, 1, 16);
    idle(80);
    send_burst(8'd45, 1'b0, ZOOM_ENTRY, 16);
    idle(300);
    send_burst(8'd42, 1'b0, 2, 16);
    send_burst(8'd40, 1'b0, 0, 16);
    idle(200);
    send_burst(8'd63, 1'b0, 23, 16);
    wait_status_clear(3);
    idle(20);
    if (own_tags.size() != 1440) fail($sformatf("first drain sent %0d beats", own_tags.size()));
    check_drain(0, 1'b0, 1'b0);
    if (upstream_seen != upstream_limit) fail($sformatf("%0d upstream beats arrived", upstream_seen));
    own_tags.delete();
    own_data.delete();
    apb_expect(12'h00C, 32'h0);

    // Second boundary: the drain carries the sums of the bursts above. A third boundary during it is
    // early, so the swap waits, an owned burst is dropped, and the empty set follows at once.
    backpressure = 1'b0;
    send_burst(8'd201, 1'b1, -1, 16);
    idle(100);
    send_burst(8'd202, 1'b1, -1, 16);
    apb_expect(12'h008, 32'hE);
    send_burst(8'd47, 1'b0, -1, 16);
    apb_expect(12'h00C, 32'h1);
    apb_write(12'h008, 32'h2);
    apb_expect(12'h008, 32'hC);
    wait_status_clear(3);
    idle(20);
    if (own_tags.size() != 2880) fail($sformatf("second and third drains sent %0d beats", own_tags.size()));
    check_drain(0, 1'b1, 1'b1);
    check_drain(1440, 1'b0, 1'b0);
    zoom_seen = 1'b0;
    for (int beat = 24 * 36; beat < 1440; beat++) zoom_seen |= own_data[beat] != 64'd0;
    if (!zoom_seen) fail("every zoom sum is zero");

    // A short burst is aborted and counted, and any write clears the count.
    send_burst(8'd44, 1'b0, -1, 9);
    idle(4);
    apb_expect(12'h00C, 32'h2);
    apb_write(12'h00C, 32'h0);
    apb_expect(12'h00C, 32'h0);
    apb_expect(12'h008, 32'h0);

    // Drain time with 4,320 upstream beats offered from the boundary on.
    own_tags.delete();
    own_data.delete();
    upstream_go = 1'b0;
    upstream_limit = upstream_sent + 4320;
    upstream_dense = 1'b1;
    upstream_go = 1'b1;
    send_burst(8'd204, 1'b1, -1, 16);
    drain_start = cycle - 16;
    while (own_tags.size() < 1440 || upstream_seen < upstream_limit) begin
      @(negedge core_clk);
      if (cycle - drain_start > 8000) break;
    end
    $display("drain cycles %0d", cycle - drain_start + 1);
    if (cycle - drain_start + 1 > 6000) fail("the drain took more than 6,000 cycles");
    check_drain(0, 1'b1, 1'b0);

    // A soft clear in the middle of a drain stops it and clears the banks; the stream keeps going.
    own_tags.delete();
    own_data.delete();
    send_burst(8'd203, 1'b1, -1, 16);
    apb_write(12'h004, 32'h3);
    apb_read(12'h008, rdata);
    if (rdata[3:0] != 4'b0001) fail($sformatf("STATUS %h after a soft clear in a drain", rdata));
    idle(20);
    if (own_tags.size() == 0 || own_tags.size() >= 1440)
      fail($sformatf("%0d beats around the soft clear", own_tags.size()));
    wait_status_clear(0);

    // APB reset alone: no answer while it lasts, the core keeps its registers, and a transfer whose
    // setup cycle is the second cycle after the release is served.
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    apb_psel = 1'b1;
    repeat (3) begin
      @(negedge apb_clk);
      apb_penable = 1'b1;
      if (apb_pready || apb_pslverr) fail("APB answers in APB reset");
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_rst_n = 1'b1;
    @(negedge apb_clk);
    apb_expect(12'h010, 32'(INSTANCE));

    $display("slowest transfer: pready in access cycle %0d", slowest);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
