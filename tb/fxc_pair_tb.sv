`timescale 1ns/1ps

module fxc_pair_tb;

  localparam int PORTS = 2;              // 0 is u_west, 1 is u_east
  localparam int LATENCY = 6;
  localparam logic [3:0] OWN = 4'b1100;  // u_west runs as instance 2, u_east as 3

  `include "fxc_tb_common.svh"

  // DESIGN
  logic [8:0] scan_out;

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
    .chain_in_valid   (chain_in_valid),
    .chain_in_tag     (chain_in_tag),
    .chain_in_data    (chain_in_data),
    .chain_in_ready   (chain_in_ready),
    .chain_out_valid  (chain_out_valid),
    .chain_out_tag    (chain_out_tag),
    .chain_out_data   (chain_out_data),
    .chain_out_ready  (chain_out_ready),
    .apb_west_psel    (apb_psel[0]),
    .apb_west_penable (apb_penable[0]),
    .apb_west_pwrite  (apb_pwrite[0]),
    .apb_west_paddr   (apb_paddr[0]),
    .apb_west_pwdata  (apb_pwdata[0]),
    .apb_west_prdata  (apb_prdata[0]),
    .apb_west_pready  (apb_pready[0]),
    .apb_west_pslverr (apb_pslverr[0]),
    .apb_east_psel    (apb_psel[1]),
    .apb_east_penable (apb_penable[1]),
    .apb_east_pwrite  (apb_pwrite[1]),
    .apb_east_paddr   (apb_paddr[1]),
    .apb_east_pwdata  (apb_pwdata[1]),
    .apb_east_prdata  (apb_prdata[1]),
    .apb_east_pready  (apb_pready[1]),
    .apb_east_pslverr (apb_pslverr[1]),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          (9'd0),
    .scan_out         (scan_out)
  );

  // RESET SEQUENCES
  // Each step runs on both ports at once, so that both bridges see the same cycles.
  logic [31:0] rdata [PORTS];
  bit          err [PORTS];
  int          waits [PORTS];

  task automatic both(input bit write, input logic [11:0] addr, input logic [31:0] west_data,
                      input logic [31:0] east_data);
    fork
      apb_transfer(0, write, addr, west_data, rdata[0], err[0], waits[0]);
      apb_transfer(1, write, addr, east_data, rdata[1], err[1], waits[1]);
    join
  endtask

  task automatic expect_both(input logic [11:0] addr, input logic [31:0] want, input string when);
    both(1'b0, addr, '0, '0);
    for (int p = 0; p < PORTS; p++)
      if (err[p] || rdata[p] !== want)
        fail($sformatf("APB %0d %s: address %h reads %h (PSLVERR %0d), expected %h", p, when, addr,
                       rdata[p], err[p], want));
  endtask

  task automatic hold_both();
    for (int p = 0; p < PORTS; p++) begin
      wait_apb_idle(p);
      apb_hold[p] = 1'b1;
    end
  endtask

  // With bit 0 of the argument set, INSTANCE (bits 9:8 for u_west, 11:10 for u_east) and
  // CTRL.enable are written while the banks are still being cleared, so that the script can place
  // a boundary at the clear's end.
  task automatic core_reset_sequence(input logic [31:0] argument);
    logic [31:0] cut [PORTS];
    bit early = argument[0];
    logic [31:0] ctrl_value = {31'd0, early};
    logic [31:0] instance_value [PORTS];
    instance_value[0] = early ? {30'd0, argument[9:8]} : '0;
    instance_value[1] = early ? {30'd0, argument[11:10]} : '0;
    hold_both();

    // the last read of each core is not ID, so that a stale answer would show
    both(1'b0, REG_CTRL, '0, '0);

    // core reset falls in the setup cycle of a write on both ports
    cut[0] = 32'h0001_05AB;
    cut[1] = 32'h0001_06CD;
    fork
      both(1'b1, REG_TABLE + 12'd20, cut[0], cut[1]);
      begin
        @(posedge apb_clk);
        #3.0;
        core_rst_n = 1'b0;
      end
    join
    for (int p = 0; p < PORTS; p++)
      if (!err[p] || waits[p] > 4)
        fail($sformatf("APB %0d: write cut by core reset, PSLVERR %0d in access cycle %0d", p, err[p],
                       waits[p]));

    // a transfer in core reset ends in its first access cycle with PSLVERR
    repeat (3)
      @(posedge apb_clk);
    both(1'b0, REG_ID, '0, '0);
    for (int p = 0; p < PORTS; p++)
      if (!err[p] || waits[p] != 1)
        fail($sformatf("APB %0d: read in core reset, PSLVERR %0d in access cycle %0d", p, err[p],
                       waits[p]));
    repeat (4)
      @(posedge apb_clk);

    // release one apb_clk cycle ahead of a setup cycle
    // That read may be refused, but its answer must not end the next transfer.
    @(posedge apb_clk);
    core_step();
    core_rst_n = 1'b1;
    if (early) begin
      both(1'b0, REG_STATUS, '0, '0);
      for (int p = 0; p < PORTS; p++)
        if (!err[p] && rdata[p] !== 32'h1)
          fail($sformatf("APB %0d: STATUS read at core reset release gives %h", p, rdata[p]));
      both(1'b1, REG_INSTANCE, instance_value[0], instance_value[1]);
      for (int p = 0; p < PORTS; p++)
        if (err[p])
          fail($sformatf("APB %0d: INSTANCE write in the clear after core reset ended with PSLVERR", p));
      both(1'b1, REG_CTRL, ctrl_value, ctrl_value);
      for (int p = 0; p < PORTS; p++)
        if (err[p])
          fail($sformatf("APB %0d: CTRL write in the clear after core reset ended with PSLVERR", p));
      $display("CHECK enabled as instances %0d and %0d, %0d cycles after core reset", instance_value[0],
               instance_value[1], cycle - release_cycle);
      reset_configured = 1'b1;
    end else begin
      both(1'b0, REG_DROPS, '0, '0);
      for (int p = 0; p < PORTS; p++)
        if (!err[p] && rdata[p] !== 0)
          fail($sformatf("APB %0d: DROPS read at core reset release gives %h", p, rdata[p]));
    end
    expect_both(REG_ID, ID_VALUE, "after core reset");
    $display("CHECK core_rst_n rose in cycle %0d, traffic in cycles n + 1 to n + 3: %b", release_cycle,
             release_traffic);
    if (release_traffic != 3'b111)
      fail("no stream or chain traffic in the first cycles after core reset");

    if (!early) begin
      both(1'b0, REG_STATUS, '0, '0);
      for (int p = 0; p < PORTS; p++)
        if (err[p] || rdata[p][0] !== 1'b1)
          fail($sformatf("APB %0d: STATUS %h right after core reset, clearing expected", p, rdata[p]));
    end
    expect_both(REG_CTRL, ctrl_value, "after core reset");
    both(1'b0, REG_INSTANCE, '0, '0);
    for (int p = 0; p < PORTS; p++)
      if (err[p] || rdata[p] !== instance_value[p])
        fail($sformatf("APB %0d: INSTANCE after core reset reads %h, expected %h", p, rdata[p],
                       instance_value[p]));
    expect_both(REG_ZOOM, 0, "after core reset");
    expect_both(REG_TABLE, 0, "after core reset");

    // the cut write may or may not have landed before the reset
    both(1'b0, REG_TABLE + 12'd20, '0, '0);
    for (int p = 0; p < PORTS; p++)
      if (err[p] || rdata[p] !== 0 && rdata[p] !== cut[p])
        fail($sformatf("APB %0d: TABLE[5] after core reset reads %h", p, rdata[p]));
    for (int p = 0; p < PORTS; p++)
      apb_hold[p] = 1'b0;
  endtask

  task automatic apb_reset_sequence();
    logic [31:0] ctrl [PORTS];
    logic [31:0] entry [PORTS];
    logic [31:0] next_entry [PORTS];
    hold_both();

    // registers before the reset
    both(1'b0, REG_CTRL, '0, '0);
    ctrl = rdata;
    both(1'b0, REG_TABLE + 12'd28, '0, '0);
    entry = rdata;

    // APB reset in the first access cycle of a shadow write
    apb_step();
    for (int p = 0; p < PORTS; p++) begin
      next_entry[p] = entry[p] ^ 32'h0000_1F5A;
      apb_psel[p] = 1'b1;
      apb_penable[p] = 1'b0;
      apb_pwrite[p] = 1'b1;
      apb_paddr[p] = REG_TABLE + 12'd28;
      apb_pwdata[p] = next_entry[p];
    end
    apb_step();
    for (int p = 0; p < PORTS; p++)
      apb_penable[p] = 1'b1;
    #1.0;
    apb_rst_n = 1'b0;
    repeat (6)
      apb_step();
    for (int p = 0; p < PORTS; p++) begin
      apb_psel[p] = 1'b0;
      apb_penable[p] = 1'b0;
    end

    // a transfer offered in APB reset is never answered
    apb_step();
    for (int p = 0; p < PORTS; p++) begin
      apb_psel[p] = 1'b1;
      apb_pwrite[p] = 1'b0;
      apb_paddr[p] = REG_ID;
    end
    apb_step();
    for (int p = 0; p < PORTS; p++)
      apb_penable[p] = 1'b1;
    repeat (3)
      apb_step();
    for (int p = 0; p < PORTS; p++) begin
      apb_psel[p] = 1'b0;
      apb_penable[p] = 1'b0;
    end

    // release, then transfers set up in cycle m + 2
    apb_step();
    apb_rst_n = 1'b1;
    @(posedge apb_clk);
    both(1'b0, REG_CTRL, '0, '0);
    for (int p = 0; p < PORTS; p++)
      if (err[p] || rdata[p] !== ctrl[p])
        fail($sformatf("APB %0d: CTRL after APB reset reads %h (PSLVERR %0d), expected %h", p,
                       rdata[p], err[p], ctrl[p]));
    both(1'b0, REG_TABLE + 12'd28, '0, '0);
    for (int p = 0; p < PORTS; p++)
      if (err[p] || rdata[p] !== entry[p] && rdata[p] !== next_entry[p])
        fail($sformatf("APB %0d: TABLE[7] after APB reset reads %h, expected %h or %h", p, rdata[p],
                       entry[p], next_entry[p]));
    both(1'b1, REG_TABLE + 12'd28, entry[0], entry[1]);
    expect_both(REG_ID, ID_VALUE, "after APB reset");
    for (int p = 0; p < PORTS; p++)
      apb_hold[p] = 1'b0;
  endtask

  task automatic run_action(input int code, input logic [31:0] argument);
    action_busy = 1'b1;
    case (code)
      1: core_reset_sequence(argument);
      2: apb_reset_sequence();
      default: fail($sformatf("unknown action %0d", code));
    endcase
    action_busy = 1'b0;
  endtask

  // RUNS
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "pair_workload";
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 20;
    $display("RUN fxc_pair_tb test=%s period_ns=%0.3f", test_name, period_ns);
    power_up();
    case (test_name)
      "pair_workload", "soft_clear_pair", "pair_zoom", "pair_core_reset", "pair_apb_reset",
      "pair_config", "pair_boundaries", "pair_backpressure", "pair_malformed":
        run_case(test_name);
      "pair_numerics": begin
        run_case("pair_scaler");
        run_case("pair_tone");
        run_case("pair_numerics");
      end
      default: begin
        fail("unknown test");
        finish_bench();
      end
    endcase
    end_checks();
  end

endmodule
