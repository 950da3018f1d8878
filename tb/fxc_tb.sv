`timescale 1ns/1ps

module fxc_tb;

  localparam int PORTS = 1;
  localparam int LATENCY = 3;
  localparam logic [3:0] OWN = 4'b1000;  // the copy runs as instance 3

  `include "fxc_tb_common.svh"

  // DESIGN
  logic [8:0] scan_out;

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
    .apb_psel         (apb_psel[0]),
    .apb_penable      (apb_penable[0]),
    .apb_pwrite       (apb_pwrite[0]),
    .apb_paddr        (apb_paddr[0]),
    .apb_pwdata       (apb_pwdata[0]),
    .apb_prdata       (apb_prdata[0]),
    .apb_pready       (apb_pready[0]),
    .apb_pslverr      (apb_pslverr[0]),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          (9'd0),
    .scan_out         (scan_out)
  );

  // RESET SEQUENCES
  task automatic read_reset_value(input logic [11:0] addr, input logic [31:0] want,
                                  input logic [31:0] other);
    logic [31:0] rdata;
    bit err;
    int waits;
    apb_transfer(0, 1'b0, addr, '0, rdata, err, waits);
    if (err || (rdata !== want && rdata !== other))
      fail($sformatf("after core reset address %h reads %h (PSLVERR %0d), expected %h", addr, rdata,
                     err, want));
  endtask

  // With bit 0 of the argument set, INSTANCE (bits 9:8) and CTRL.enable are written while the
  // banks are still being cleared, so that the script can place a boundary at the clear's end.
  task automatic core_reset_sequence(input logic [31:0] argument);
    logic [31:0] rdata;
    bit err;
    int waits;
    bit early = argument[0];
    logic [31:0] ctrl_value = {31'd0, early};
    logic [31:0] instance_value = early ? {30'd0, argument[9:8]} : '0;
    wait_apb_idle(0);
    apb_hold[0] = 1'b1;

    // core reset falls in the setup cycle of a write
    fork
      apb_transfer(0, 1'b1, REG_TABLE + 12'd20, 32'h0001_05AB, rdata, err, waits);
      begin
        @(posedge apb_clk);
        #3.0;
        core_rst_n = 1'b0;
      end
    join
    if (!err || waits > 4)
      fail($sformatf("write cut by core reset: PSLVERR %0d in access cycle %0d", err, waits));

    // a transfer in core reset ends in its first access cycle with PSLVERR
    repeat (3)
      @(posedge apb_clk);
    apb_transfer(0, 1'b0, REG_ID, '0, rdata, err, waits);
    if (!err || waits != 1)
      fail($sformatf("read in core reset: PSLVERR %0d in access cycle %0d", err, waits));
    repeat (4)
      @(posedge apb_clk);

    // release; the monitors hold the stream and chain to cycles n + 2 and n + 3
    core_step();
    core_rst_n = 1'b1;
    @(posedge apb_clk);
    if (early) begin
      apb_transfer(0, 1'b0, REG_STATUS, '0, rdata, err, waits);
      if (err || rdata[0] !== 1'b1)
        fail($sformatf("STATUS set up 2 apb_clk cycles after core reset: %h, PSLVERR %0d", rdata, err));
      apb_transfer(0, 1'b1, REG_INSTANCE, instance_value, rdata, err, waits);
      if (err)
        fail("INSTANCE write in the clear after core reset ended with PSLVERR");
      apb_transfer(0, 1'b1, REG_CTRL, ctrl_value, rdata, err, waits);
      if (err)
        fail("CTRL write in the clear after core reset ended with PSLVERR");
      $display("CHECK enabled as instance %0d, %0d cycles after core reset", instance_value,
               cycle - release_cycle);
      reset_configured = 1'b1;
    end
    apb_transfer(0, 1'b0, REG_ID, '0, rdata, err, waits);
    if (err || rdata !== ID_VALUE)
      fail($sformatf("ID read after core reset: %h, PSLVERR %0d", rdata, err));
    $display("CHECK core_rst_n rose in cycle %0d, traffic in cycles n + 1 to n + 3: %b", release_cycle,
             release_traffic);
    if (release_traffic != 3'b111)
      fail("no stream or chain traffic in the first cycles after core reset");
    if (!early) begin
      apb_transfer(0, 1'b0, REG_STATUS, '0, rdata, err, waits);
      if (err || rdata[0] !== 1'b1)
        fail($sformatf("STATUS %h right after core reset, clearing expected", rdata));
    end
    read_reset_value(REG_CTRL, ctrl_value, ctrl_value);
    read_reset_value(REG_INSTANCE, instance_value, instance_value);
    read_reset_value(REG_ZOOM, 0, 0);
    read_reset_value(REG_DROPS, 0, 0);
    read_reset_value(REG_TABLE, 0, 0);
    // the cut write may or may not have landed before the reset
    read_reset_value(REG_TABLE + 12'd20, 0, 32'h0001_05AB);
    apb_hold[0] = 1'b0;
  endtask

  task automatic apb_reset_sequence(input logic [31:0] old_entry);
    logic [31:0] rdata;
    bit err;
    int waits;
    logic [31:0] new_entry = 32'h0001_0E5A;
    wait_apb_idle(0);
    apb_hold[0] = 1'b1;

    // APB reset in the first access cycle of a shadow write
    apb_step();
    apb_psel[0] = 1'b1;
    apb_penable[0] = 1'b0;
    apb_pwrite[0] = 1'b1;
    apb_paddr[0] = REG_TABLE + 12'd28;
    apb_pwdata[0] = new_entry;
    apb_step();
    apb_penable[0] = 1'b1;
    #1.0;
    apb_rst_n = 1'b0;
    repeat (6)
      apb_step();
    apb_psel[0] = 1'b0;
    apb_penable[0] = 1'b0;

    // a transfer offered in APB reset is never answered
    apb_step();
    apb_psel[0] = 1'b1;
    apb_pwrite[0] = 1'b0;
    apb_paddr[0] = REG_ID;
    apb_step();
    apb_penable[0] = 1'b1;
    repeat (3)
      apb_step();
    apb_psel[0] = 1'b0;
    apb_penable[0] = 1'b0;

    // release, then a transfer set up in cycle m + 2
    apb_step();
    apb_rst_n = 1'b1;
    @(posedge apb_clk);
    apb_transfer(0, 1'b0, REG_CTRL, '0, rdata, err, waits);
    if (err || rdata !== 32'h1)
      fail($sformatf("CTRL after APB reset reads %h (PSLVERR %0d), expected 1", rdata, err));
    apb_transfer(0, 1'b0, REG_TABLE + 12'd28, '0, rdata, err, waits);
    if (err || (rdata !== old_entry && rdata !== new_entry))
      fail($sformatf("TABLE[7] after APB reset reads %h, expected %h or %h", rdata, old_entry,
                     new_entry));
    apb_transfer(0, 1'b1, REG_TABLE + 12'd28, old_entry, rdata, err, waits);
    apb_hold[0] = 1'b0;
  endtask

  task automatic run_action(input int code, input logic [31:0] argument);
    action_busy = 1'b1;
    case (code)
      1: core_reset_sequence(argument);
      2: apb_reset_sequence(argument);
      default: fail($sformatf("unknown action %0d", code));
    endcase
    action_busy = 1'b0;
  endtask

  // RUNS
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 20;
    $display("RUN fxc_tb test=%s period_ns=%0.3f", test_name, period_ns);
    power_up();
    case (test_name)
      "workload", "coarse_rate", "zoom_rate", "core_reset", "apb_reset", "soft_clear",
      "backpressure", "malformed", "config", "boundaries":
        run_case(test_name);
      "numerics": begin
        run_case("scaler");
        run_case("tone");
        run_case("numerics");
      end
      default: begin
        fail("unknown test");
        finish_bench();
      end
    endcase
    end_checks();
  end

endmodule
