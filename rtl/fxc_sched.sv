// Burst queue and pass sequencer that feeds the staging reads, lanes and bank updates.
module fxc_sched
  import fxc_pkg::*;
#(
  parameter int LANES = 6
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            test_en,

  // QUEUE
  input  logic            queue_push,
  input  logic            queue_buffer,
  input  logic [1:0][4:0] record_entry,
  input  logic [1:0]      record_zoom,
  input  logic [1:0]      record_set,
  input  logic [1:0]      record_spectra,

  // FFT
  input  logic            fft_done,
  input  logic            fft_done_set,

  // STAGING READ
  output logic            read_enable,
  output logic [5:0]      read_addr,

  // OPERANDS AND LANES
  output logic            operand_load,
  output logic            op_valid,
  output logic            op_zoom,
  output logic            op_first,
  output logic            op_last,
  output logic [2:0]      op_pass,

  // BANK UPDATES
  output logic            upd_valid,
  output logic            upd_set,
  output logic [7:0]      upd_addr,

  // RELEASES
  output logic            buffer_release,
  output logic            buffer_release_id,
  output logic            spectra_release,
  output logic            spectra_release_set,

  // PENDING TAIL
  output logic            tail_valid,
  output logic [4:0]      tail_entry,
  output logic            tail_zoom,
  output logic            tail_set
);

  localparam int PASSES = passes(LANES);
  localparam int ZOOM_BASE = ENTRIES * PASSES;
  localparam int UPDATE_DELAY = LANE_LATENCY + 2;
  // Last raw read to the last write landing: one more read for a zoomed burst, the update delay
  // and the 8 cycles that a bank takes at most to write an update.
  localparam int TAIL_CYCLES = 1 + UPDATE_DELAY + 8 + 1;

  logic [1:0]                   queue_valid;
  logic [1:0]                   queue_id;
  logic [1:0]                   shift_valid;
  logic                         shift_id;
  logic [1:0]                   spectra_ready;
  logic                         head_zoom;
  logic                         head_spectra;
  logic                         start;
  logic                         finish;
  logic                         running;
  logic [5:0]                   step;
  logic [2:0]                   pass;
  logic                         step_last;
  logic                         pass_last;
  logic                         run_clk;
  logic                         run_buffer;
  logic [4:0]                   run_entry;
  logic                         run_zoom;
  logic                         run_set;
  logic                         run_spectra;
  logic [3:0]                   beat;
  logic [3:0]                   bin;
  logic                         coarse_read;
  logic                         zoom_read;
  logic                         first_read;
  logic                         last_read;
  logic                         update_now;
  logic [7:0]                   update_addr;
  logic                         read_zoom;
  logic                         read_first;
  logic                         read_last;
  logic [2:0]                   read_pass;
  logic [UPDATE_DELAY-1:0]      delay_valid;
  logic [UPDATE_DELAY-1:0]      delay_set;
  logic [UPDATE_DELAY-1:0][7:0] delay_addr;
  logic [4:0]                   tail_count;
  logic                         tail_clk;

  // BURST QUEUE
  // At most two bursts hold raw buffers, so two places always suffice.
  assign shift_valid = start ? {1'b0, queue_valid[1]} : queue_valid;
  assign shift_id = start ? queue_id[1] : queue_id[0];

  always_ff @(posedge clk) begin
    if (rst) queue_valid <= 2'b00;
    else     queue_valid <= shift_valid | {queue_push && shift_valid[0], queue_push && !shift_valid[0]};
  end

  always_ff @(posedge clk) begin
    queue_id[0] <= queue_push && !shift_valid[0] ? queue_buffer : shift_id;
    queue_id[1] <= queue_push && shift_valid[0] ? queue_buffer : queue_id[1];
  end

  // SPECTRA READY
  always_ff @(posedge clk) begin
    if (rst) begin
      spectra_ready <= 2'b00;
    end else begin
      spectra_ready <= spectra_ready
                       & ~{spectra_release && spectra_release_set, spectra_release && !spectra_release_set}
                       | {fft_done && fft_done_set, fft_done && !fft_done_set};
    end
  end

  // START
  // The next burst starts in the cycle after the last read of the one before, so the lanes never idle
  // between back-to-back bursts.
  assign head_zoom = record_zoom[queue_id[0]];
  assign head_spectra = record_spectra[queue_id[0]];
  assign step_last = run_zoom ? step == 6'd33 : step == 6'd15;
  assign pass_last = pass == 3'(PASSES - 1);
  assign finish = running && step_last && pass_last;
  assign start = queue_valid[0] && (!head_zoom || spectra_ready[head_spectra]) && (!running || finish);

  fxc_clock_gate u_run_gate (
    .clk     (clk),
    .en      (start),
    .test_en (test_en),
    .gclk    (run_clk)
  );

  always_ff @(posedge run_clk) begin
    run_buffer <= queue_id[0];
    run_entry <= record_entry[queue_id[0]];
    run_zoom <= head_zoom;
    run_set <= record_set[queue_id[0]];
    run_spectra <= head_spectra;
  end

  // PASS SEQUENCER
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      step <= '0;
      pass <= '0;
    end else if (start) begin
      running <= 1'b1;
      step <= '0;
      pass <= '0;
    end else if (running) begin
      running <= !finish;
      step <= step_last ? '0 : step + 6'd1;
      pass <= step_last ? pass + 3'd1 : pass;
    end
  end

  // STAGING READS
  // A zoomed slot reads raw beats in even steps and spectra bins in odd steps. Steps 32 and 33 are
  // idle, which leaves the banks their average of one update every two cycles.
  assign beat = run_zoom ? step[4:1] : step[3:0];
  assign bin = step[4:1];
  assign coarse_read = running && (!run_zoom || !step[0] && !step[5]);
  assign zoom_read = running && run_zoom && step[0] && !step[5];
  assign first_read = coarse_read && beat == 4'd0;
  assign last_read = coarse_read && beat == 4'(BEATS - 1);

  assign read_enable = coarse_read || zoom_read;
  assign read_addr = zoom_read ? {1'b1, run_spectra, bin} : {1'b0, run_buffer, beat};

  assign buffer_release = last_read && pass_last;
  assign buffer_release_id = run_buffer;
  assign spectra_release = zoom_read && bin == 4'(BINS - 1) && pass_last;
  assign spectra_release_set = run_spectra;

  // LANE CONTROLS
  always_ff @(posedge clk) begin
    if (rst) begin
      operand_load <= 1'b0;
      op_valid <= 1'b0;
    end else begin
      operand_load <= read_enable;
      op_valid <= operand_load;
    end
  end

  always_ff @(posedge clk) begin
    read_zoom <= zoom_read;
    read_first <= first_read;
    read_last <= last_read;
    read_pass <= pass;
    op_zoom <= read_zoom;
    op_first <= read_first;
    op_last <= read_last;
    op_pass <= read_pass;
  end

  // BANK UPDATES
  // Each lane result reaches the banks with the address and set of the read that started it.
  assign update_now = last_read || zoom_read;
  assign update_addr = zoom_read ? 8'(ZOOM_BASE) + 8'(bin) * 8'(PASSES) + 8'(pass)
                                 : 8'(run_entry) * 8'(PASSES) + 8'(pass);

  always_ff @(posedge clk) begin
    if (rst) delay_valid <= '0;
    else     delay_valid <= {delay_valid[UPDATE_DELAY-2:0], update_now};
  end

  always_ff @(posedge clk) begin
    delay_set <= {delay_set[UPDATE_DELAY-2:0], run_set};
    delay_addr <= {delay_addr[UPDATE_DELAY-2:0], update_addr};
  end

  assign upd_valid = delay_valid[UPDATE_DELAY-1];
  assign upd_set = delay_set[UPDATE_DELAY-1];
  assign upd_addr = delay_addr[UPDATE_DELAY-1];

  // PENDING TAIL
  // After its raw buffer is released a burst stays pending for the drain until its last bank
  // write has landed.
  always_ff @(posedge clk) begin
    if (rst)                 tail_count <= '0;
    else if (buffer_release) tail_count <= 5'(TAIL_CYCLES);
    else if (tail_valid)     tail_count <= tail_count - 5'd1;
  end

  assign tail_valid = tail_count != 5'd0;

  fxc_clock_gate u_tail_gate (
    .clk     (clk),
    .en      (buffer_release),
    .test_en (test_en),
    .gclk    (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail_entry <= run_entry;
    tail_zoom <= run_zoom;
    tail_set <= run_set;
  end

endmodule
