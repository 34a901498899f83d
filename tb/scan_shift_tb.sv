`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 8;
`else
  localparam int CHAINS = 4;
`endif
  localparam int STREAM_EXTRA = 64;
  localparam int PAUSE_CYCLES = 8;

  real period_ns = 40.0;
  real tck_period_ns = 50.0;
  real aclk_period_ns = 40.0;
  string chain_file;
  int seed = 1;

  logic clk = 1'b0;
  logic tck = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // device in shift mode, resets inactive and functional inputs low
`ifdef SCAN_TOP
  btt_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .aclk          (clk),
    .aresetn       (1'b1),
    .tck           (tck),
    .trst_n        (1'b1),
    .smp0_data     (16'd0),
    .smp0_valid    (1'b0),
    .smp0_turn     (1'b0),
    .smp1_data     (16'd0),
    .smp1_valid    (1'b0),
    .smp1_turn     (1'b0),
    .smp2_data     (16'd0),
    .smp2_valid    (1'b0),
    .smp2_turn     (1'b0),
    .smp3_data     (16'd0),
    .smp3_valid    (1'b0),
    .smp3_turn     (1'b0),
    .res_data      (),
    .res_valid     (),
    .res_ready     (1'b0),
    .flag_valid    (),
    .flag_unstable (),
    .flag_plane    (),
    .flag_bunch    (),
    .s_axi_awaddr  (12'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (12'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .tms           (1'b1),
    .tdi           (1'b0),
    .tdo           (),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  btt_plane dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .cfg_rst_n    (1'b1),
    .smp_data     (16'd0),
    .smp_valid    (1'b0),
    .smp_turn     (1'b0),
    .cfg_enable   (1'b0),
    .cfg_write    (1'b0),
    .cfg_addr     (4'd0),
    .cfg_data     (16'd0),
    .sts_rst_done (),
    .sts_clearing (),
    .sts_live     (),
    .sts_turn_error (),
    .sts_overflow (),
    .sts_missed   (),
    .sts_clear    (),
    .sts_excess   (),
    .sts_refused  (),
    .pk_data      (),
    .pk_valid     (),
    .pk_last      (),
    .pk_ready     (1'b0),
    .bist_start   (1'b0),
    .bist_busy    (),
    .bist_done    (),
    .bist_pass    (),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`endif

  // The TAP is on its own clock and in no chain, so tck runs free.
  initial begin
    void'($value$plusargs("tck_period_ns=%f", tck_period_ns));
    forever begin
      #(tck_period_ns / 2.0);
      tck = ~tck;
    end
  end

  int length [CHAINS];
  bit inverted [CHAINS];
  int longest;
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  bit pattern [];
  logic observed [];

  // scan_out is sampled and scan_in driven a quarter period ahead of each rising edge
  task automatic shift(input logic [CHAINS-1:0] value, output logic [CHAINS-1:0] sampled);
    #(period_ns / 4.0);
    sampled = scan_out;
    scan_in = value;
    #(period_ns / 4.0);
    clk = 1'b1;
    #(period_ns / 2.0);
    clk = 1'b0;
  endtask

  task automatic check(input int chain, input logic value, input bit wanted, input int cycle, input string phase);
    logic expected;
    expected = wanted ^ inverted[chain];
    compared[chain]++;
    if ($isunknown(value))
      unknown[chain]++;
    if (value !== expected) begin
      mismatches[chain]++;
      if (mismatches[chain] <= 3)
        $display("MISMATCH %s chain %0d cycle %0d: scan_out %b, expected %b", phase, chain, cycle, value, expected);
    end
  endtask

  initial begin
    int file;
    int chain;
    int bits;
    int cycles;
    logic [CHAINS-1:0] value;
    logic [CHAINS-1:0] sampled;
    bit failed;

    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("SCAN FAIL no +chains= file");
      $finish;
    end
    void'($urandom(seed));
    if (period_ns <= 0.0 || tck_period_ns <= 0.0) begin
      $display("SCAN FAIL shift period %.3f ns, tck period %.3f ns", period_ns, tck_period_ns);
      $finish;
    end
`ifdef SCAN_TOP
    // aclk is driven by clk, which holds only while shift gives both the same period
    if ($value$plusargs("aclk_period_ns=%f", aclk_period_ns) && aclk_period_ns != period_ns) begin
      $display("SCAN FAIL aclk period %.3f ns differs from clk period %.3f ns", aclk_period_ns, period_ns);
      $finish;
    end
`endif

    // chain lengths and inversions
    file = $fopen(chain_file, "r");
    if (file == 0) begin
      $display("SCAN FAIL cannot open %s", chain_file);
      $finish;
    end
    longest = 0;
    for (int index = 0; index < CHAINS; index++) begin
      int number;
      int size;
      int flip;
      if ($fscanf(file, "%d %d %d", number, size, flip) != 3 || number != index || size <= 0) begin
        $display("SCAN FAIL line %0d of %s does not give chain %0d", index + 1, chain_file, index);
        $finish;
      end
      length[index] = size;
      inverted[index] = flip[0];
      if (size > longest)
        longest = size;
    end
    $fclose(file);
    $display("shift period %.3f ns, %0d chains, longest %0d flops, seed %0d", period_ns, CHAINS, longest, seed);

    // stream: a random pattern longer than every chain, then zeros until it is out
    bits = longest + STREAM_EXTRA;
    cycles = bits + longest;
    pattern = new[bits * CHAINS];
    observed = new[cycles * CHAINS];
    foreach (pattern[index])
      pattern[index] = $urandom_range(1, 0);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (chain = 0; chain < CHAINS; chain++)
        value[chain] = cycle < bits ? pattern[cycle * CHAINS + chain] : 1'b0;
      shift(value, sampled);
      for (chain = 0; chain < CHAINS; chain++)
        observed[cycle * CHAINS + chain] = sampled[chain];
    end
    // A bit driven before rising edge k is sampled at scan_out before edge k + length.
    for (chain = 0; chain < CHAINS; chain++)
      for (int cycle = length[chain]; cycle < bits + length[chain]; cycle++)
        check(chain, observed[cycle * CHAINS + chain], pattern[(cycle - length[chain]) * CHAINS + chain], cycle, "stream");
    for (chain = 0; chain < CHAINS; chain++)
      $display("stream chain %0d: length %0d, %0d bits compared, %0d mismatches, %0d unknown",
               chain, length[chain], compared[chain], mismatches[chain], unknown[chain]);

    // flush: load a new pattern, hold it with the clock stopped, then unload it
    // while the complement goes in
    foreach (pattern[index])
      pattern[index] = $urandom_range(1, 0);
    for (int cycle = 0; cycle < longest; cycle++) begin
      for (chain = 0; chain < CHAINS; chain++)
        value[chain] = pattern[cycle * CHAINS + chain];
      shift(value, sampled);
    end
    scan_in = ~scan_in;
    #(PAUSE_CYCLES * period_ns);
    for (int cycle = 0; cycle < longest; cycle++) begin
      for (chain = 0; chain < CHAINS; chain++)
        value[chain] = ~pattern[cycle * CHAINS + chain];
      shift(value, sampled);
      for (chain = 0; chain < CHAINS; chain++)
        observed[cycle * CHAINS + chain] = sampled[chain];
    end
    // the chain holds the last length bits of the load, the oldest at scan_out
    for (chain = 0; chain < CHAINS; chain++) begin
      int stream_compared;
      int stream_mismatches;
      int stream_unknown;
      stream_compared = compared[chain];
      stream_mismatches = mismatches[chain];
      stream_unknown = unknown[chain];
      for (int cycle = 0; cycle < length[chain]; cycle++)
        check(chain, observed[cycle * CHAINS + chain], pattern[(longest - length[chain] + cycle) * CHAINS + chain], cycle, "flush");
      $display("flush chain %0d: length %0d, %0d bits compared, %0d mismatches, %0d unknown",
               chain, length[chain], compared[chain] - stream_compared, mismatches[chain] - stream_mismatches,
               unknown[chain] - stream_unknown);
    end

    // verdict
    failed = 1'b0;
    for (chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %0d bits compared, %0d mismatches",
               chain, length[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0)
        failed = 1'b1;
    end
    if (failed)
      $display("SCAN FAIL");
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule
