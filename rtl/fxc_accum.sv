// Ping-pong pair of accumulator banks with their read-modify-write pipeline, drain port and clear.
module fxc_accum (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         clear,
  output logic         clear_busy,
  input  logic         upd_valid,
  input  logic         upd_set,
  input  logic [7:0]   upd_addr,
  input  logic [127:0] upd_data,
  output logic         upd_busy,
  input  logic         drn_valid,
  input  logic         drn_set,
  input  logic [7:0]   drn_addr,
  output logic         drn_ready,
  output logic         drn_rdata_valid,
  output logic [127:0] drn_rdata
);

  // ARITHMETIC
  function automatic logic [31:0] saturating_add(input logic [31:0] left, input logic [31:0] right);
    logic [32:0] sum;
    sum = {left[31], left} + {right[31], right};
    if (sum[32] != sum[31])
      return sum[32] ? 32'h8000_0000 : 32'h7fff_ffff;
    else
      return sum[31:0];
  endfunction

  // CLEAR
  // A clear owns both banks for 256 cycles and drops every update and drain in flight.
  logic [7:0] clear_address;
  logic       flush;

  assign flush = clear | clear_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_busy    <= 1'b0;
      clear_address <= '0;
    end else if (clear) begin
      clear_busy    <= 1'b1;
      clear_address <= '0;
    end else if (clear_busy) begin
      clear_busy    <= clear_address != 8'd255;
      clear_address <= clear_address + 8'd1;
    end
  end

  // UPDATE QUEUE
  // Two entries cover the worst arrival pattern allowed, one update a cycle and two in any
  // four cycles.
  logic         queue_load    [2];
  logic         queue_gclk    [2];
  logic         queue_set     [2];
  logic [7:0]   queue_addr    [2];
  logic [127:0] queue_data    [2];
  logic [1:0]   queue_count;
  logic         queue_write;
  logic         queue_read;
  logic         head_set;
  logic [7:0]   head_addr;
  logic [127:0] head_data;
  logic         accept;
  logic         issue;

  // After the queue an update spends one cycle with its read in flight (capture), one with the
  // old word held while the sum is formed (merge), and one writing the sum (write).
  logic         capture_valid;
  logic         capture_set;
  logic [7:0]   capture_addr;
  logic [127:0] capture_data;
  logic         merge_valid;
  logic         merge_set;
  logic [7:0]   merge_addr;
  logic [127:0] merge_data;
  logic [127:0] merge_old;
  logic         write_valid;
  logic         write_set;
  logic [7:0]   write_addr;
  logic [127:0] write_sum;

  assign accept    = upd_valid & ~flush;
  assign head_set  = queue_set[queue_read];
  assign head_addr = queue_addr[queue_read];
  assign head_data = queue_data[queue_read];
  assign issue     = (queue_count != 2'd0) & ~(write_valid & (write_set == head_set));

  for (genvar entry = 0; entry < 2; entry++) begin : g_queue
    logic         entry_set;
    logic [7:0]   entry_addr;
    logic [127:0] entry_data;

    assign queue_load[entry] = accept & (queue_write == 1'(entry));

    fxc_clock_gate u_gate (
      .clk     (clk),
      .en      (queue_load[entry]),
      .test_en (test_en),
      .gclk    (queue_gclk[entry])
    );

    always_ff @(posedge queue_gclk[entry]) begin
      entry_set  <= upd_set;
      entry_addr <= upd_addr;
      entry_data <= upd_data;
    end

    assign queue_set[entry]  = entry_set;
    assign queue_addr[entry] = entry_addr;
    assign queue_data[entry] = entry_data;
  end

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      queue_count <= '0;
      queue_write <= 1'b0;
      queue_read  <= 1'b0;
    end else begin
      queue_count <= queue_count + 2'(accept) - 2'(issue);
      queue_write <= queue_write ^ accept;
      queue_read  <= queue_read ^ issue;
    end
  end

  assign upd_busy = (queue_count != 2'd0) | capture_valid | merge_valid | write_valid;

  // DRAIN
  // The drain reads only in a cycle that the updates leave free and never takes a word that an
  // accepted update has still to write. The word is cleared in a later free cycle.
  logic         drain_pending;
  logic         drain_set;
  logic [7:0]   drain_addr;
  logic         drain_port_free;
  logic         drain_conflict;
  logic         drain_take;
  logic         drain_erase;
  logic         drain_gclk;

  assign drain_port_free = ~(write_valid & (write_set == drn_set))
                         & ~((queue_count != 2'd0) & (head_set == drn_set));
  assign drain_conflict  = ((queue_count == 2'd2) & (queue_set[~queue_read] == drn_set)
                                                   & (queue_addr[~queue_read] == drn_addr))
                         | (capture_valid & (capture_set == drn_set) & (capture_addr == drn_addr))
                         | (merge_valid & (merge_set == drn_set) & (merge_addr == drn_addr));
  assign drn_ready       = ~flush & ~drain_pending & drain_port_free & ~drain_conflict;
  assign drain_take      = drn_valid & drn_ready;
  assign drain_erase     = drain_pending & ~(write_valid & (write_set == drain_set))
                         & ~(issue & (head_set == drain_set));

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      drain_pending   <= 1'b0;
      drn_rdata_valid <= 1'b0;
    end else begin
      drain_pending   <= drain_take | (drain_pending & ~drain_erase);
      drn_rdata_valid <= drain_take;
    end
  end

  fxc_clock_gate u_gate_drain (
    .clk     (clk),
    .en      (drain_take),
    .test_en (test_en),
    .gclk    (drain_gclk)
  );

  always_ff @(posedge drain_gclk) begin
    drain_set  <= drn_set;
    drain_addr <= drn_addr;
  end

  // BANK PORTS
  logic         bank_enable [2];
  logic         bank_write  [2];
  logic [7:0]   bank_addr   [2];
  logic [127:0] bank_wdata  [2];
  logic [127:0] bank_rdata  [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic update_write;
    logic update_read;
    logic erase;
    logic drain_read;

    assign update_write = write_valid & (write_set == 1'(bank));
    assign update_read  = issue & (head_set == 1'(bank));
    assign erase        = drain_erase & (drain_set == 1'(bank));
    assign drain_read   = drain_take & (drn_set == 1'(bank));

    always_comb begin
      bank_enable[bank] = clear_busy | update_write | update_read | erase | drain_read;
      bank_write[bank]  = clear_busy | update_write | erase;
      if (clear_busy)
        bank_addr[bank] = clear_address;
      else if (update_write)
        bank_addr[bank] = write_addr;
      else if (update_read)
        bank_addr[bank] = head_addr;
      else if (erase)
        bank_addr[bank] = drain_addr;
      else
        bank_addr[bank] = drn_addr;
      bank_wdata[bank] = update_write ? write_sum : '0;
    end

    fxc_sram_1p_256x128 u_bank (
      .clk   (clk),
      .en    (bank_enable[bank]),
      .we    (bank_write[bank]),
      .addr  (bank_addr[bank]),
      .wdata (bank_wdata[bank]),
      .rdata (bank_rdata[bank])
    );
  end

  // READ-MODIFY-WRITE PIPELINE
  // The bank's read data goes straight into a register and its write data comes straight from
  // one, because synthesis does not see the macro's access and setup times and would otherwise
  // leave too little of the cycle for them. The write lands three cycles after the read. With
  // one update a cycle and two in any four cycles that is at most 7 cycles after upd_valid,
  // inside the 8 that the scheduler allows.
  logic         capture_gclk;
  logic         merge_gclk;
  logic         write_gclk;
  logic [127:0] merged;

  fxc_clock_gate u_gate_capture (
    .clk     (clk),
    .en      (issue),
    .test_en (test_en),
    .gclk    (capture_gclk)
  );

  fxc_clock_gate u_gate_merge (
    .clk     (clk),
    .en      (capture_valid),
    .test_en (test_en),
    .gclk    (merge_gclk)
  );

  fxc_clock_gate u_gate_write (
    .clk     (clk),
    .en      (merge_valid),
    .test_en (test_en),
    .gclk    (write_gclk)
  );

  always_ff @(posedge capture_gclk) begin
    capture_set  <= head_set;
    capture_addr <= head_addr;
    capture_data <= head_data;
  end

  always_ff @(posedge merge_gclk) begin
    merge_set  <= capture_set;
    merge_addr <= capture_addr;
    merge_data <= capture_data;
    merge_old  <= bank_rdata[capture_set];
  end

  always_comb begin
    for (int field = 0; field < 4; field++) begin
      merged[32*field +: 32] = saturating_add(merge_old[32*field +: 32], merge_data[32*field +: 32]);
    end
  end

  always_ff @(posedge write_gclk) begin
    write_set  <= merge_set;
    write_addr <= merge_addr;
    write_sum  <= merged;
  end

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      capture_valid <= 1'b0;
      merge_valid   <= 1'b0;
      write_valid   <= 1'b0;
    end else begin
      capture_valid <= issue;
      merge_valid   <= capture_valid;
      write_valid   <= merge_valid;
    end
  end

  // DRAIN DATA
  // The word comes straight from the bank in the cycle after the read. drain_set still selects
  // the right bank then, because no request is taken while a word waits to be cleared.
  assign drn_rdata = bank_rdata[drain_set];

endmodule
