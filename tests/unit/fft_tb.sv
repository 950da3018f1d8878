module fft_tb;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         cap_valid = 1'b0;
  logic [3:0]   cap_beat = '0;
  logic [127:0] cap_data = '0;
  logic         cap_set = 1'b0;
  logic         cap_abort = 1'b0;
  logic         cap_free;
  logic [1:0]   wr_valid;
  logic [1:0]   wr_ready = 2'b11;
  logic [5:0]   wr_addr [2];
  logic [63:0]  wr_data [2];
  logic [63:0]  wr_mask [2];
  logic         done;
  logic         done_set;

  fxc_fft dut (
    .clk       (clk),
    .rst       (rst),
    .test_en   (1'b0),
    .cap_valid (cap_valid),
    .cap_beat  (cap_beat),
    .cap_data  (cap_data),
    .cap_set   (cap_set),
    .cap_abort (cap_abort),
    .cap_free  (cap_free),
    .wr_valid  (wr_valid),
    .wr_ready  (wr_ready),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .wr_mask   (wr_mask),
    .done      (done),
    .done_set  (done_set)
  );

  always #0.5 clk = ~clk;

  // STAGING MODEL
  logic [63:0] staging [2][64];
  int          writes;
  int          errors;
  int          ready_mode;

  always @(posedge clk) begin
    for (int sram = 0; sram < 2; sram++) begin
      if (wr_valid[sram] && wr_ready[sram]) begin
        staging[sram][wr_addr[sram]] <= (staging[sram][wr_addr[sram]] & ~wr_mask[sram])
                                      | (wr_data[sram] & wr_mask[sram]);
        writes++;
        if (wr_mask[sram] != 64'hffff && wr_mask[sram] != 64'hffff << 16
            && wr_mask[sram] != 64'hffff << 32 && wr_mask[sram] != 64'hffff << 48) begin
          errors++;
          $display("ERROR bad write mask %h", wr_mask[sram]);
        end
      end
    end
  end

  // Back-pressure: 0 always ready, 1 random, 2 ingest-like runs of 16 busy cycles.
  int busy_run;

  always @(negedge clk) begin
    case (ready_mode)
      0: wr_ready = 2'b11;
      1: wr_ready = {$urandom_range(0, 3) != 0, $urandom_range(0, 3) != 0};
      default: begin
        if (busy_run == 0 && $urandom_range(0, 40) == 0)
          busy_run = 16;
        wr_ready = busy_run > 0 ? 2'b00 : 2'b11;
        if (busy_run > 0)
          busy_run--;
      end
    endcase
  end

  // VECTORS
  logic [127:0] beats [4096];
  logic [127:0] spectra  [4096];
  logic [31:0]  total [1];
  string        path;

  task automatic send_beat(input int beat, input logic [127:0] data, input logic set);
    cap_valid = 1'b1;
    cap_beat  = 4'(beat);
    cap_data  = data;
    cap_set   = (beat == 0) ? set : 1'($urandom());
    @(negedge clk);
    cap_valid = 1'b0;
    cap_data  = {4{$urandom()}};
  endtask

  task automatic check_spectra(input int burst, input logic set);
    for (int word = 0; word < 64; word++) begin
      for (int sram = 0; sram < 2; sram++) begin
        logic [63:0] expected;
        if (word >= 32 + 16 * set && word < 48 + 16 * set)
          expected = spectra[16 * burst + word - 32 - 16 * set][64 * sram +: 64];
        else
          expected = {word[5:0], 2'(sram), 56'h5a5a_5a5a_5a5a_5a};
        if (staging[sram][word] !== expected) begin
          errors++;
          if (errors < 10)
            $display("ERROR burst %0d set %0d SRAM %0d word %0d: %h, expected %h",
                     burst, set, sram, word, staging[sram][word], expected);
        end
      end
    end
  endtask

  initial begin
    int bursts;
    int longest;
    if (!$value$plusargs("vectors=%s", path))
      path = "build/rtl-datapath/unit/vectors";
    $readmemh({path, "/fft_beats.hex"}, beats);
    $readmemh({path, "/fft_bins.hex"}, spectra);
    $readmemh({path, "/fft_beats.count"}, total);
    bursts = total[0] / 16;
    if (bursts == 0)
      $fatal(1, "no FFT vectors in %s", path);

    errors = 0;
    writes = 0;
    busy_run = 0;
    ready_mode = 0;
    longest = 0;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);

    for (int burst = 0; burst < bursts; burst++) begin
      logic set;
      int   cycles;
      set = 1'($urandom());
      ready_mode = burst < 8 ? 0 : burst % 3;
      for (int word = 0; word < 64; word++)
        for (int sram = 0; sram < 2; sram++)
          staging[sram][word] = {word[5:0], 2'(sram), 56'h5a5a_5a5a_5a5a_5a};
      writes = 0;

      // An aborted capture before some bursts must leave no trace.
      if (burst % 5 == 2) begin
        if (!cap_free) begin
          errors++;
          $display("ERROR cap_free low before burst %0d", burst);
        end
        for (int beat = 0; beat < 1 + burst % 14; beat++)
          send_beat(beat, {4{$urandom()}}, ~set);
        cap_abort = 1'b1;
        @(negedge clk);
        cap_abort = 1'b0;
        repeat (burst % 3) @(negedge clk);
      end

      if (!cap_free) begin
        errors++;
        $display("ERROR cap_free low before burst %0d", burst);
      end
      for (int beat = 0; beat < 16; beat++) begin
        send_beat(beat, beats[16 * burst + beat], set);
        if (cap_free) begin
          errors++;
          $display("ERROR cap_free high during capture of burst %0d", burst);
        end
      end

      // Beat 15 was captured in the cycle before this one.
      cycles = 0;
      while (!done && cycles < 2000) begin
        if (cap_free) begin
          errors++;
          $display("ERROR cap_free high during transform of burst %0d", burst);
        end
        @(negedge clk);
        cycles++;
      end
      if (!done)
        $fatal(1, "FAIL fft: burst %0d never completed", burst);
      if (done_set !== set) begin
        errors++;
        $display("ERROR burst %0d: done_set %b, expected %b", burst, done_set, set);
      end
      if (ready_mode == 0 && cycles + 1 > 100) begin
        errors++;
        $display("ERROR burst %0d: done %0d cycles after beat 15", burst, cycles + 1);
      end
      if (ready_mode == 0 && cycles + 1 > longest)
        longest = cycles + 1;
      if (writes != 128) begin
        errors++;
        $display("ERROR burst %0d: %0d writes, expected 128", burst, writes);
      end
      @(negedge clk);
      if (done || wr_valid != 2'b00 || !cap_free) begin
        errors++;
        $display("ERROR burst %0d: done not a pulse or the FFT is not idle after it", burst);
      end
      check_spectra(burst, set);
      repeat ($urandom_range(0, 3)) @(negedge clk);
    end

    if (errors == 0)
      $display("PASS fft: %0d bursts, done at most %0d cycles after beat 15", bursts, longest);
    else
      $fatal(1, "FAIL fft: %0d errors", errors);
    $finish;
  end

endmodule
