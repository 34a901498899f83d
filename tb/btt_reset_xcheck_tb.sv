module btt_reset_xcheck_tb;

  // half a clk period is rounded to the 1 ps step of the simulation, so that the reset lengths
  // below are whole cycles of the clock as it runs
  localparam real CLK_HALF = 4.167;
  localparam real CLK_PERIOD = 2.0 * CLK_HALF;
  localparam real TCK_PERIOD = 50.0;
  localparam int FIRST_WINDOW = 600;
  localparam int ALONE_WINDOW = 300;
  localparam int REPORT_LIMIT = 20;

  // control outputs of btt_top, after the port table in Interface and behaviour (Ports of btt_top);
  // data words and responses count only with their valid, and scan_out only with test_mode high
  localparam int CONTROLS = 8;
  localparam string CONTROL_NAMES [CONTROLS] = '{
    "res_valid", "flag_valid", "s_axi_awready", "s_axi_wready",
    "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid", "tdo"
  };

  // clocks

  logic clk;
  logic aclk;
  logic tck;

  initial begin
    clk = 1'b0;
    aclk = 1'b0;
    forever begin
      #(CLK_HALF);
      clk = 1'b1;
      aclk = !aclk;
      #(CLK_HALF);
      clk = 1'b0;
    end
  end

  initial begin
    tck = 1'b0;
    #(3.7);
    forever begin
      #(TCK_PERIOD / 2.0);
      tck = 1'b1;
      #(TCK_PERIOD / 2.0);
      tck = 1'b0;
    end
  end

  // design, every input at its idle value

  logic rst_n = 1'b1;
  logic aresetn = 1'b1;
  logic trst_n = 1'b1;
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
  logic [7:0] scan_out;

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
    .tms(1'b1),
    .tdi(1'b0),
    .tdo(tdo),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h00),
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

  // clk and aclk outputs are read half a clk cycle after the edge that sets them, tdo half a
  // tck cycle after the falling edge on which it changes
  always @(negedge clk)
    if (checking)
      sample(0, CONTROLS - 2);

  always @(posedge tck)
    if (checking)
      sample(CONTROLS - 1, CONTROLS - 1);

  // A run that starts with every control output known has not started from X, so it proves
  // nothing and fails.
  int unknown_at_start = 0;

  initial begin
    @(negedge clk);
    for (int i = 0; i < CONTROLS; i++)
      if ($isunknown(controls[i]))
        unknown_at_start++;
    $display("XCHECK %0d of %0d control outputs unknown at %0.3f ns, before any reset has acted",
             unknown_at_start, CONTROLS, $realtime);
  end

  // resets

  task automatic hold_low(ref logic pin, input real low_ns);
    pin = 1'b0;
    #(low_ns);
    pin = 1'b1;
  endtask

  initial begin
    string order;
    int cycles;
    bit failed;

    for (int i = 0; i < CONTROLS; i++) begin
      unknown_count[i] = 0;
      samples[i] = 0;
    end
    if (!$value$plusargs("order=%s", order))
      order = "together";

    // from the start, when every register is unknown, each reset at its minimum length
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

    failed = 0;
    if (unknown_at_start == 0) begin
      $display("XCHECK FAIL the run did not start from X");
      failed = 1;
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
      $error("control output unknown after reset");
    end else begin
      $display("XCHECK PASS %0d control outputs known over %0d clk cycles, ended at %0.3f ns",
               CONTROLS, cycles, $realtime);
    end
    $finish;
  end

endmodule
