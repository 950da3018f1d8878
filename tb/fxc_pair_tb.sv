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

  task automatic run_action(input int code, input logic [31:0] argument);
    fail($sformatf("action %0d has no sequence in this bench", code));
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
      "pair_workload", "soft_clear_pair": run_case(test_name);
      default: begin
        fail("unknown test");
        finish_bench();
      end
    endcase
    end_checks();
  end

endmodule
