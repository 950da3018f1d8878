module wrappers_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   errors = 0;
  int   corrupt;

  always #0.5 clk = ~clk;

  task automatic expect_equal(input string what, input logic [127:0] seen, input logic [127:0] wanted);
    if (seen !== wanted) begin
      errors++;
      $display("ERROR %s: %h, expected %h", what, seen, wanted);
    end
  endtask

  // RESET SYNCHRONIZER
  logic rst_n_in = 1'b0;
  logic scan_mode = 1'b0;
  logic rst_n_out;

  fxc_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n_in),
    .scan_mode (scan_mode),
    .rst_n_out (rst_n_out)
  );

  // SYNCHRONIZER
  logic [2:0] sync_d = '0;
  logic [2:0] sync_q;

  fxc_sync #(.WIDTH(3)) u_sync (
    .clk (clk),
    .rst (rst),
    .d   (sync_d),
    .q   (sync_q)
  );

  // OPERAND REGISTER
  logic         load = 1'b0;
  logic [127:0] operand_d = '0;
  logic [127:0] operand_q;

  fxc_operand u_operand (
    .clk     (clk),
    .test_en (1'b0),
    .load    (load),
    .d       (operand_d),
    .q       (operand_q)
  );

  // STAGING MEMORY
  logic        rd_en = 1'b0;
  logic [5:0]  rd_addr = '0;
  logic [63:0] rd_data;
  logic        wr_en = 1'b0;
  logic [5:0]  wr_addr = '0;
  logic [63:0] wr_data = '0;
  logic [63:0] wr_mask = '0;
  logic [63:0] image [64];

  fxc_sram_2p_64x64 u_staging (
    .clk     (clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .wr_mask (wr_mask)
  );

  initial begin
    if (!$value$plusargs("corrupt=%d", corrupt))
      corrupt = 0;

    // Reset assertion is immediate, release takes two edges, scan mode passes the input.
    #0.2;
    expect_equal("rst_n_out in reset", 128'(rst_n_out), 0);
    @(negedge clk);
    rst_n_in = 1'b1;
    @(posedge clk);
    #0.1 expect_equal("rst_n_out after one edge", 128'(rst_n_out), 0);
    @(posedge clk);
    #0.1 expect_equal("rst_n_out after two edges", 128'(rst_n_out), 1);
    #0.2 rst_n_in = 1'b0;
    #0.01 expect_equal("rst_n_out asynchronous assertion", 128'(rst_n_out), 0);
    scan_mode = 1'b1;
    #0.1 rst_n_in = 1'b1;
    #0.01 expect_equal("rst_n_out scan bypass", 128'(rst_n_out), 1);
    scan_mode = 1'b0;
    #0.01 expect_equal("rst_n_out after scan", 128'(rst_n_out), 0);

    // Synchronizer: two cycles of delay, reset clears both stages.
    @(negedge clk);
    rst = 1'b0;
    sync_d = 3'b101;
    @(negedge clk);
    expect_equal("sync after one cycle", 128'(sync_q), 0);
    @(negedge clk);
    expect_equal("sync after two cycles", 128'(sync_q), 128'(3'b101));
    rst = 1'b1;
    @(negedge clk);
    expect_equal("sync in reset", 128'(sync_q), 0);
    rst = 1'b0;
    @(negedge clk);
    expect_equal("sync first stage cleared", 128'(sync_q), 0);

    // Operand register holds without load.
    operand_d = {4{32'hdead_beef}};
    load = 1'b1;
    @(negedge clk);
    load = 1'b0;
    operand_d = '1;
    @(negedge clk);
    expect_equal("operand hold", operand_q, {4{32'hdead_beef}} ^ 128'(corrupt != 0));

    // Staging: masked writes, read data the cycle after the read.
    for (int word = 0; word < 64; word++) begin
      wr_en = 1'b1;
      wr_addr = 6'(word);
      wr_data = {$urandom(), $urandom()};
      wr_mask = '1;
      image[word] = wr_data;
      @(negedge clk);
    end
    for (int step = 0; step < 2000; step++) begin
      wr_en   = 1'($urandom_range(0, 1));
      wr_addr = 6'($urandom());
      wr_data = {$urandom(), $urandom()};
      wr_mask = 64'hffff << (16 * $urandom_range(0, 3));
      rd_en   = 1'b1;
      rd_addr = 6'($urandom());
      @(posedge clk);
      #0.1 expect_equal("staging read", 128'(rd_data), 128'(image[rd_addr]));
      if (wr_en)
        image[wr_addr] = (image[wr_addr] & ~wr_mask) | (wr_data & wr_mask);
      @(negedge clk);
    end

    if (errors == 0)
      $display("PASS wrappers");
    else
      $fatal(1, "FAIL wrappers: %0d errors", errors);
    $finish;
  end

endmodule
