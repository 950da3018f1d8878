module lane_tb;

  localparam int SETS = 14;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic [127:0] operand = '0;
  logic         op_valid = 1'b0;
  logic         op_zoom = 1'b0;
  logic         op_first = 1'b0;
  logic         op_last = 1'b0;
  logic [2:0]   pass = '0;
  logic         out_valid [SETS];
  logic [63:0]  out_data  [SETS];

  always #0.5 clk = ~clk;

  // LANES
  for (genvar lane = 0; lane < 6; lane++) begin : g_six
    fxc_lane #(.LANE(lane), .LANES(6)) dut (
      .clk       (clk),
      .rst       (rst),
      .test_en   (1'b0),
      .operand   (operand),
      .op_valid  (op_valid),
      .op_zoom   (op_zoom),
      .op_first  (op_first),
      .op_last   (op_last),
      .pass      (pass),
      .out_valid (out_valid[lane]),
      .out_data  (out_data[lane])
    );
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_eight
    fxc_lane #(.LANE(lane), .LANES(8)) dut (
      .clk       (clk),
      .rst       (rst),
      .test_en   (1'b0),
      .operand   (operand),
      .op_valid  (op_valid),
      .op_zoom   (op_zoom),
      .op_first  (op_first),
      .op_last   (op_last),
      .pass      (pass),
      .out_valid (out_valid[6 + lane]),
      .out_data  (out_data[6 + lane])
    );
  end

  // VECTORS
  logic [134:0] stimulus [16384];
  logic [95:0]  events   [SETS][4096];
  logic [31:0]  total    [SETS][1];
  logic [31:0]  cycles   [1];
  int           next     [SETS];
  string        path;
  int           cycle;
  int           errors;

  function automatic string set_name(input int index);
    return index < 6 ? $sformatf("lane_6_%0d", index) : $sformatf("lane_8_%0d", index - 6);
  endfunction

  // CHECK
  always @(posedge clk) begin
    if (!rst) begin
      for (int index = 0; index < SETS; index++) begin
        if (out_valid[index]) begin
          if (next[index] >= total[index][0] || events[index][next[index]][95:64] != cycle) begin
            errors++;
            if (errors < 10)
              $display("ERROR %s: unexpected output in cycle %0d", set_name(index), cycle);
          end else if (out_data[index] !== events[index][next[index]][63:0]) begin
            errors++;
            if (errors < 10)
              $display("ERROR %s cycle %0d: %h, expected %h", set_name(index), cycle,
                       out_data[index], events[index][next[index]][63:0]);
          end
          next[index]++;
        end
      end
      cycle++;
    end
  end

  // STIMULUS
  initial begin
    int count;
    int outputs;
    if (!$value$plusargs("vectors=%s", path))
      path = "build/rtl-datapath/unit/vectors";
    $readmemh({path, "/lane_stimulus.hex"}, stimulus);
    $readmemh({path, "/lane_stimulus.count"}, cycles);
    for (int index = 0; index < SETS; index++) begin
      $readmemh({path, "/", set_name(index), ".hex"}, events[index]);
      $readmemh({path, "/", set_name(index), ".count"}, total[index]);
      next[index] = 0;
    end
    count = cycles[0];
    if (count == 0)
      $fatal(1, "no lane vectors in %s", path);

    errors = 0;
    cycle = 0;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    for (int index = 0; index < count; index++) begin
      {op_valid, op_zoom, op_first, op_last, pass, operand} = stimulus[index];
      @(negedge clk);
    end

    outputs = 0;
    for (int index = 0; index < SETS; index++) begin
      outputs += next[index];
      if (next[index] != total[index][0]) begin
        errors++;
        $display("ERROR %s: %0d outputs, expected %0d", set_name(index), next[index], total[index][0]);
      end
    end
    if (errors == 0)
      $display("PASS lane: %0d cycles, %0d outputs over %0d lanes", count, outputs, SETS);
    else
      $fatal(1, "FAIL lane: %0d errors", errors);
    $finish;
  end

endmodule
