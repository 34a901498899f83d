`include "port_timing.svh"

module btt_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        aclk,
  input  logic        aresetn,
  input  logic        tck,
  input  logic        trst_n,

  input  logic [15:0] smp0_data,
  input  logic        smp0_valid,
  input  logic        smp0_turn,
  input  logic [15:0] smp1_data,
  input  logic        smp1_valid,
  input  logic        smp1_turn,
  input  logic [15:0] smp2_data,
  input  logic        smp2_valid,
  input  logic        smp2_turn,
  input  logic [15:0] smp3_data,
  input  logic        smp3_valid,
  input  logic        smp3_turn,

  output logic [31:0] res_data,
  output logic        res_valid,
  input  logic        res_ready,

  output logic        flag_valid,
  output logic        flag_unstable,
  output logic [1:0]  flag_plane,
  output logic [5:0]  flag_bunch,

  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam realtime ALIGNMENT = 0.005;

  int failures = 0;

  function automatic void fail(string text);
    failures++;
    $display("HARNESS FAIL %s", text);
  endfunction

  // clocks
  // The constraints count every port delay from a clock's arrival at one register near the mean
  // of its tree. clk and aclk reach the netlist ahead of the bench's own edges by that arrival,
  // so that this register is clocked at the bench's edge. Both lead by less than half a clk
  // period, so each port edge is a delay of the bench's clk edge before it.
  // The first edge goes in at the bench's own time, and the lead grows by a quarter of the
  // arrival on each clk edge after it. The tie cells' nets and the buffers fed from them alone
  // take no delay in the simulator's copy of the SDF, so they hold their values from time 0. The
  // nets of the constant ports (scan_en, test_mode) settle from time 0 through their buffers,
  // test_mode's for up to 3.6 ns at the slow corner by the SDF of the current layouts, and a
  // first edge ahead would meet them at the shorter periods. The first cycles, in reset, are
  // short by half the arrival each, and no clock phase by more than a quarter of it.
  localparam int RAMP = 4;

  real period;
  int clk_edges = 0;
  logic clk_ahead;
  logic aclk_ahead;
  logic tck_reference;

  function automatic real lead(real arrival, int edge_number);
    return edge_number > RAMP ? arrival : arrival * (edge_number - 1) / RAMP;
  endfunction

  initial begin
    if (!$value$plusargs("period_ns=%f", period)) begin
      $display("HARNESS FAIL no +period_ns given");
      $finish;
    end
    if (`CLOCK_LATENCY_clk >= period / 2.0 || `CLOCK_LATENCY_aclk >= period / 2.0) begin
      $display("HARNESS FAIL clock arrivals of %0.3f and %0.3f ns reach half the period", `CLOCK_LATENCY_clk,
               `CLOCK_LATENCY_aclk);
      $finish;
    end
    $display("HARNESS corner %s, clk period %0.3f ns, clk ahead by %0.4f ns, aclk by %0.4f ns, tck behind by %0.4f ns",
             `TIMING_CORNER, period, `CLOCK_LATENCY_clk, `CLOCK_LATENCY_aclk, `CLOCK_LATENCY_tck);
    clk_ahead = 1'b0;
    aclk_ahead = 1'b0;
    clk_ahead <= #(period / 2.0 - lead(`CLOCK_LATENCY_clk, 1)) 1'b1;
    aclk_ahead <= #(period / 2.0 - lead(`CLOCK_LATENCY_aclk, 1)) 1'b1;
  end

  // each bench edge sets the port edge of the next one, which aclk follows on rising edges
  always @(clk)
    if ($realtime > 0.0) begin
      clk_edges++;
      clk_ahead <= #(period / 2.0 - lead(`CLOCK_LATENCY_clk, clk_edges + 1)) !clk;
      if (clk == 1'b0)
        aclk_ahead <= #(period / 2.0 - lead(`CLOCK_LATENCY_aclk, clk_edges + 1)) !aclk;
    end

  // tck goes in as the bench drives it, and its ports count from its arrival
  always @(tck)
    tck_reference <= #(`CLOCK_LATENCY_tck) tck;

  // the bench's clocks against the assumed waveforms
  realtime clk_last = 0.0;
  realtime tck_rise = -1.0;

  always @(clk)
    if ($realtime > 0.0) begin
      if ($realtime - clk_last > period / 2.0 + 0.0015 || $realtime - clk_last < period / 2.0 - 0.0015)
        fail($sformatf("clk edge at %0.3f ns, %0.3f ns after the last", $realtime, $realtime - clk_last));
      clk_last = $realtime;
    end

  always @(posedge tck) begin
    if (tck_rise >= 0.0 && ($realtime - tck_rise > `CLOCK_PERIOD_tck + 0.0015 || $realtime - tck_rise < `CLOCK_PERIOD_tck - 0.0015))
      fail($sformatf("tck period %0.3f ns, where the constraints give %0.3f ns", $realtime - tck_rise, `CLOCK_PERIOD_tck));
    tck_rise = $realtime;
  end

  always @(negedge tck)
    if (tck_rise >= 0.0) begin
      if ($realtime - tck_rise > `CLOCK_PERIOD_tck / 2.0 + 0.0015 || $realtime - tck_rise < `CLOCK_PERIOD_tck / 2.0 - 0.0015)
        fail($sformatf("tck high for %0.3f ns", $realtime - tck_rise));
    end

  // Each reference register must be clocked at the edge that the harness counts from.
  logic clk_at_reference;
  logic aclk_at_reference;
  logic tck_at_reference;

  assign clk_at_reference = `CLOCK_REFERENCE_clk;
  assign aclk_at_reference = `CLOCK_REFERENCE_aclk;
  assign tck_at_reference = `CLOCK_REFERENCE_tck;

  btt_clock_alignment #(.NAME("clk"), .TOLERANCE(ALIGNMENT), .SKIP(RAMP / 2)) u_clk_alignment (
    .expected (clk),
    .actual   (clk_at_reference)
  );

  btt_clock_alignment #(.NAME("aclk"), .TOLERANCE(ALIGNMENT), .SKIP(RAMP / 4)) u_aclk_alignment (
    .expected (aclk),
    .actual   (aclk_at_reference)
  );

  btt_clock_alignment #(.NAME("tck"), .TOLERANCE(ALIGNMENT), .SKIP(0)) u_tck_alignment (
    .expected (tck_reference),
    .actual   (tck_at_reference)
  );

  // ports and their clocks as the constraints give them
  string clock_of [string];
  string expected_clock [string];

  initial begin
    clock_of["smp0_data"] = `PORT_CLOCK_smp0_data;
    clock_of["smp0_valid"] = `PORT_CLOCK_smp0_valid;
    clock_of["smp0_turn"] = `PORT_CLOCK_smp0_turn;
    clock_of["smp1_data"] = `PORT_CLOCK_smp1_data;
    clock_of["smp1_valid"] = `PORT_CLOCK_smp1_valid;
    clock_of["smp1_turn"] = `PORT_CLOCK_smp1_turn;
    clock_of["smp2_data"] = `PORT_CLOCK_smp2_data;
    clock_of["smp2_valid"] = `PORT_CLOCK_smp2_valid;
    clock_of["smp2_turn"] = `PORT_CLOCK_smp2_turn;
    clock_of["smp3_data"] = `PORT_CLOCK_smp3_data;
    clock_of["smp3_valid"] = `PORT_CLOCK_smp3_valid;
    clock_of["smp3_turn"] = `PORT_CLOCK_smp3_turn;
    clock_of["res_ready"] = `PORT_CLOCK_res_ready;
    clock_of["s_axi_awaddr"] = `PORT_CLOCK_s_axi_awaddr;
    clock_of["s_axi_awvalid"] = `PORT_CLOCK_s_axi_awvalid;
    clock_of["s_axi_wdata"] = `PORT_CLOCK_s_axi_wdata;
    clock_of["s_axi_wstrb"] = `PORT_CLOCK_s_axi_wstrb;
    clock_of["s_axi_wvalid"] = `PORT_CLOCK_s_axi_wvalid;
    clock_of["s_axi_bready"] = `PORT_CLOCK_s_axi_bready;
    clock_of["s_axi_araddr"] = `PORT_CLOCK_s_axi_araddr;
    clock_of["s_axi_arvalid"] = `PORT_CLOCK_s_axi_arvalid;
    clock_of["s_axi_rready"] = `PORT_CLOCK_s_axi_rready;
    clock_of["tms"] = `PORT_CLOCK_tms;
    clock_of["tdi"] = `PORT_CLOCK_tdi;
    clock_of["res_data"] = `PORT_CLOCK_res_data;
    clock_of["res_valid"] = `PORT_CLOCK_res_valid;
    clock_of["flag_valid"] = `PORT_CLOCK_flag_valid;
    clock_of["flag_unstable"] = `PORT_CLOCK_flag_unstable;
    clock_of["flag_plane"] = `PORT_CLOCK_flag_plane;
    clock_of["flag_bunch"] = `PORT_CLOCK_flag_bunch;
    clock_of["s_axi_awready"] = `PORT_CLOCK_s_axi_awready;
    clock_of["s_axi_wready"] = `PORT_CLOCK_s_axi_wready;
    clock_of["s_axi_bresp"] = `PORT_CLOCK_s_axi_bresp;
    clock_of["s_axi_bvalid"] = `PORT_CLOCK_s_axi_bvalid;
    clock_of["s_axi_arready"] = `PORT_CLOCK_s_axi_arready;
    clock_of["s_axi_rdata"] = `PORT_CLOCK_s_axi_rdata;
    clock_of["s_axi_rresp"] = `PORT_CLOCK_s_axi_rresp;
    clock_of["s_axi_rvalid"] = `PORT_CLOCK_s_axi_rvalid;
    clock_of["tdo"] = `PORT_CLOCK_tdo;
    clock_of["scan_out"] = `PORT_CLOCK_scan_out;
    foreach (clock_of[port])
      expected_clock[port] = "clk";
    foreach (clock_of[port])
      if (port.substr(0, 5) == "s_axi_")
        expected_clock[port] = "aclk";
    expected_clock["tms"] = "tck";
    expected_clock["tdi"] = "tck";
    expected_clock["tdo"] = "tck";
    foreach (clock_of[port])
      if (clock_of[port] != expected_clock[port])
        fail($sformatf("%s is timed on %s in the constraints, on %s in the harness", port, clock_of[port],
                       expected_clock[port]));
  end

  // reset seen
  // Outputs are judged once every reset has been asserted and released, and from then on
  // also during later resets.
  bit rst_n_released = 0;
  bit aresetn_released = 0;
  bit trst_n_released = 0;
  logic checking;

  always @(posedge rst_n)
    rst_n_released = 1;

  always @(posedge aresetn)
    aresetn_released = 1;

  always @(posedge trst_n)
    trst_n_released = 1;

  assign checking = rst_n_released && aresetn_released && trst_n_released;

  // Test ports that the bench holds still go in as driven. Any change would need their own
  // input delays, so it fails.
  always @(scan_en or test_mode or scan_in)
    if ($realtime > 0.0)
      fail($sformatf("test port changed at %0.3f ns: scan_en %b, test_mode %b, scan_in %h", $realtime, scan_en,
                     test_mode, scan_in));

  // inputs
  logic clk_drive;
  logic aclk_drive;
  logic tck_drive;

  assign clk_drive = !clk;
  assign aclk_drive = aclk && !clk;
  assign tck_drive = !tck;

  logic [15:0] net_smp0_data;
  logic        net_smp0_valid;
  logic        net_smp0_turn;
  logic [15:0] net_smp1_data;
  logic        net_smp1_valid;
  logic        net_smp1_turn;
  logic [15:0] net_smp2_data;
  logic        net_smp2_valid;
  logic        net_smp2_turn;
  logic [15:0] net_smp3_data;
  logic        net_smp3_valid;
  logic        net_smp3_turn;
  logic        net_res_ready;
  logic [11:0] net_s_axi_awaddr;
  logic        net_s_axi_awvalid;
  logic [31:0] net_s_axi_wdata;
  logic [3:0]  net_s_axi_wstrb;
  logic        net_s_axi_wvalid;
  logic        net_s_axi_bready;
  logic [11:0] net_s_axi_araddr;
  logic        net_s_axi_arvalid;
  logic        net_s_axi_rready;
  logic        net_tms;
  logic        net_tdi;

  `define TIMED_INPUT(name, bits, edges, strobe) \
    btt_timed_input #(.NAME(`"name`"), .WIDTH(bits), .MIN(`PORT_MIN_``name), .MAX(`PORT_MAX_``name)) u_``name ( \
      .reference (edges), \
      .drive     (strobe), \
      .bench     (name), \
      .port      (net_``name) \
    );

  `TIMED_INPUT(smp0_data, 16, clk, clk_drive)
  `TIMED_INPUT(smp0_valid, 1, clk, clk_drive)
  `TIMED_INPUT(smp0_turn, 1, clk, clk_drive)
  `TIMED_INPUT(smp1_data, 16, clk, clk_drive)
  `TIMED_INPUT(smp1_valid, 1, clk, clk_drive)
  `TIMED_INPUT(smp1_turn, 1, clk, clk_drive)
  `TIMED_INPUT(smp2_data, 16, clk, clk_drive)
  `TIMED_INPUT(smp2_valid, 1, clk, clk_drive)
  `TIMED_INPUT(smp2_turn, 1, clk, clk_drive)
  `TIMED_INPUT(smp3_data, 16, clk, clk_drive)
  `TIMED_INPUT(smp3_valid, 1, clk, clk_drive)
  `TIMED_INPUT(smp3_turn, 1, clk, clk_drive)
  `TIMED_INPUT(res_ready, 1, clk, clk_drive)
  `TIMED_INPUT(s_axi_awaddr, 12, aclk, aclk_drive)
  `TIMED_INPUT(s_axi_awvalid, 1, aclk, aclk_drive)
  `TIMED_INPUT(s_axi_wdata, 32, aclk, aclk_drive)
  `TIMED_INPUT(s_axi_wstrb, 4, aclk, aclk_drive)
  `TIMED_INPUT(s_axi_wvalid, 1, aclk, aclk_drive)
  `TIMED_INPUT(s_axi_bready, 1, aclk, aclk_drive)
  `TIMED_INPUT(s_axi_araddr, 12, aclk, aclk_drive)
  `TIMED_INPUT(s_axi_arvalid, 1, aclk, aclk_drive)
  `TIMED_INPUT(s_axi_rready, 1, aclk, aclk_drive)
  `TIMED_INPUT(tms, 1, tck_reference, tck_drive)
  `TIMED_INPUT(tdi, 1, tck_reference, tck_drive)

  // outputs
  real aclk_period;
  real tck_period;

  assign aclk_period = 2.0 * period;
  assign tck_period = `CLOCK_PERIOD_tck;

  logic [31:0] net_res_data;
  logic        net_res_valid;
  logic        net_flag_valid;
  logic        net_flag_unstable;
  logic [1:0]  net_flag_plane;
  logic [5:0]  net_flag_bunch;
  logic        net_s_axi_awready;
  logic        net_s_axi_wready;
  logic [1:0]  net_s_axi_bresp;
  logic        net_s_axi_bvalid;
  logic        net_s_axi_arready;
  logic [31:0] net_s_axi_rdata;
  logic [1:0]  net_s_axi_rresp;
  logic        net_s_axi_rvalid;
  logic        net_tdo;
  logic [7:0]  net_scan_out;

  `define TIMED_OUTPUT(name, bits, edges, span, rule, valid) \
    btt_timed_output #(.NAME(`"name`"), .WIDTH(bits), .MIN(`PORT_MIN_``name), .MAX(`PORT_MAX_``name), \
                       .KNOWN(rule)) u_``name ( \
      .reference (edges), \
      .period    (span), \
      .checking  (checking), \
      .qualifier (valid), \
      .port      (net_``name), \
      .bench     (name) \
    );

  `TIMED_OUTPUT(res_valid, 1, clk, period, 2, 1'b1)
  `TIMED_OUTPUT(res_data, 32, clk, period, 1, net_res_valid)
  `TIMED_OUTPUT(flag_valid, 1, clk, period, 2, 1'b1)
  `TIMED_OUTPUT(flag_unstable, 1, clk, period, 1, net_flag_valid)
  `TIMED_OUTPUT(flag_plane, 2, clk, period, 1, net_flag_valid)
  `TIMED_OUTPUT(flag_bunch, 6, clk, period, 1, net_flag_valid)
  `TIMED_OUTPUT(scan_out, 8, clk, period, 0, 1'b0)
  `TIMED_OUTPUT(s_axi_awready, 1, aclk, aclk_period, 2, 1'b1)
  `TIMED_OUTPUT(s_axi_wready, 1, aclk, aclk_period, 2, 1'b1)
  `TIMED_OUTPUT(s_axi_bvalid, 1, aclk, aclk_period, 2, 1'b1)
  `TIMED_OUTPUT(s_axi_bresp, 2, aclk, aclk_period, 1, net_s_axi_bvalid)
  `TIMED_OUTPUT(s_axi_arready, 1, aclk, aclk_period, 2, 1'b1)
  `TIMED_OUTPUT(s_axi_rvalid, 1, aclk, aclk_period, 2, 1'b1)
  `TIMED_OUTPUT(s_axi_rdata, 32, aclk, aclk_period, 1, net_s_axi_rvalid)
  `TIMED_OUTPUT(s_axi_rresp, 2, aclk, aclk_period, 1, net_s_axi_rvalid)
  `TIMED_OUTPUT(tdo, 1, tck_reference, tck_period, 2, 1'b1)

  // netlist
  btt_top_timed u_netlist (
    .clk           (clk_ahead),
    .rst_n         (rst_n),
    .aclk          (aclk_ahead),
    .aresetn       (aresetn),
    .tck           (tck),
    .trst_n        (trst_n),
    .smp0_data     (net_smp0_data),
    .smp0_valid    (net_smp0_valid),
    .smp0_turn     (net_smp0_turn),
    .smp1_data     (net_smp1_data),
    .smp1_valid    (net_smp1_valid),
    .smp1_turn     (net_smp1_turn),
    .smp2_data     (net_smp2_data),
    .smp2_valid    (net_smp2_valid),
    .smp2_turn     (net_smp2_turn),
    .smp3_data     (net_smp3_data),
    .smp3_valid    (net_smp3_valid),
    .smp3_turn     (net_smp3_turn),
    .res_data      (net_res_data),
    .res_valid     (net_res_valid),
    .res_ready     (net_res_ready),
    .flag_valid    (net_flag_valid),
    .flag_unstable (net_flag_unstable),
    .flag_plane    (net_flag_plane),
    .flag_bunch    (net_flag_bunch),
    .s_axi_awaddr  (net_s_axi_awaddr),
    .s_axi_awvalid (net_s_axi_awvalid),
    .s_axi_awready (net_s_axi_awready),
    .s_axi_wdata   (net_s_axi_wdata),
    .s_axi_wstrb   (net_s_axi_wstrb),
    .s_axi_wvalid  (net_s_axi_wvalid),
    .s_axi_wready  (net_s_axi_wready),
    .s_axi_bresp   (net_s_axi_bresp),
    .s_axi_bvalid  (net_s_axi_bvalid),
    .s_axi_bready  (net_s_axi_bready),
    .s_axi_araddr  (net_s_axi_araddr),
    .s_axi_arvalid (net_s_axi_arvalid),
    .s_axi_arready (net_s_axi_arready),
    .s_axi_rdata   (net_s_axi_rdata),
    .s_axi_rresp   (net_s_axi_rresp),
    .s_axi_rvalid  (net_s_axi_rvalid),
    .s_axi_rready  (net_s_axi_rready),
    .tms           (net_tms),
    .tdi           (net_tdi),
    .tdo           (net_tdo),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (net_scan_out)
  );

  // summary, after the bench's own last line
  final begin
    int windows;
    int unstable;
    int unknown;
    int off_point;
    int closed;
    windows = u_res_valid.windows + u_res_data.windows + u_flag_valid.windows + u_flag_unstable.windows
              + u_flag_plane.windows + u_flag_bunch.windows + u_scan_out.windows + u_s_axi_awready.windows
              + u_s_axi_wready.windows + u_s_axi_bvalid.windows + u_s_axi_bresp.windows + u_s_axi_arready.windows
              + u_s_axi_rvalid.windows + u_s_axi_rdata.windows + u_s_axi_rresp.windows + u_tdo.windows;
    unstable = u_res_valid.unstable + u_res_data.unstable + u_flag_valid.unstable + u_flag_unstable.unstable
               + u_flag_plane.unstable + u_flag_bunch.unstable + u_scan_out.unstable + u_s_axi_awready.unstable
               + u_s_axi_wready.unstable + u_s_axi_bvalid.unstable + u_s_axi_bresp.unstable + u_s_axi_arready.unstable
               + u_s_axi_rvalid.unstable + u_s_axi_rdata.unstable + u_s_axi_rresp.unstable + u_tdo.unstable;
    unknown = u_res_valid.unknown + u_res_data.unknown + u_flag_valid.unknown + u_flag_unstable.unknown
              + u_flag_plane.unknown + u_flag_bunch.unknown + u_scan_out.unknown + u_s_axi_awready.unknown
              + u_s_axi_wready.unknown + u_s_axi_bvalid.unknown + u_s_axi_bresp.unknown + u_s_axi_arready.unknown
              + u_s_axi_rvalid.unknown + u_s_axi_rdata.unknown + u_s_axi_rresp.unknown + u_tdo.unknown;
    off_point = u_smp0_data.off_point + u_smp0_valid.off_point + u_smp0_turn.off_point + u_smp1_data.off_point
                + u_smp1_valid.off_point + u_smp1_turn.off_point + u_smp2_data.off_point + u_smp2_valid.off_point
                + u_smp2_turn.off_point + u_smp3_data.off_point + u_smp3_valid.off_point + u_smp3_turn.off_point
                + u_res_ready.off_point + u_s_axi_awaddr.off_point + u_s_axi_awvalid.off_point
                + u_s_axi_wdata.off_point + u_s_axi_wstrb.off_point + u_s_axi_wvalid.off_point
                + u_s_axi_bready.off_point + u_s_axi_araddr.off_point + u_s_axi_arvalid.off_point
                + u_s_axi_rready.off_point + u_tms.off_point + u_tdi.off_point;
    $display("HARNESS outputs: %0d port windows checked, %0d unstable, %0d unknown", windows, unstable, unknown);
    closed = u_smp0_data.windows + u_res_ready.windows + u_s_axi_awaddr.windows + u_tms.windows;
    $display("HARNESS inputs: %0d windows unknown on smp0_data, res_ready, s_axi_awaddr and tms, %0d changes of the bench away from its drive points",
             closed, off_point);
    $display("HARNESS clocks at their reference registers: clk %0d edges, worst %0.1f ps; aclk %0d edges, worst %0.1f ps; tck %0d edges, worst %0.1f ps",
             u_clk_alignment.edges, 1000.0 * u_clk_alignment.worst, u_aclk_alignment.edges,
             1000.0 * u_aclk_alignment.worst, u_tck_alignment.edges, 1000.0 * u_tck_alignment.worst);
    if (windows == 0)
      fail("no output window was checked");
    if (u_clk_alignment.edges == 0 || u_aclk_alignment.edges == 0 || u_tck_alignment.edges == 0)
      fail("a reference register saw no edge near the one counted from");
    failures += unstable + unknown + u_clk_alignment.misses + u_aclk_alignment.misses + u_tck_alignment.misses;
    if (failures == 0)
      $display("HARNESS PASS");
    else
      $display("HARNESS FAIL %0d failures", failures);
  end

endmodule
