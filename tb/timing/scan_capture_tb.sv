`timescale 1ns/1ps

module scan_capture_tb;

  localparam int CHAINS = 8;
  localparam real POWER_UP_NS = 100.0;

  // Port delays count from the clock's arrival at the registers, as the constraints give
  // them, so the bench adds that latency to every clk edge it drives.
  real shift_period_ns = 40.0;
  real capture_period_ns = 8.333;
  real capture_aclk_period_ns = 16.666;
  real tck_period_ns = 50.0;
  real clock_latency_ns = 0.0;
  real scan_en_min_ns = 0.0;
  real scan_en_max_ns = 1.0;
  real scan_in_min_ns = 0.0;
  real scan_in_max_ns = 4.0;
  real test_mode_max_ns = 4.0;
  real scan_out_min_ns = 0.0;
  real scan_out_max_ns = 4.0;
  string chain_file;
  string unload_file;
  int seed = 1;

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic tck = 1'b0;
  logic trst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // resets inactive, functional inputs idle, the TAP held in reset by tms
  btt_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .aclk          (aclk),
    .aresetn       (1'b1),
    .tck           (tck),
    .trst_n        (trst_n),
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

  // The TAP is in no chain, so tck runs free from the start.
  initial begin
    #(tck_period_ns / 2.0);
    forever begin
      tck = 1'b1;
      #(tck_period_ns / 2.0);
      tck = 1'b0;
      #(tck_period_ns / 2.0);
    end
  end

  int length [CHAINS];
  int longest;
  realtime last_edge;
  int unsigned state;

  task automatic wait_until(realtime at);
    if (at < $realtime)
      $fatal(1, "sequence step at %0.3f ns lies in the past (%0.3f ns)", at, $realtime);
    #(at - $realtime);
  endtask

  // scan_out must hold from where it is read to the end of its output window
  realtime window_open = 0.0;
  realtime window_close = 0.0;
  int unstable = 0;
  realtime first_unstable = 0.0;

  always @(scan_out)
    if ($realtime > window_open && $realtime < window_close) begin
      if (unstable == 0)
        first_unstable = $realtime;
      unstable++;
    end

  // One shift cycle. scan_in is unknown through its input window after the edge and then
  // takes its value, and scan_out is read where its output window opens before the next edge.
  task automatic shift(input logic [CHAINS-1:0] value, output logic [CHAINS-1:0] sampled, input bit fill = 0);
    realtime reference;
    reference = last_edge + clock_latency_ns;
    wait_until(reference + scan_in_min_ns);
    scan_in = 'x;
    wait_until(reference + scan_in_max_ns);
    scan_in = value;
    wait_until(last_edge + shift_period_ns / 2.0);
    clk = 1'b0;
    aclk = 1'b0;
    if (fill)
      ->btt_timing_pkg::fill_memories;
    wait_until(reference + shift_period_ns - scan_out_max_ns);
    sampled = scan_out;
    window_open = $realtime;
    window_close = reference + shift_period_ns - scan_out_min_ns;
    wait_until(last_edge + shift_period_ns);
    clk = 1'b1;
    aclk = 1'b1;
    last_edge = $realtime;
  endtask

  // scan_en is unknown through its input window after the given edge, then takes its value
  task automatic move_scan_en(input realtime edge_time, input logic value);
    wait_until(edge_time + clock_latency_ns + scan_en_min_ns);
    scan_en = 1'bx;
    wait_until(edge_time + clock_latency_ns + scan_en_max_ns);
    scan_en = value;
  endtask

  function automatic logic [CHAINS-1:0] draw();
    state = btt_timing_pkg::next_random(state);
    return state[CHAINS-1:0];
  endfunction

  initial begin
    int file;
    logic [CHAINS-1:0] sampled;
    logic unloaded [CHAINS][$];
    realtime launch;
    realtime capture;
    int filled_at_power_up;
    int filled_after_load;

    void'($value$plusargs("shift_period_ns=%f", shift_period_ns));
    void'($value$plusargs("capture_period_ns=%f", capture_period_ns));
    void'($value$plusargs("capture_aclk_period_ns=%f", capture_aclk_period_ns));
    void'($value$plusargs("tck_period_ns=%f", tck_period_ns));
    void'($value$plusargs("clock_latency_ns=%f", clock_latency_ns));
    void'($value$plusargs("scan_en_min_ns=%f", scan_en_min_ns));
    void'($value$plusargs("scan_en_max_ns=%f", scan_en_max_ns));
    void'($value$plusargs("scan_in_min_ns=%f", scan_in_min_ns));
    void'($value$plusargs("scan_in_max_ns=%f", scan_in_max_ns));
    void'($value$plusargs("test_mode_max_ns=%f", test_mode_max_ns));
    void'($value$plusargs("scan_out_min_ns=%f", scan_out_min_ns));
    void'($value$plusargs("scan_out_max_ns=%f", scan_out_max_ns));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("chains=%s", chain_file) || !$value$plusargs("unload=%s", unload_file))
      $fatal(1, "CAPTURE FAIL +chains= and +unload= are both needed");

    // aclk must rise with every other clk edge, as the chip's divider makes it
    if (capture_aclk_period_ns != 2.0 * capture_period_ns)
      $fatal(1, "CAPTURE FAIL aclk period %.3f ns is not twice the clk period %.3f ns", capture_aclk_period_ns,
             capture_period_ns);
    if (clock_latency_ns + scan_en_max_ns >= capture_period_ns / 2.0
        || clock_latency_ns + scan_in_max_ns >= shift_period_ns / 2.0
        || scan_out_max_ns - clock_latency_ns >= shift_period_ns / 2.0
        || clock_latency_ns + test_mode_max_ns >= POWER_UP_NS)
      $fatal(1, "CAPTURE FAIL port windows do not fit the periods");

    // chain lengths
    file = $fopen(chain_file, "r");
    if (file == 0)
      $fatal(1, "CAPTURE FAIL cannot open %s", chain_file);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int number;
      int flip;
      if ($fscanf(file, "%d %d %d", number, length[chain], flip) != 3 || number != chain || length[chain] <= 0)
        $fatal(1, "CAPTURE FAIL line %0d of %s does not give chain %0d", chain + 1, chain_file, chain);
      if (length[chain] > longest)
        longest = length[chain];
    end
    $fclose(file);
    state = btt_timing_pkg::seed_from(seed, "scan_capture_tb");
    btt_timing_pkg::fill_seed = seed;
    btt_timing_pkg::undefined_unknown = $test$plusargs("undefined_unknown");

    // power-up: test mode set, memories filled, the TAP reset, clocks low
    wait_until(clock_latency_ns + test_mode_max_ns);
    test_mode = 1'b1;
    scan_en = 1'b1;
    btt_timing_pkg::fill_read_registers = 1'b1;
    ->btt_timing_pkg::fill_memories;
    wait_until(2.0 * tck_period_ns);
    trst_n = 1'b1;
    last_edge = POWER_UP_NS;
    wait_until(POWER_UP_NS);
    filled_at_power_up = btt_timing_pkg::memories_filled;
    $display("power-up settled at %0.3f ns", POWER_UP_NS);
    $display("shift period %.3f ns, capture period %.3f ns, %0d chains, longest %0d flops, seed %0d",
             shift_period_ns, capture_period_ns, CHAINS, longest, seed);
    $display("port windows after a clock latency of %.3f ns: scan_en %.3f to %.3f ns, scan_in %.3f to %.3f ns, scan_out %.3f to %.3f ns before the edge",
             clock_latency_ns, scan_en_min_ns, scan_en_max_ns, scan_in_min_ns, scan_in_max_ns, scan_out_max_ns,
             scan_out_min_ns);

    // The memories get new words while the clock is low ahead of the last load edge, which
    // every memory takes in both runs at its own clock. Their read registers keep what the
    // load left, because a change there would reach the flops with no clock behind it.
    btt_timing_pkg::fill_read_registers = 1'b0;
    for (int cycle = 0; cycle < longest; cycle++)
      shift(draw(), sampled, cycle == longest - 1);
    $display("loaded at %0.3f ns", last_edge);

    // Launch and capture follow the functional waveform from the last load edge, so that
    // every path between them, and scan_en from its input delay to the launch, has the
    // time that the functional constraints give it.
    launch = last_edge + capture_period_ns;
    capture = last_edge + 2.0 * capture_period_ns;
    move_scan_en(last_edge, 1'b0);
    wait_until(last_edge + capture_period_ns / 2.0);
    clk = 1'b0;
    wait_until(launch);
    filled_after_load = btt_timing_pkg::memories_filled - filled_at_power_up;
    clk = 1'b1;
    aclk = 1'b0;
    wait_until(launch + capture_period_ns / 2.0);
    clk = 1'b0;
    wait_until(capture);
    clk = 1'b1;
    aclk = 1'b1;
    last_edge = capture;
    fork
      move_scan_en(capture, 1'b1);
    join_none
    $display("launch at %0.3f ns, capture at %0.3f ns", launch, capture);

    // unload at the shift waveform from the capture edge on, the last flop of each chain first
    for (int cycle = 0; cycle < longest; cycle++) begin
      shift('0, sampled);
      for (int chain = 0; chain < CHAINS; chain++)
        if (cycle < length[chain])
          unloaded[chain].push_back(sampled[chain]);
    end

    file = $fopen(unload_file, "w");
    if (file == 0)
      $fatal(1, "CAPTURE FAIL cannot write %s", unload_file);
    for (int chain = 0; chain < CHAINS; chain++) begin
      string bits;
      int unknown;
      bits = "";
      unknown = 0;
      for (int index = 0; index < unloaded[chain].size(); index++) begin
        bits = {bits, $sformatf("%b", unloaded[chain][index])};
        if ($isunknown(unloaded[chain][index]))
          unknown++;
      end
      $fdisplay(file, "chain %0d %0d %s", chain, length[chain], bits);
      $display("unloaded chain %0d: %0d bits, %0d unknown", chain, length[chain], unknown);
    end
    $fclose(file);
    $display("memories filled: %0d at power-up, %0d ahead of the last load edge", filled_at_power_up, filled_after_load);
    if (filled_at_power_up == 0 || filled_after_load != filled_at_power_up)
      $fatal(1, "CAPTURE FAIL the memories were not all filled twice");

    if (btt_timing_pkg::undefined_unknown)
      $display("memory accesses made unknown at a change of their BIST enable or a collision: %0d",
               btt_timing_pkg::undefined_accesses);

    // Without delays scan_out moves with the edge itself, inside its window, so only a timed
    // run is held to it.
    $display("scan_out moved %0d times inside its output window%s", unstable,
             unstable == 0 ? "" : $sformatf(", first at %0.3f ns", first_unstable));
    if ($test$plusargs("timed") && unstable != 0)
      $fatal(1, "CAPTURE FAIL scan_out moved inside its output window");
    $display("CAPTURE UNLOADED at %0.3f ns", $realtime);
    $finish;
  end

endmodule
