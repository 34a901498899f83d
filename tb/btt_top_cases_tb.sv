module btt_top_cases_tb;

  localparam int PLANES = 4;
  localparam int SLOTS = 192;
  localparam int SLOT_CYCLES = 3;
  localparam int TURN_CYCLES = 576;
  localparam real PI = 3.14159265358979;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] BIST_RESULT = 12'h018;

  localparam logic [3:0] IR_BIST_START = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;

  // clocks

  real period_ns;
  logic clk;
  logic aclk;
  logic tck;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.333;
    clk = 1'b0;
    aclk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      aclk = !aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    tck = 1'b0;
    #(3.7);
    forever begin
      #(25.0);
      tck = 1'b1;
      #(25.0);
      tck = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // design

  logic rst_n;
  logic aresetn;
  logic trst_n;
  logic [15:0] smp_data [PLANES];
  logic smp_valid [PLANES];
  logic smp_turn [PLANES];
  logic [31:0] res_data;
  logic res_valid;
  logic res_ready;
  logic flag_valid;
  logic flag_unstable;
  logic [1:0] flag_plane;
  logic [5:0] flag_bunch;
  logic [11:0] awaddr;
  logic awvalid;
  logic awready;
  logic [31:0] wdata;
  logic [3:0] wstrb;
  logic wvalid;
  logic wready;
  logic [1:0] bresp;
  logic bvalid;
  logic bready;
  logic [11:0] araddr;
  logic arvalid;
  logic arready;
  logic [31:0] rdata;
  logic [1:0] rresp;
  logic rvalid;
  logic rready;
  logic tms;
  logic tdi;
  logic tdo;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  btt_top dut (
    .clk(clk),
    .aclk(aclk),
    .tck(tck),
    .rst_n(rst_n),
    .aresetn(aresetn),
    .trst_n(trst_n),
    .smp0_data(smp_data[0]),
    .smp0_valid(smp_valid[0]),
    .smp0_turn(smp_turn[0]),
    .smp1_data(smp_data[1]),
    .smp1_valid(smp_valid[1]),
    .smp1_turn(smp_turn[1]),
    .smp2_data(smp_data[2]),
    .smp2_valid(smp_valid[2]),
    .smp2_turn(smp_turn[2]),
    .smp3_data(smp_data[3]),
    .smp3_valid(smp_valid[3]),
    .smp3_turn(smp_turn[3]),
    .res_data(res_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .flag_valid(flag_valid),
    .flag_unstable(flag_unstable),
    .flag_plane(flag_plane),
    .flag_bunch(flag_bunch),
    .s_axi_awaddr(awaddr),
    .s_axi_awvalid(awvalid),
    .s_axi_awready(awready),
    .s_axi_wdata(wdata),
    .s_axi_wstrb(wstrb),
    .s_axi_wvalid(wvalid),
    .s_axi_wready(wready),
    .s_axi_bresp(bresp),
    .s_axi_bvalid(bvalid),
    .s_axi_bready(bready),
    .s_axi_araddr(araddr),
    .s_axi_arvalid(arvalid),
    .s_axi_arready(arready),
    .s_axi_rdata(rdata),
    .s_axi_rresp(rresp),
    .s_axi_rvalid(rvalid),
    .s_axi_rready(rready),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // results of the run

  int errors = 0;
  string test_name;
  int seed;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL %s (cycle %0d)", text, cycle);
    if (errors == 20) begin
      $display("BENCH FAIL too many errors, run stopped");
      $error("%0d checks failed", errors);
      $finish;
    end
  endfunction

  // samples: the beam plane, or every plane, valid in the first beam_slots slots, each slot a tone at its own bin

  int beam_plane = 2;
  bit beam_all_planes = 0;
  int beam_slots = SLOTS;
  bit beam_on = 0;
  int phase = TURN_CYCLES - 9;
  int turn = 0;
  int slot_bin [SLOTS];
  real slot_phase [SLOTS];
  bit marker_now;

  function automatic logic [15:0] sample_value(int slot);
    real x;
    x = 12000.0 * $cos(2.0 * PI * (real'(slot_bin[slot]) * real'(turn) / 32.0 + slot_phase[slot]));
    return 16'(int'(x));
  endfunction

  function automatic void drive_samples();
    int slot;
    phase++;
    if (phase == TURN_CYCLES) begin
      phase = 0;
      turn++;
    end
    marker_now = phase == 0;
    for (int p = 0; p < PLANES; p++) begin
      smp_turn[p] = marker_now;
      smp_valid[p] = 1'b0;
      smp_data[p] = 16'h0000;
    end
    if (beam_on && phase % SLOT_CYCLES == 0 && phase / SLOT_CYCLES < beam_slots) begin
      slot = phase / SLOT_CYCLES;
      for (int p = 0; p < PLANES; p++)
        if (p == beam_plane || beam_all_planes) begin
          smp_valid[p] = 1'b1;
          smp_data[p] = sample_value(slot);
        end
    end
  endfunction

  // result words of the beam plane, judged a turn at a time

  int expected_bunches = 4;
  int expected_bin [64];
  bit judge_turns = 0;
  bit judge_window = 0;
  int window_words = 0;
  int window_bunch [$];
  int turns_judged = 0;
  int bad_turns = 0;
  int settled_seen [64];
  int words_seen = 0;

  function automatic void take_result(logic [31:0] word);
    int p;
    int bunch;
    p = word[31:30];
    bunch = word[29:24];
    words_seen++;
    if (p != beam_plane && !beam_all_planes) begin
      fail($sformatf("result word %08h of plane %0d, which has no beam", word, p));
      return;
    end
    window_words++;
    window_bunch.push_back(bunch);
    if (bunch >= expected_bunches) begin
      fail($sformatf("result word %08h of bunch %0d, the mask has %0d bunches", word, bunch, expected_bunches));
      return;
    end
    if (word[23]) begin
      settled_seen[bunch]++;
      if (int'(word[21:17]) != expected_bin[bunch])
        fail($sformatf("bunch %0d peaks at bin %0d, its slot carries bin %0d (word %08h)",
                       bunch, word[21:17], expected_bin[bunch], word));
    end
  endfunction

  function automatic void close_window();
    string order;
    bit good;
    if (judge_window) begin
      turns_judged++;
      good = window_words == expected_bunches;
      order = "";
      foreach (window_bunch[i]) begin
        order = {order, $sformatf(" %0d", window_bunch[i])};
        if (window_bunch[i] != i)
          good = 0;
      end
      if (!good) begin
        bad_turns++;
        if (bad_turns == 1)
          fail($sformatf("turn %0d gave %0d result words of bunches%s, expected bunches 0 to %0d in order",
                         turn, window_words, order, expected_bunches - 1));
      end
    end
    judge_window = judge_turns;
    window_words = 0;
    window_bunch.delete();
  endfunction

  event stepped;

  always @(negedge clk) begin
    res_ready = 1'b1;
    if (res_valid === 1'b1)
      take_result(res_data);
    drive_samples();
    if (marker_now)
      close_window();
    -> stepped;
  end

  task automatic step_cycles(int count);
    repeat (count)
      @(stepped);
  endtask

  task automatic wait_marker();
    @(stepped);
    while (!marker_now)
      @(stepped);
  endtask

  task automatic stop_judging();
    judge_turns = 0;
    judge_window = 0;
  endtask

  // AXI4-Lite master, inputs change half a clk period after the aclk edge

  task automatic axi_drive_point();
    @(posedge aclk);
    #(period_ns / 2.0);
  endtask

  task automatic axi_sample_point();
    @(negedge aclk);
    #(period_ns / 2.0);
  endtask

  longint write_issued;
  longint write_answered;
  longint ready_first;
  longint write_taken;

  // the address and data are offered together and held until both are taken
  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    bit address_taken;
    bit data_taken;
    bit address_now;
    bit data_now;
    axi_drive_point();
    write_issued = cycle;
    ready_first = -1;
    awaddr = address;
    wdata = data;
    wstrb = strobe;
    awvalid = 1'b1;
    wvalid = 1'b1;
    address_taken = 0;
    data_taken = 0;
    while (!(address_taken && data_taken)) begin
      axi_sample_point();
      if (ready_first < 0 && (awready === 1'b1 || wready === 1'b1))
        ready_first = cycle;
      address_now = awvalid && awready === 1'b1;
      data_now = wvalid && wready === 1'b1;
      if (address_now && data_now)
        write_taken = cycle;
      axi_drive_point();
      if (address_now) begin
        address_taken = 1;
        awvalid = 1'b0;
      end
      if (data_now) begin
        data_taken = 1;
        wvalid = 1'b0;
      end
      if (cycle - write_issued > 2000) begin
        fail($sformatf("write to %03h not taken", address));
        awvalid = 1'b0;
        wvalid = 1'b0;
        return;
      end
    end
    bready = 1'b1;
    do
      axi_sample_point();
    while (bvalid !== 1'b1);
    if (bresp !== 2'b00)
      fail($sformatf("write response %0d at %03h", bresp, address));
    write_answered = cycle;
    axi_drive_point();
    bready = 1'b0;
  endtask

  longint read_taken;

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    axi_drive_point();
    araddr = address;
    arvalid = 1'b1;
    do
      axi_sample_point();
    while (arready !== 1'b1);
    read_taken = cycle;
    axi_drive_point();
    arvalid = 1'b0;
    rready = 1'b1;
    do
      axi_sample_point();
    while (rvalid !== 1'b1);
    data = rdata;
    if (rresp !== 2'b00)
      fail($sformatf("read response %0d at %03h", rresp, address));
    axi_drive_point();
    rready = 1'b0;
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] mask, logic [31:0] value, string name);
    logic [31:0] data;
    axi_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s reads %08h, expected %08h under mask %08h", name, data, value, mask));
  endtask

  function automatic logic [11:0] plane_base(int p);
    return 12'(256 * (p + 1));
  endfunction

  // event counters of every plane, TURN_ERRORS to CLEARS

  localparam int COUNTERS = 4;
  localparam string COUNTER_NAME [COUNTERS] = '{"TURN_ERRORS", "OVERFLOWS", "MISSED", "CLEARS"};

  logic [31:0] counter_value [PLANES][COUNTERS];

  function automatic logic [11:0] counter_address(int p, int c);
    return plane_base(p) + 12'h040 + 12'(4 * c);
  endfunction

  task automatic read_counters();
    for (int p = 0; p < PLANES; p++)
      for (int c = 0; c < COUNTERS; c++)
        axi_read(counter_address(p, c), counter_value[p][c]);
  endtask

  // JTAG

  task automatic tap_cycle(bit mode, bit data_in, output bit data_out);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  task automatic tap_reset();
    bit ignored;
    repeat (5)
      tap_cycle(1, 0, ignored);
    tap_cycle(0, 0, ignored);
  endtask

  task automatic tap_instruction(logic [3:0] code);
    bit ignored;
    logic [3:0] captured;
    tap_cycle(1, 0, ignored);
    tap_cycle(1, 0, ignored);
    tap_cycle(0, 0, ignored);
    tap_cycle(0, 0, ignored);
    for (int i = 0; i < 4; i++)
      tap_cycle(i == 3, code[i], captured[i]);
    tap_cycle(1, 0, ignored);
    tap_cycle(0, 0, ignored);
    if (captured !== 4'b0001)
      fail($sformatf("instruction register captured %b", captured));
  endtask

  longint update_cycle;

  task automatic tap_data(int length, logic [31:0] data_in, output logic [31:0] data_out);
    bit ignored;
    data_out = '0;
    tap_cycle(1, 0, ignored);
    tap_cycle(0, 0, ignored);
    tap_cycle(0, 0, ignored);
    for (int i = 0; i < length; i++)
      tap_cycle(i == length - 1, data_in[i], data_out[i]);
    tap_cycle(1, 0, ignored);
    update_cycle = cycle;
    tap_cycle(0, 0, ignored);
  endtask

  task automatic tap_status(output logic [21:0] status);
    logic [31:0] value;
    tap_instruction(IR_BIST_STATUS);
    tap_data(22, 32'h0, value);
    status = value[21:0];
  endtask

  // cases

  task automatic run_mask_strobes();
    logic [11:0] base;
    int waited;
    int words_before;

    base = plane_base(beam_plane);
    for (int s = 0; s < SLOTS; s++) begin
      slot_bin[s] = 7;
      slot_phase[s] = real'($urandom_range(0, 999)) / 1000.0;
    end
    slot_bin[0] = 1;
    slot_bin[8] = 2;
    slot_bin[16] = 3;
    slot_bin[17] = 5;
    expected_bin[0] = 1;
    expected_bin[1] = 2;
    expected_bin[2] = 3;
    expected_bin[3] = 5;
    expected_bunches = 4;
    beam_on = 1;

    // byte writes while the plane is disabled
    axi_write(base + 12'h004, 32'h0000_0001, 4'hf);
    axi_write(base + 12'h004, 32'h0000_0100, 4'h2);
    axi_write(base + 12'h008, 32'h0000_0003, 4'h1);
    axi_write(base + 12'h000, 32'h0000_0000, 4'hf);
    axi_write(CONTROL, 32'h0000_0004, 4'hf);

    // wait for the first words, then judge every turn until every bunch has settled
    waited = 0;
    while (words_seen == 0 && waited < 6) begin
      wait_marker();
      waited++;
    end
    if (words_seen == 0)
      fail("no result words from the plane after its enable");
    wait_marker();
    judge_turns = 1;
    judge_window = 1;
    repeat (36)
      wait_marker();
    for (int b = 0; b < expected_bunches; b++)
      if (settled_seen[b] == 0)
        fail($sformatf("no settled result word of bunch %0d", b));

    // writes while enabled: a byte write is refused and flagged, a write of neither byte is not
    expect_register(base + 12'h050, 32'h3, 32'h0, "FLAGS before the refused write");
    axi_write(base + 12'h004, 32'h0000_00ff, 4'h1);
    step_cycles(24);
    expect_register(base + 12'h050, 32'h3, 32'h2, "FLAGS after a MASK0 write with WSTRB 0x1 while enabled");
    axi_write(base + 12'h050, 32'h0000_0002, 4'hf);
    step_cycles(8);
    expect_register(base + 12'h050, 32'h3, 32'h0, "FLAGS after its clear");
    axi_write(base + 12'h004, 32'hffff_ffff, 4'h4);
    step_cycles(24);
    expect_register(base + 12'h050, 32'h3, 32'h0, "FLAGS after a MASK0 write with WSTRB 0x4 while enabled");
    wait_marker();
    wait_marker();

    // writes that strobe neither byte while disabled leave the mask as it was
    stop_judging();
    axi_write(CONTROL, 32'h0000_0000, 4'hf);
    step_cycles(40);
    axi_write(base + 12'h004, 32'hffff_ffff, 4'h4);
    axi_write(base + 12'h008, 32'hffff_ffff, 4'h8);
    axi_write(base + 12'h00c, 32'hffff_ffff, 4'h0);
    axi_write(base + 12'h010, 32'hffff_ffff, 4'hc);
    step_cycles(24);
    expect_register(base + 12'h050, 32'h3, 32'h0, "FLAGS after writes while disabled");
    words_before = words_seen;
    axi_write(CONTROL, 32'h0000_0004, 4'hf);
    waited = 0;
    while (words_seen == words_before && waited < 6) begin
      wait_marker();
      waited++;
    end
    if (words_seen == words_before)
      fail("no result words from the plane after its second enable");
    wait_marker();
    judge_turns = 1;
    judge_window = 1;
    repeat (3)
      wait_marker();
    if (turns_judged < 40)
      fail($sformatf("only %0d turns judged", turns_judged));
    if (bad_turns > 1)
      fail($sformatf("%0d of %0d turns gave other bunches than the mask's", bad_turns, turns_judged));
  endtask

  task automatic run_bist_aresetn();
    logic [31:0] value;
    logic [21:0] status;
    longint start_cycle;
    longint first_clearing;
    longint late_read;

    beam_on = 0;
    expect_register(ID, 32'hffff_ffff, 32'h4254_5431, "ID");
    expect_register(STATUS, 32'h1fff, 32'h0f00, "STATUS before the run");

    tap_reset();
    tap_instruction(IR_BIST_START);
    tap_data(1, 32'h1, value);
    start_cycle = update_cycle;

    step_cycles(300);
    expect_register(STATUS, 32'h1000, 32'h1000, "STATUS bit 12 during the run");
    expect_register(BIST_RESULT, 32'h3f_ffff, 32'h20_0000, "BIST_RESULT during the run");

    // aresetn for 4 aclk cycles, 1,000 clk cycles after the request
    while (cycle < start_cycle + 1000)
      @(stepped);
    axi_drive_point();
    aresetn = 1'b0;
    repeat (4)
      axi_drive_point();
    aresetn = 1'b1;

    // the enable goes in with the first cycle in which the ready outputs are high
    axi_write(CONTROL, 32'h0000_0001, 4'hf);
    if (ready_first != write_taken)
      fail($sformatf("the ready outputs rose at cycle %0d, the write went in at %0d", ready_first, write_taken));

    // The enable reaches the partition within 8 cycles of the write response, and its input,
    // state and status registers and the top's status register add four, so every STATUS read
    // taken 12 cycles after the response must see the clear.
    first_clearing = -1;
    late_read = -1;
    while (first_clearing < 0 && cycle < write_answered + 200) begin
      axi_read(STATUS, value);
      if (value[12] !== 1'b0)
        fail($sformatf("STATUS %08h after aresetn: BIST busy", value));
      if (value[0] === 1'b1)
        first_clearing = read_taken;
      else if (read_taken >= write_answered + 12 && late_read < 0)
        late_read = read_taken;
    end
    if (first_clearing < 0)
      fail("plane 0 did not start its clear within 200 cycles of its enable");
    else
      $display("plane 0 clearing in a STATUS read taken %0d cycles after the write response", first_clearing - write_answered);
    if (late_read >= 0)
      fail($sformatf("STATUS bit 0 low in a read taken %0d cycles after the enable's write response", late_read - write_answered));
    expect_register(BIST_RESULT, 32'h3f_ffff, 32'h0, "BIST_RESULT after aresetn");

    // no run reports done, and no memory stays under test, until well past the end of a whole run
    while (cycle < start_cycle + 7000) begin
      axi_read(STATUS, value);
      if (first_clearing < 0 && value[0] === 1'b1) begin
        first_clearing = read_taken;
        $display("plane 0 clearing in a STATUS read taken %0d cycles after the write response", first_clearing - write_answered);
      end
      axi_read(BIST_RESULT, value);
      if (value[21:0] !== 22'h0)
        fail($sformatf("BIST_RESULT %08h after aresetn", value));
      axi_read(STATUS, value);
      if (value[12] !== 1'b0)
        fail($sformatf("STATUS %08h after aresetn: BIST busy", value));
      step_cycles(150);
    end
    expect_register(STATUS, 32'h1001, 32'h0, "STATUS once the clear has ended");
    tap_status(status);
    if (status !== 22'h0)
      fail($sformatf("BIST_STATUS %06h over JTAG after aresetn", status));
  endtask

  task automatic run_counter_clears();
    logic [31:0] value;
    logic [31:0] expected [PLANES][COUNTERS];
    logic [31:0] data;
    logic [3:0] strobe;
    int waited;

    // plane p masks slots 0 to 3 + p, and only slots 0 and 1 carry a position
    for (int p = 0; p < PLANES; p++)
      axi_write(plane_base(p) + 12'h004, 32'((1 << (4 + p)) - 1), 4'hf);
    beam_all_planes = 1;
    beam_slots = 2;
    expected_bunches = 7;
    beam_on = 1;
    axi_write(CONTROL, 32'h0000_000f, 4'hf);

    // every plane live
    waited = 0;
    do begin
      wait_marker();
      step_cycles(30);
      axi_read(STATUS, value);
      waited++;
    end while (value[7:4] !== 4'hf && waited < 6);
    if (value[7:4] !== 4'hf)
      fail($sformatf("STATUS %08h, not every plane live %0d turns after the enable", value, waited));
    repeat (2)
      wait_marker();

    // a turn without positions clears every plane, which then rests clean
    beam_on = 0;
    wait_marker();
    wait_marker();
    step_cycles(30);
    expect_register(STATUS, 32'hff, 32'h0f, "STATUS after a turn without positions");
    waited = 0;
    do begin
      step_cycles(50);
      axi_read(STATUS, value);
      waited += 50;
    end while (value[7:0] !== 8'h00 && waited < 3000);
    if (value[7:0] !== 8'h00)
      fail($sformatf("STATUS %08h, the planes did not end their clear", value));
    wait_marker();

    // The marker is brought forward 200 cycles into the turn. A clean plane counts one turn error
    // and restarts its turn, and the next marker comes a full turn later.
    step_cycles(200);
    phase = TURN_CYCLES - 1;
    wait_marker();
    wait_marker();
    step_cycles(30);

    // every counter but OVERFLOWS holds events, and all of them stay still
    read_counters();
    for (int p = 0; p < PLANES; p++) begin
      $display("plane %0d counters: TURN_ERRORS %0d, OVERFLOWS %0d, MISSED %0d, CLEARS %0d",
               p, counter_value[p][0], counter_value[p][1], counter_value[p][2], counter_value[p][3]);
      if (counter_value[p][0] !== 32'd1)
        fail($sformatf("plane %0d TURN_ERRORS reads %0d after one early marker", p, counter_value[p][0]));
      if (counter_value[p][1] !== 32'd0)
        fail($sformatf("plane %0d OVERFLOWS reads %0d with legal traffic", p, counter_value[p][1]));
      if (counter_value[p][2] === 32'd0)
        fail($sformatf("plane %0d MISSED reads 0 after live turns with masked slots empty", p));
      if (counter_value[p][3] !== 32'd2)
        fail($sformatf("plane %0d CLEARS reads %0d after its enable and one turn without positions", p, counter_value[p][3]));
      for (int c = 0; c < COUNTERS; c++)
        expected[p][c] = counter_value[p][c];
    end
    wait_marker();
    step_cycles(30);
    read_counters();
    for (int p = 0; p < PLANES; p++)
      for (int c = 0; c < COUNTERS; c++)
        if (counter_value[p][c] !== expected[p][c])
          fail($sformatf("plane %0d %s moved from %0d to %0d with the planes at rest",
                         p, COUNTER_NAME[c], expected[p][c], counter_value[p][c]));

    // clear one counter of one plane at a time, with each plane and counter meeting every strobe pattern
    for (int c = 0; c < COUNTERS; c++) begin
      for (int p = 0; p < PLANES; p++) begin
        data = $urandom();
        case ((p + c) % 4)
          0: strobe = 4'h0;
          1: strobe = 4'hf;
          2: strobe = 4'h2;
          default: strobe = 4'h8;
        endcase
        axi_write(counter_address(p, c), data, strobe);
        step_cycles(12);
        expected[p][c] = 32'd0;
        read_counters();
        for (int q = 0; q < PLANES; q++)
          for (int d = 0; d < COUNTERS; d++)
            if (counter_value[q][d] !== expected[q][d])
              fail($sformatf("plane %0d %s reads %0d, expected %0d, after writing %08h with WSTRB 0x%h to plane %0d %s",
                             q, COUNTER_NAME[d], counter_value[q][d], expected[q][d], data, strobe, p, COUNTER_NAME[c]));
      end
    end
  endtask

  // run

  initial begin
    rst_n = 1'b0;
    aresetn = 1'b0;
    trst_n = 1'b0;
    res_ready = 1'b1;
    awaddr = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wvalid = 1'b0;
    bready = 1'b0;
    araddr = '0;
    arvalid = 1'b0;
    rready = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    for (int p = 0; p < PLANES; p++) begin
      smp_data[p] = '0;
      smp_valid[p] = 1'b0;
      smp_turn[p] = 1'b0;
    end
    for (int b = 0; b < 64; b++) begin
      settled_seen[b] = 0;
      expected_bin[b] = -1;
    end

    if (!$value$plusargs("test=%s", test_name))
      test_name = "mask_strobes";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    repeat (8)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    step_cycles(20);

    case (test_name)
      "mask_strobes": run_mask_strobes();
      "bist_aresetn": run_bist_aresetn();
      "counter_clears": run_counter_clears();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    step_cycles(10);
    $display("test %s: %0d result words, %0d turns judged, %0d cycles", test_name, words_seen, turns_judged, cycle);
    if (errors != 0) begin
      $display("BENCH FAIL %s, %0d errors", test_name, errors);
      $error("%0d checks failed", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(period_ns * 100000.0);
    $display("BENCH FAIL watchdog at cycle %0d", cycle);
    $error("watchdog");
    $finish;
  end

endmodule
