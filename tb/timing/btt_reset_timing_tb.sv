`timescale 1ns/1ps

module btt_reset_timing_tb;

  // reset lengths, windows and sampling as in the four-state reset check
  localparam real CLK_HALF = 4.167;
  localparam real CLK_PERIOD = 2.0 * CLK_HALF;
  localparam real TCK_PERIOD = 50.0;
  localparam int FIRST_WINDOW = 600;
  localparam int ALONE_WINDOW = 300;
  localparam int REPORT_LIMIT = 20;
  localparam real POWER_UP_NS = 100.0;
  localparam int CHAINS = 8;

  localparam int CONTROLS = 8;
  localparam string CONTROL_NAMES [CONTROLS] = '{
    "res_valid", "flag_valid", "s_axi_awready", "s_axi_wready",
    "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid", "tdo"
  };

  // scan port delays, from the clock's arrival at the registers
  real shift_period_ns = 40.0;
  real clock_latency_ns = 0.0;
  real scan_in_min_ns = 0.0;
  real scan_in_max_ns = 4.0;
  real scan_en_min_ns = 0.0;
  real scan_en_max_ns = 1.0;
  real test_mode_max_ns = 4.0;
  int load_cycles = -1;
  int seed = 1;
  string chain_file;
  string order;

  // clocks

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic tck = 1'b0;
  bit functional = 0;

  // tck rises 28.7 ns into every 50 ns, as in the four-state check
  initial begin
    #(3.7);
    forever begin
      #(TCK_PERIOD / 2.0);
      tck = 1'b1;
      #(TCK_PERIOD / 2.0);
      tck = 1'b0;
    end
  end

  initial begin
    wait (functional);
    forever begin
      #(CLK_HALF);
      clk = 1'b1;
      aclk = !aclk;
      #(CLK_HALF);
      clk = 1'b0;
    end
  end

  // design

  logic rst_n = 1'b1;
  logic aresetn = 1'b1;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic res_valid;
  logic flag_valid;
  logic flag_unstable;
  logic [1:0] flag_plane;
  logic [5:0] flag_bunch;
  logic [31:0] res_data;
  logic awready;
  logic wready;
  logic [1:0] bresp;
  logic bvalid;
  logic arready;
  logic [31:0] rdata;
  logic [1:0] rresp;
  logic rvalid;
  logic tdo;
  logic [CHAINS-1:0] scan_out;

  btt_top dut (
    .clk(clk),
    .aclk(aclk),
    .tck(tck),
    .rst_n(rst_n),
    .aresetn(aresetn),
    .trst_n(trst_n),
    .smp0_data(16'h0000),
    .smp0_valid(1'b0),
    .smp0_turn(1'b0),
    .smp1_data(16'h0000),
    .smp1_valid(1'b0),
    .smp1_turn(1'b0),
    .smp2_data(16'h0000),
    .smp2_valid(1'b0),
    .smp2_turn(1'b0),
    .smp3_data(16'h0000),
    .smp3_valid(1'b0),
    .smp3_turn(1'b0),
    .res_data(res_data),
    .res_valid(res_valid),
    .res_ready(1'b0),
    .flag_valid(flag_valid),
    .flag_unstable(flag_unstable),
    .flag_plane(flag_plane),
    .flag_bunch(flag_bunch),
    .s_axi_awaddr(12'h000),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(awready),
    .s_axi_wdata(32'h0000_0000),
    .s_axi_wstrb(4'h0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(wready),
    .s_axi_bresp(bresp),
    .s_axi_bvalid(bvalid),
    .s_axi_bready(1'b0),
    .s_axi_araddr(12'h000),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(arready),
    .s_axi_rdata(rdata),
    .s_axi_rresp(rresp),
    .s_axi_rvalid(rvalid),
    .s_axi_rready(1'b0),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // sampling

  logic [CONTROLS-1:0] controls;
  bit checking = 0;
  int unknown_count [CONTROLS];
  realtime first_unknown [CONTROLS];
  int samples [CONTROLS];
  int reports = 0;

  assign controls = {tdo, rvalid, arready, bvalid, wready, awready, flag_valid, res_valid};

  function automatic void sample(int first, int last);
    for (int i = first; i <= last; i++) begin
      samples[i]++;
      if ($isunknown(controls[i])) begin
        if (unknown_count[i] == 0)
          first_unknown[i] = $realtime;
        unknown_count[i]++;
        if (reports < REPORT_LIMIT)
          $display("XCHECK FAIL %s is %b at %0.3f ns", CONTROL_NAMES[i], controls[i], $realtime);
        reports++;
      end
    end
  endfunction

  always @(negedge clk)
    if (checking)
      sample(0, CONTROLS - 2);

  always @(posedge tck)
    if (checking)
      sample(CONTROLS - 1, CONTROLS - 1);

  // How soon after a clk edge a clk or aclk control output moves. A run with delays must
  // show a change, and none at the edge itself.
  realtime last_clk_edge = 0.0;
  realtime earliest_change = 1.0e9;
  int changes = 0;

  always @(posedge clk)
    last_clk_edge = $realtime;

  always @(controls[CONTROLS-2:0])
    if (functional && !$isunknown(controls[CONTROLS-2:0])) begin
      changes++;
      if ($realtime - last_clk_edge < earliest_change)
        earliest_change = $realtime - last_clk_edge;
    end

  // scan load of a random start state

  int unsigned state;

  task automatic load_state(int cycles);
    realtime edge_time;
    realtime reference;
    edge_time = POWER_UP_NS;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      reference = edge_time + clock_latency_ns;
      #(reference + scan_in_min_ns - $realtime);
      scan_in = 'x;
      #(reference + scan_in_max_ns - $realtime);
      state = btt_timing_pkg::next_random(state);
      scan_in = state[CHAINS-1:0];
      #(edge_time + shift_period_ns / 2.0 - $realtime);
      clk = 1'b0;
      aclk = 1'b0;
      edge_time += shift_period_ns;
      #(edge_time - $realtime);
      clk = 1'b1;
      aclk = 1'b1;
    end

    // out of test mode with the clocks stopped, scan_en through its input window
    reference = edge_time + clock_latency_ns;
    #(reference + scan_en_min_ns - $realtime);
    scan_en = 1'bx;
    #(reference + scan_en_max_ns - $realtime);
    scan_en = 1'b0;
    #(reference + test_mode_max_ns - $realtime);
    test_mode = 1'b0;
    #(edge_time + shift_period_ns / 2.0 - $realtime);
    clk = 1'b0;
    aclk = 1'b0;
  endtask

  // The TAP takes a random walk while the chains load, driven on the falling edge of tck
  // as a JTAG master does, and returns to the idle tms once the load ends.
  bit loading = 0;
  int unsigned walk;

  always @(negedge tck)
    if (loading) begin
      walk = btt_timing_pkg::next_random(walk);
      tms = walk[0];
      tdi = walk[1];
    end else begin
      tms = 1'b1;
      tdi = 1'b0;
    end

  // resets

  task automatic hold_low(ref logic pin, input real low_ns);
    pin = 1'b0;
    #(low_ns);
    pin = 1'b1;
  endtask

  initial begin
    int file;
    int cycles;
    bit failed;
    realtime start;

    for (int i = 0; i < CONTROLS; i++) begin
      unknown_count[i] = 0;
      samples[i] = 0;
    end
    if (!$value$plusargs("order=%s", order))
      order = "together";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("shift_period_ns=%f", shift_period_ns));
    void'($value$plusargs("clock_latency_ns=%f", clock_latency_ns));
    void'($value$plusargs("scan_in_min_ns=%f", scan_in_min_ns));
    void'($value$plusargs("scan_in_max_ns=%f", scan_in_max_ns));
    void'($value$plusargs("scan_en_min_ns=%f", scan_en_min_ns));
    void'($value$plusargs("scan_en_max_ns=%f", scan_en_max_ns));
    void'($value$plusargs("test_mode_max_ns=%f", test_mode_max_ns));
    if (clock_latency_ns + test_mode_max_ns >= shift_period_ns / 2.0
        || clock_latency_ns + scan_in_max_ns >= shift_period_ns / 2.0)
      $fatal(1, "XCHECK FAIL port windows do not fit the shift period");
    void'($value$plusargs("load_cycles=%d", load_cycles));
    state = btt_timing_pkg::seed_from(seed, order);
    walk = btt_timing_pkg::seed_from(seed, "tap");
    btt_timing_pkg::fill_seed = seed;

    // the longest chain, unless a shorter load is asked for
    if (load_cycles < 0) begin
      if (!$value$plusargs("chains=%s", chain_file))
        $fatal(1, "XCHECK FAIL no +chains= file and no +load_cycles=");
      file = $fopen(chain_file, "r");
      if (file == 0)
        $fatal(1, "XCHECK FAIL cannot open %s", chain_file);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int number;
        int length;
        int flip;
        if ($fscanf(file, "%d %d %d", number, length, flip) != 3 || number != chain)
          $fatal(1, "XCHECK FAIL line %0d of %s does not give chain %0d", chain + 1, chain_file, chain);
        if (length > load_cycles)
          load_cycles = length;
      end
      $fclose(file);
    end

    // power-up in test mode, with the TAP reset through its bypass
    #(clock_latency_ns + test_mode_max_ns);
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(2.0 * TCK_PERIOD - $realtime);
    trst_n = 1'b1;
    #(POWER_UP_NS - $realtime);
    $display("power-up settled at %0.3f ns", POWER_UP_NS);

    // random start: registers through the chains, memories and their read registers directly
    loading = 1;
    load_state(load_cycles);
    loading = 0;
    ->btt_timing_pkg::fill_memories;
    ->btt_timing_pkg::count_registers;
    #(0.001);
    $display("XCHECK start state after %0d load cycles: %0d registers low, %0d high, %0d unknown, %0d memories filled",
             load_cycles, btt_timing_pkg::registers_low, btt_timing_pkg::registers_high,
             btt_timing_pkg::registers_unknown, btt_timing_pkg::memories_filled);

    // the functional clocks start on a whole tck period, so tck keeps its phase to them
    start = $ceil(($realtime + shift_period_ns) / TCK_PERIOD) * TCK_PERIOD;
    #(start - $realtime);

    // from the random state, the first reset at its minimum length
    functional = 1;
    case (order)
      "together":
        fork
          hold_low(rst_n, 4 * CLK_PERIOD);
          hold_low(aresetn, 8 * CLK_PERIOD);
          hold_low(trst_n, 2 * TCK_PERIOD);
        join
      "alone": begin
        hold_low(trst_n, 2 * TCK_PERIOD);
        hold_low(aresetn, 8 * CLK_PERIOD);
        hold_low(rst_n, 4 * CLK_PERIOD);
      end
      "rst_n":
        hold_low(rst_n, 4 * CLK_PERIOD);
      "aresetn":
        hold_low(aresetn, 8 * CLK_PERIOD);
      "trst_n":
        hold_low(trst_n, 2 * TCK_PERIOD);
      default:
        $fatal(1, "unknown reset order %s", order);
    endcase
    $display("resets %s, released at %0.3f ns", order, $realtime);
    checking = 1;
    repeat (FIRST_WINDOW)
      @(posedge clk);

    // each alone, with the outputs still checked while it acts
    #(CLK_PERIOD / 4.0);
    hold_low(rst_n, 4 * CLK_PERIOD);
    repeat (ALONE_WINDOW)
      @(posedge clk);
    #(CLK_PERIOD / 4.0);
    hold_low(aresetn, 8 * CLK_PERIOD);
    repeat (ALONE_WINDOW)
      @(posedge clk);
    @(negedge tck);
    hold_low(trst_n, 2 * TCK_PERIOD);
    repeat (ALONE_WINDOW)
      @(posedge clk);
    checking = 0;

    // verdict
    failed = 0;
    if (btt_timing_pkg::registers_unknown != 0 || btt_timing_pkg::registers_low == 0
        || btt_timing_pkg::registers_high == 0) begin
      $display("XCHECK FAIL the start state is not random: %0d registers unknown, %0d low, %0d high",
               btt_timing_pkg::registers_unknown, btt_timing_pkg::registers_low, btt_timing_pkg::registers_high);
      failed = 1;
    end
    if (btt_timing_pkg::memories_filled == 0) begin
      $display("XCHECK FAIL no memory was filled");
      failed = 1;
    end
    if (changes == 0) begin
      $display("XCHECK FAIL no clk or aclk control output changed, so the delays were not seen");
      failed = 1;
    end else begin
      $display("XCHECK %0d changes of clk and aclk control outputs, the earliest %0.3f ns after a clk edge",
               changes, earliest_change);
      if ($test$plusargs("timed") && earliest_change < 0.001) begin
        $display("XCHECK FAIL a control output moved with its clk edge, so the run has no delays");
        failed = 1;
      end
    end
    for (int i = 0; i < CONTROLS; i++) begin
      if (samples[i] == 0) begin
        $display("XCHECK FAIL %s was never sampled", CONTROL_NAMES[i]);
        failed = 1;
      end else if (unknown_count[i] != 0) begin
        $display("XCHECK %s unknown in %0d of %0d samples, first at %0.3f ns",
                 CONTROL_NAMES[i], unknown_count[i], samples[i], first_unknown[i]);
        failed = 1;
      end else begin
        $display("XCHECK %s known in all %0d samples", CONTROL_NAMES[i], samples[i]);
      end
    end
    cycles = FIRST_WINDOW + 3 * ALONE_WINDOW;
    if (failed) begin
      $display("XCHECK FAIL at %0.3f ns", $realtime);
      $error("reset check failed");
    end else begin
      $display("XCHECK PASS %0d control outputs known over %0d clk cycles, ended at %0.3f ns",
               CONTROLS, cycles, $realtime);
    end
    $finish;
  end

endmodule
