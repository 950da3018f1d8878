module accum_tb;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         clear = 1'b0;
  logic         clear_busy;
  logic         upd_valid = 1'b0;
  logic         upd_set = 1'b0;
  logic [7:0]   upd_addr = '0;
  logic [127:0] upd_data = '0;
  logic         upd_busy;
  logic         drn_valid = 1'b0;
  logic         drn_set = 1'b0;
  logic [7:0]   drn_addr = '0;
  logic         drn_ready;
  logic         drn_rdata_valid;
  logic [127:0] drn_rdata;

  fxc_accum dut (
    .clk             (clk),
    .rst             (rst),
    .test_en         (1'b0),
    .clear           (clear),
    .clear_busy      (clear_busy),
    .upd_valid       (upd_valid),
    .upd_set         (upd_set),
    .upd_addr        (upd_addr),
    .upd_data        (upd_data),
    .upd_busy        (upd_busy),
    .drn_valid       (drn_valid),
    .drn_set         (drn_set),
    .drn_addr        (drn_addr),
    .drn_ready       (drn_ready),
    .drn_rdata_valid (drn_rdata_valid),
    .drn_rdata       (drn_rdata)
  );

  always #0.5 clk = ~clk;

  // REFERENCE
  logic [127:0] model [2][256];
  logic [127:0] expected [$];
  int           last_update [2][256];
  int           drained_at  [2][256];
  logic         drain_taken;
  int           update_cycles [$];
  int           cycle;
  int           errors;
  int           updates;
  int           drains;
  int           saturations;
  int           corrupt;
  int           slowest;

  // BANK WRITES
  // Every accepted update must write the model's new value into its bank word within 8 cycles.
  typedef struct {
    int           cycle;
    logic         set;
    logic [7:0]   addr;
    logic [127:0] value;
  } pending_t;

  pending_t     pending [$];
  logic         bank_write [2];
  logic [7:0]   bank_addr  [2];
  logic [127:0] bank_data  [2];

  assign bank_write[0] = dut.g_bank[0].u_bank.u_ram.ce_in & dut.g_bank[0].u_bank.u_ram.we_in;
  assign bank_addr[0]  = dut.g_bank[0].u_bank.u_ram.addr_in;
  assign bank_data[0]  = dut.g_bank[0].u_bank.u_ram.wd_in;
  assign bank_write[1] = dut.g_bank[1].u_bank.u_ram.ce_in & dut.g_bank[1].u_bank.u_ram.we_in;
  assign bank_addr[1]  = dut.g_bank[1].u_bank.u_ram.addr_in;
  assign bank_data[1]  = dut.g_bank[1].u_bank.u_ram.wd_in;

  function automatic logic [31:0] saturating_add(input logic [31:0] left, input logic [31:0] right);
    longint sum;
    sum = longint'($signed(left)) + longint'($signed(right));
    if (sum > 64'sh7fff_ffff)
      return 32'h7fff_ffff;
    if (sum < -64'sh8000_0000)
      return 32'h8000_0000;
    return 32'(sum);
  endfunction

  // Every accepted update and taken drain is applied to the model in its own cycle.
  always @(posedge clk) begin
    if (!rst) begin
      if (clear) begin
        for (int set = 0; set < 2; set++)
          for (int word = 0; word < 256; word++)
            model[set][word] = '0;
        expected.delete();
        pending.delete();
      end else begin
        if (upd_valid && !clear_busy) begin
          for (int field = 0; field < 4; field++) begin
            logic [31:0] previous;
            previous = model[upd_set][upd_addr][32*field +: 32];
            model[upd_set][upd_addr][32*field +: 32] = saturating_add(previous, upd_data[32*field +: 32]);
            if (model[upd_set][upd_addr][32*field +: 32] != 32'(previous + upd_data[32*field +: 32]))
              saturations++;
          end
          pending.push_back('{cycle, upd_set, upd_addr, model[upd_set][upd_addr]});
          updates++;
        end
        if (drn_valid && drn_ready) begin
          drained_at[drn_set][drn_addr] = cycle;
          expected.push_back(model[drn_set][drn_addr] ^ ((drains == 40 && corrupt != 0) ? 128'd1 : 128'd0));
          model[drn_set][drn_addr] = '0;
          drains++;
        end
        if (drn_rdata_valid) begin
          if (expected.size() == 0) begin
            errors++;
            $display("ERROR cycle %0d: drain data without a request", cycle);
          end else begin
            logic [127:0] word;
            word = expected.pop_front();
            if (drn_rdata !== word) begin
              errors++;
              if (errors < 10)
                $display("ERROR cycle %0d: drain %h, expected %h", cycle, drn_rdata, word);
            end
          end
        end
      end

      // A write to a word with an update pending belongs to the oldest such update.
      for (int bank = 0; bank < 2; bank++) begin
        if (bank_write[bank] && !clear_busy) begin
          for (int index = 0; index < pending.size(); index++) begin
            if (pending[index].set == 1'(bank) && pending[index].addr == bank_addr[bank]) begin
              if (bank_data[bank] !== pending[index].value) begin
                errors++;
                if (errors < 10)
                  $display("ERROR cycle %0d: bank %0d word %0d written %h, expected %h", cycle, bank,
                           bank_addr[bank], bank_data[bank], pending[index].value);
              end
              slowest = cycle - pending[index].cycle > slowest ? cycle - pending[index].cycle : slowest;
              pending.delete(index);
              break;
            end
          end
        end
      end
      if (pending.size() > 0 && cycle - pending[0].cycle >= 7) begin
        errors++;
        if (errors < 10)
          $display("ERROR cycle %0d: update of cycle %0d not written within 8 cycles", cycle, pending[0].cycle);
        void'(pending.pop_front());
      end

      drain_taken = drn_valid && drn_ready;

      // An update's write lands within 8 cycles, so the pipeline is empty 8 cycles after the last one.
      if (upd_valid && !clear && !clear_busy)
        update_cycles.push_back(cycle);
      while (update_cycles.size() > 0 && cycle - update_cycles[0] >= 8)
        void'(update_cycles.pop_front());
      if (upd_busy && update_cycles.size() == 0) begin
        errors++;
        $display("ERROR cycle %0d: upd_busy 8 cycles after the last update", cycle);
      end
      cycle++;
    end
  end

  // STIMULUS
  int  recent [$];
  int  update_rate;
  int  drain_rate;
  logic drain_same_set;

  function automatic logic [31:0] random_field();
    case ($urandom_range(0, 3))
      0: return $urandom_range(0, 1000) - 500;
      1: return $urandom();
      2: return 32'h7000_0000 + $urandom_range(0, 32'h0fff_ffff);
      default: return 32'h9000_0000 - $urandom_range(0, 32'h0fff_ffff);
    endcase
  endfunction

  task automatic drive_cycle(input logic active_set, input int words);
    logic can_update;
    // Two updates in any four cycles at most.
    while (recent.size() > 0 && cycle - recent[0] >= 4)
      void'(recent.pop_front());
    can_update = recent.size() < 2 && $urandom_range(0, 99) < update_rate;

    // No update reaches a word with a drain request outstanding or taken in the last 64 cycles.
    upd_valid = 1'b0;
    if (can_update) begin
      for (int attempt = 0; attempt < 8 && !upd_valid; attempt++) begin
        upd_set  = active_set ^ ($urandom_range(0, 9) == 0);
        upd_addr = 8'($urandom_range(0, words - 1));
        if (cycle - last_update[upd_set][upd_addr] >= 8 && cycle - drained_at[upd_set][upd_addr] >= 64
            && !(drn_valid && !drain_taken && drn_set == upd_set && drn_addr == upd_addr))
          upd_valid = 1'b1;
      end
      if (upd_valid) begin
        upd_data = {random_field(), random_field(), random_field(), random_field()};
        last_update[upd_set][upd_addr] = cycle;
        recent.push_back(cycle);
      end
    end

    // A request is held until it is taken.
    if (drain_taken)
      drn_valid = 1'b0;
    if (!drn_valid && $urandom_range(0, 99) < drain_rate) begin
      drn_set  = drain_same_set ? active_set : ~active_set;
      drn_addr = 8'($urandom_range(0, words - 1));
      drn_valid = !(upd_valid && upd_set == drn_set && upd_addr == drn_addr);
    end
  endtask

  task automatic run_clear();
    int busy;
    upd_valid = 1'b0;
    drn_valid = 1'b0;
    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;
    busy = 0;
    while (clear_busy) begin
      busy++;
      if (drn_ready) begin
        errors++;
        $display("ERROR drn_ready during a clear");
      end
      @(negedge clk);
    end
    if (busy != 256) begin
      errors++;
      $display("ERROR clear_busy for %0d cycles, expected 256", busy);
    end
  endtask

  // Read and clear every word the test uses, and compare it with the model.
  task automatic drain_all();
    upd_valid = 1'b0;
    for (int set = 0; set < 2; set++) begin
      for (int word = 0; word < 48; word++) begin
        drn_valid = 1'b1;
        drn_set   = 1'(set);
        drn_addr  = 8'(word);
        @(negedge clk);
        while (!drain_taken)
          @(negedge clk);
      end
    end
    drn_valid = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  initial begin
    if (!$value$plusargs("corrupt=%d", corrupt))
      corrupt = 0;
    errors = 0;
    updates = 0;
    drains = 0;
    saturations = 0;
    slowest = 0;
    cycle = 0;
    for (int set = 0; set < 2; set++)
      for (int word = 0; word < 256; word++) begin
        last_update[set][word] = -100;
        drained_at[set][word]  = -100;
      end
    repeat (3) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);

    run_clear();

    // A second clear pulse restarts the 256 cycles.
    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;
    repeat (100) @(negedge clk);
    run_clear();

    for (int phase = 0; phase < 12; phase++) begin
      update_rate    = (phase % 3 == 0) ? 100 : 30 + 20 * (phase % 4);
      drain_rate     = (phase % 4 == 1) ? 0 : 10 + 30 * (phase % 3);
      drain_same_set = 1'(phase % 2);
      for (int step = 0; step < 2000; step++) begin
        drive_cycle(1'(phase / 6), (phase % 4 == 3) ? 12 : 48);
        @(negedge clk);
      end
      upd_valid = 1'b0;
      drn_valid = 1'b0;
      repeat (80) @(negedge clk);
      if (phase == 5)
        drain_all();
      if (phase == 8)
        run_clear();
    end
    drain_all();

    if (expected.size() != 0) begin
      errors++;
      $display("ERROR %0d drain words never returned", expected.size());
    end
    if (pending.size() != 0) begin
      errors++;
      $display("ERROR %0d updates never written", pending.size());
    end
    if (errors == 0 && saturations > 100 && drains > 500)
      $display("PASS accum: %0d updates, %0d saturated fields, %0d drains, writes at most %0d cycles after the update",
               updates, saturations, drains, slowest);
    else
      $fatal(1, "FAIL accum: %0d errors, %0d updates, %0d saturations, %0d drains",
             errors, updates, saturations, drains);
    $finish;
  end

endmodule
