module scaler_tb;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         in_valid = 1'b0;
  logic [127:0] in_data = '0;
  logic [4:0]   offset = '0;
  logic         out_valid;
  logic [127:0] out_data;

  fxc_scaler dut (
    .clk       (clk),
    .rst       (rst),
    .test_en   (1'b0),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .offset    (offset),
    .out_valid (out_valid),
    .out_data  (out_data)
  );

  always #0.5 clk = ~clk;

  logic [263:0] cases [65536];
  logic [31:0]  total [1];
  string        path;
  int           count;
  int           errors;
  int           sent;
  int           checked;
  logic         expect_valid;
  logic [127:0] expect_data;

  // CHECK
  always @(posedge clk) begin
    if (!rst) begin
      if (out_valid !== expect_valid) begin
        errors++;
        $display("ERROR cycle %0t: out_valid %b, expected %b", $time, out_valid, expect_valid);
      end else if (expect_valid && out_data !== expect_data) begin
        errors++;
        if (errors < 10)
          $display("ERROR case %0d: out %h, expected %h", checked, out_data, expect_data);
      end
      if (expect_valid)
        checked++;
    end
  end

  // STIMULUS
  initial begin
    if (!$value$plusargs("vectors=%s", path))
      path = "build/rtl-datapath/unit/vectors";
    $readmemh({path, "/scaler.hex"}, cases);
    $readmemh({path, "/scaler.count"}, total);
    count = total[0];
    if (count == 0)
      $fatal(1, "no scaler vectors in %s", path);

    errors = 0;
    sent = 0;
    checked = 0;
    expect_valid = 1'b0;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    while (sent < count) begin
      @(negedge clk);
      expect_valid = in_valid;
      expect_data  = cases[sent == 0 ? 0 : sent - 1][127:0];
      in_valid = ($urandom_range(0, 3) != 0);
      if (in_valid) begin
        offset  = cases[sent][260:256];
        in_data = cases[sent][255:128];
        sent++;
      end else begin
        in_data = {4{$urandom()}};
      end
    end
    @(negedge clk);
    expect_valid = in_valid;
    expect_data  = cases[sent - 1][127:0];
    in_valid = 1'b0;
    @(negedge clk);
    expect_valid = 1'b0;
    @(negedge clk);

    if (errors == 0 && checked == count)
      $display("PASS scaler: %0d cases", checked);
    else
      $fatal(1, "FAIL scaler: %0d errors, %0d of %0d cases checked", errors, checked, count);
    $finish;
  end

endmodule
