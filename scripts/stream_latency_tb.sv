`timescale 1ns/1ps

module stream_latency_tb;

  localparam int BEATS = 400;
  localparam int POINTS = 4;    // input and output of u_west, then of u_east

  logic         core_clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         apb_rst_n = 1'b1;
  logic         stream_in_valid = 1'b0;
  logic [15:0]  stream_in_head = '0;
  logic [127:0] stream_in_data = '0;
  logic         stream_out_valid;
  logic [15:0]  stream_out_head;
  logic [127:0] stream_out_data;
  logic         chain_in_ready;
  logic         chain_out_valid;
  logic [15:0]  chain_out_tag;
  logic [63:0]  chain_out_data;
  logic [31:0]  apb_west_prdata;
  logic         apb_west_pready;
  logic         apb_west_pslverr;
  logic [31:0]  apb_east_prdata;
  logic         apb_east_pready;
  logic         apb_east_pslverr;
  logic [8:0]   scan_out;

  // DESIGN
  fxc_pair dut (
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
    .chain_in_valid   (1'b0),
    .chain_in_tag     (16'h0),
    .chain_in_data    (64'h0),
    .chain_in_ready   (chain_in_ready),
    .chain_out_valid  (chain_out_valid),
    .chain_out_tag    (chain_out_tag),
    .chain_out_data   (chain_out_data),
    .chain_out_ready  (1'b1),
    .apb_west_psel    (1'b0),
    .apb_west_penable (1'b0),
    .apb_west_pwrite  (1'b0),
    .apb_west_paddr   (12'h0),
    .apb_west_pwdata  (32'h0),
    .apb_west_prdata  (apb_west_prdata),
    .apb_west_pready  (apb_west_pready),
    .apb_west_pslverr (apb_west_pslverr),
    .apb_east_psel    (1'b0),
    .apb_east_penable (1'b0),
    .apb_east_pwrite  (1'b0),
    .apb_east_paddr   (12'h0),
    .apb_east_pwdata  (32'h0),
    .apb_east_prdata  (apb_east_prdata),
    .apb_east_pready  (apb_east_pready),
    .apb_east_pslverr (apb_east_pslverr),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          (9'h0),
    .scan_out         (scan_out)
  );

  always #0.5 core_clk = ~core_clk;
  always #5 apb_clk = ~apb_clk;

  // PROBES
  // Every beat carries its number in the low data bits, so that it is found again at each point.
  logic         point_valid [POINTS];
  logic [15:0]  point_head [POINTS];
  logic [127:0] point_data [POINTS];

  assign point_valid[0] = dut.u_west.stream_in_valid;
  assign point_head[0] = dut.u_west.stream_in_head;
  assign point_data[0] = dut.u_west.stream_in_data;
  assign point_valid[1] = dut.u_west.stream_out_valid;
  assign point_head[1] = dut.u_west.stream_out_head;
  assign point_data[1] = dut.u_west.stream_out_data;
  assign point_valid[2] = dut.u_east.stream_in_valid;
  assign point_head[2] = dut.u_east.stream_in_head;
  assign point_data[2] = dut.u_east.stream_in_data;
  assign point_valid[3] = dut.u_east.stream_out_valid;
  assign point_head[3] = dut.u_east.stream_out_head;
  assign point_data[3] = dut.u_east.stream_out_data;

  int cycle = 0;
  int seen_cycle [POINTS][BEATS];
  logic [15:0] sent_head [BEATS];
  logic [127:0] sent_data [BEATS];
  int errors = 0;

  always @(negedge core_clk) begin
    cycle++;
    for (int point = 0; point < POINTS; point++) begin
      if (point_valid[point] === 1'b1) begin
        int number;
        number = int'(point_data[point][31:0]);
        if (number < 0 || number >= BEATS || seen_cycle[point][number] >= 0) begin
          $display("ERROR: unknown or repeated beat %0d at point %0d in cycle %0d", number, point, cycle);
          errors++;
        end else if (point > 0 && (point_head[point] !== sent_head[number] || point_data[point] !== sent_data[number])) begin
          $display("ERROR: beat %0d changed at point %0d", number, point);
          errors++;
        end else begin
          seen_cycle[point][number] = cycle;
        end
      end else if (point_valid[point] !== 1'b0 && core_rst_n) begin
        $display("ERROR: valid is %b at point %0d in cycle %0d", point_valid[point], point, cycle);
        errors++;
      end
    end
  end

  // STIMULUS
  // Beats come in runs with idle gaps. The channel table is empty after reset, so no copy owns a
  // burst and every beat only passes through.
  initial begin
    int number;
    for (int point = 0; point < POINTS; point++)
      for (int beat = 0; beat < BEATS; beat++)
        seen_cycle[point][beat] = -1;

    // Both resets fall before the first clock edge, so that the synchronizers see an edge.
    #0.1;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (8) @(negedge apb_clk);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    repeat (10) @(negedge core_clk);

    number = 0;
    while (number < BEATS) begin
      @(negedge core_clk);
      if ($urandom % 4 != 0) begin
        stream_in_valid = 1'b1;
        stream_in_head = 16'($urandom);
        stream_in_data = {$urandom, $urandom, $urandom, 32'(number)};
        sent_head[number] = stream_in_head;
        sent_data[number] = stream_in_data;
        number++;
      end else begin
        stream_in_valid = 1'b0;
        stream_in_head = 16'($urandom);
        stream_in_data = {$urandom, $urandom, $urandom, 32'hffff_ffff};
      end
    end
    @(negedge core_clk);
    stream_in_valid = 1'b0;
    repeat (20) @(negedge core_clk);

    // RESULTS
    for (int span = 0; span < 3; span++) begin
      int first;
      int last;
      int shortest;
      int longest;
      int missing;
      first = span == 1 ? 2 : 0;
      last = span == 0 ? 1 : 3;
      shortest = 1 << 30;
      longest = -1;
      missing = 0;
      for (int beat = 0; beat < BEATS; beat++) begin
        if (seen_cycle[first][beat] < 0 || seen_cycle[last][beat] < 0) begin
          missing++;
        end else begin
          if (seen_cycle[last][beat] - seen_cycle[first][beat] < shortest)
            shortest = seen_cycle[last][beat] - seen_cycle[first][beat];
          if (seen_cycle[last][beat] - seen_cycle[first][beat] > longest)
            longest = seen_cycle[last][beat] - seen_cycle[first][beat];
        end
      end
      if (missing) begin
        $display("ERROR: %0d beats missing between points %0d and %0d", missing, first, last);
        errors++;
      end
      $display("LATENCY %s %0d %0d", span == 0 ? "u_west" : span == 1 ? "u_east" : "pair", shortest, longest);
    end
    $display("BEATS %0d ERRORS %0d", BEATS, errors);
    $finish;
  end

endmodule
