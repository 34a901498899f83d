module btt_tb;

  import btt_model_pkg::*;

  localparam real PI = 3.14159265358979;
  localparam int NEVER = 1 << 30;
  localparam int ISOLATION = 24;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] GROWTH_RATIO = 12'h00C;
  localparam logic [11:0] GROWTH_LIMIT = 12'h010;
  localparam logic [11:0] RESULT_DROPS = 12'h014;
  localparam logic [11:0] BIST_RESULT = 12'h018;
  localparam logic [11:0] GROWTH_HISTORY = 12'h800;
  localparam logic [11:0] TUNE_HISTORY = 12'hC00;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_START = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  typedef struct {
    expect_t item;
    bit isolated;
    int turn;
  } pending_t;

  // clocks

  real period_ns;
  logic clk;
  logic aclk;
  logic tck;
  longint cycle;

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

  // tck runs from its own offset so that its edges drift against clk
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

  initial
    cycle = 0;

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

  int errors;
  string test_name;
  int trace_plane;

  function automatic void note(string text);
    $display("%0d: %s", cycle, text);
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL %s (cycle %0d)", text, cycle);
    if (errors == 20) begin
      $display("BENCH FAIL too many errors, run stopped");
      $finish;
    end
  endfunction

  // reference model and expected records

  plane_model planes [PLANES];
  tracker_model tracker;
  pending_t flag_queue [PLANES][$];
  pending_t result_queue [PLANES][$];
  longint last_record_cycle;
  longint engine_free [PLANES];
  bit drops_allowed;
  int drops_seen;
  int flags_seen [PLANES];
  int unstable_seen [PLANES];
  int results_seen [PLANES];
  int latency_worst;
  int latency_count;
  longint last_flag_cycle [PLANES][BUNCHES];
  int results_in_turn [int];
  int settled_since [PLANES][BUNCHES];

  // history words as the flags commit them, the latest few of each index
  longint commit_cycle [PLANES * BUNCHES][$];
  logic [31:0] commit_growth [PLANES * BUNCHES][$];
  logic [31:0] commit_tune [PLANES * BUNCHES][$];

  // beam and marker program of each plane

  int phase_cycle [PLANES];
  int bench_turn [PLANES];
  int turn_length [PLANES];
  longint marker_cycle [PLANES];
  int early_turn [PLANES];
  int early_at [PLANES];
  int glitch_turn [PLANES];
  int glitch_at [PLANES];
  int late_turn [PLANES];
  int late_by [PLANES];
  int drop_turn [PLANES];
  int drop_slot [PLANES];
  int beam_from [PLANES];
  int beam_to [PLANES];
  logic [191:0] filled [PLANES];
  bit junk [PLANES];
  real amplitude [PLANES];
  real growth [PLANES];
  int growth_from [PLANES];
  int noise [PLANES];
  real bunch_tune [PLANES][SLOTS];
  real bunch_phase [PLANES][SLOTS];
  real bunch_scale [PLANES][SLOTS];
  bit freeze_request [PLANES];
  bit frozen [PLANES];

  // output handshakes

  bit stall_mode;
  int stall_left;
  int rst_low_cycles;
  int aresetn_low_edges;
  bit started = 0;
  bit checking = 0;
  bit reset_acted = 0;
  event stepped;

  function automatic bit beam_on(int p);
    return bench_turn[p] >= beam_from[p] && bench_turn[p] < beam_to[p];
  endfunction

  function automatic logic [15:0] sample_value(int p, int slot);
    real a;
    real x;
    int value;
    int n;
    n = bench_turn[p];
    a = amplitude[p] * bunch_scale[p][slot];
    if (n > growth_from[p])
      a = a * $pow(growth[p], real'(n - growth_from[p]));
    x = a * $cos(2.0 * PI * (bunch_tune[p][slot] * n + bunch_phase[p][slot]));
    if (noise[p] > 0)
      x = x + real'($urandom_range(0, 2 * noise[p])) - real'(noise[p]);
    value = int'(x);
    if (value > 32767)
      value = 32767;
    if (value < -32768)
      value = -32768;
    return value[15:0];
  endfunction

  function automatic void drive_plane(int p);
    bit turn;
    bit valid;
    logic [15:0] data;
    int slot;

    phase_cycle[p]++;
    if (bench_turn[p] == early_turn[p] && phase_cycle[p] == early_at[p])
      phase_cycle[p] = 0;
    else if (phase_cycle[p] >= turn_length[p])
      phase_cycle[p] = 0;
    if (phase_cycle[p] == 0) begin
      bench_turn[p]++;
      turn_length[p] = (bench_turn[p] == late_turn[p]) ? TURN_CYCLES + late_by[p] : TURN_CYCLES;
      marker_cycle[p] = cycle + 1;
      if (freeze_request[p])
        frozen[p] = 1;
    end
    turn = phase_cycle[p] == 0 || (bench_turn[p] == glitch_turn[p] && phase_cycle[p] == glitch_at[p]);

    valid = 1'b0;
    data = 16'h0000;
    if (junk[p]) begin
      valid = $urandom_range(0, 3) == 0;
      data = 16'($urandom);
    end
    if (phase_cycle[p] % SLOT_CYCLES == 0 && phase_cycle[p] < SLOTS * SLOT_CYCLES) begin
      slot = phase_cycle[p] / SLOT_CYCLES;
      valid = beam_on(p) && filled[p][slot] && !(bench_turn[p] == drop_turn[p] && slot == drop_slot[p]);
      if (valid)
        data = sample_value(p, slot);
    end

    smp_turn[p] = turn;
    smp_valid[p] = valid;
    smp_data[p] = data;
    if (!frozen[p])
      planes[p].step(cycle + 1, turn, valid, data);
  endfunction

  function automatic void collect_records();
    pending_t fresh [$];
    pending_t entry;
    record_t rec;
    longint when;
    bit optional;

    for (int p = 0; p < PLANES; p++) begin
      while (planes[p].records.size() > 0) begin
        rec = planes[p].records.pop_front();
        when = planes[p].record_cycles.pop_front();
        optional = planes[p].record_optional.pop_front();
        entry.item = tracker.take(p, rec, when, optional);
        entry.isolated = 0;
        entry.turn = bench_turn[p];
        fresh.push_back(entry);
      end
      while (planes[p].problems.size() > 0)
        fail($sformatf("model: %s", planes[p].problems.pop_front()));
    end
    while (tracker.problems.size() > 0)
      fail($sformatf("model: %s", tracker.problems.pop_front()));

    if (fresh.size() == 0)
      return;

    // a bunch is uncontended when its plane's engine is idle and no other plane has a record near it
    if (fresh.size() == 1 && fresh[0].item.cycle - last_record_cycle >= ISOLATION
        && fresh[0].item.cycle >= engine_free[fresh[0].item.plane] + 2 * BINS)
      fresh[0].isolated = 1;
    last_record_cycle = fresh[0].item.cycle;
    foreach (fresh[i]) begin
      int p;
      p = fresh[i].item.plane;
      engine_free[p] = (fresh[i].item.cycle > engine_free[p] ? fresh[i].item.cycle : engine_free[p]) + BINS;
    end
    foreach (fresh[i]) begin
      if (fresh[i].item.plane == trace_plane)
        $display("expect plane %0d bunch %0d word %08h sampled %0d%s", trace_plane, fresh[i].item.bunch,
                 fresh[i].item.word, fresh[i].item.cycle, fresh[i].item.optional ? " optional" : "");
      flag_queue[fresh[i].item.plane].push_back(fresh[i]);
      result_queue[fresh[i].item.plane].push_back(fresh[i]);
    end
  endfunction

  function automatic void commit(expect_t item);
    int index;
    index = BUNCHES * item.plane + item.bunch;
    commit_cycle[index].push_back(cycle);
    commit_growth[index].push_back(item.growth_word);
    commit_tune[index].push_back(item.word);
    if (commit_cycle[index].size() > 3) begin
      void'(commit_cycle[index].pop_front());
      void'(commit_growth[index].pop_front());
      void'(commit_tune[index].pop_front());
    end
  endfunction

  function automatic void take_flag(int p, int bunch, bit unstable);
    pending_t head;
    int latency;

    while (flag_queue[p].size() > 0 && flag_queue[p][0].item.optional
           && !(flag_queue[p][0].item.bunch == bunch && flag_queue[p][0].item.unstable == unstable))
      void'(flag_queue[p].pop_front());
    if (flag_queue[p].size() == 0) begin
      if (!frozen[p])
        fail($sformatf("unexpected flag: plane %0d bunch %0d unstable %0d", p, bunch, unstable));
      return;
    end

    head = flag_queue[p].pop_front();
    if (head.item.bunch != bunch || head.item.unstable != unstable) begin
      fail($sformatf("flag mismatch on plane %0d: bunch %0d unstable %0d, expected bunch %0d unstable %0d",
                     p, bunch, unstable, head.item.bunch, head.item.unstable));
      return;
    end
    if (unstable && !head.item.settled)
      fail($sformatf("unstable flag on an unsettled record, plane %0d bunch %0d", p, bunch));

    commit(head.item);
    flags_seen[p]++;
    if (unstable)
      unstable_seen[p]++;
    last_flag_cycle[p][bunch] = cycle;
    latency = int'(cycle - head.item.cycle);
    if (head.isolated) begin
      latency_count++;
      if (latency > latency_worst)
        latency_worst = latency;
      if (latency > 40)
        fail($sformatf("flag latency %0d cycles on plane %0d bunch %0d", latency, p, bunch));
    end
  endfunction

  function automatic void take_result(logic [31:0] word);
    pending_t head;
    int p;
    p = word[31:30];

    while (result_queue[p].size() > 0 && result_queue[p][0].item.word != word
           && (result_queue[p][0].item.optional || drops_allowed)) begin
      if (!result_queue[p][0].item.optional)
        drops_seen++;
      void'(result_queue[p].pop_front());
    end
    if (result_queue[p].size() == 0) begin
      if (!frozen[p])
        fail($sformatf("unexpected result word %08h", word));
      return;
    end

    head = result_queue[p].pop_front();
    if (head.item.word != word) begin
      fail($sformatf("result mismatch on plane %0d: %08h, expected %08h", p, word, head.item.word));
      return;
    end
    results_seen[p]++;
    if (!word[23])
      settled_since[p][word[29:24]] = -1;
    else if (settled_since[p][word[29:24]] < 0)
      settled_since[p][word[29:24]] = head.turn;
    if (results_in_turn.exists(bench_turn[0]))
      results_in_turn[bench_turn[0]]++;
    else
      results_in_turn[bench_turn[0]] = 1;
  endfunction

  function automatic void age_queues();
    for (int p = 0; p < PLANES; p++) begin
      while (flag_queue[p].size() > 0 && flag_queue[p][0].item.optional && cycle - flag_queue[p][0].item.cycle > 400)
        void'(flag_queue[p].pop_front());
      while (result_queue[p].size() > 0 && result_queue[p][0].item.optional && cycle - result_queue[p][0].item.cycle > 400)
        void'(result_queue[p].pop_front());
      if (flag_queue[p].size() > 0 && cycle - flag_queue[p][0].item.cycle > 2000) begin
        fail($sformatf("no flag for plane %0d bunch %0d sampled at cycle %0d", p,
                       flag_queue[p][0].item.bunch, flag_queue[p][0].item.cycle));
        void'(flag_queue[p].pop_front());
      end
      if (!drops_allowed && result_queue[p].size() > 0 && cycle - result_queue[p][0].item.cycle > 2500) begin
        fail($sformatf("no result for plane %0d bunch %0d sampled at cycle %0d", p,
                       result_queue[p][0].item.bunch, result_queue[p][0].item.cycle));
        void'(result_queue[p].pop_front());
      end
    end
  endfunction

  function automatic void make_optional(int p);
    for (int i = 0; i < flag_queue[p].size(); i++)
      flag_queue[p][i].item.optional = 1;
    for (int i = 0; i < result_queue[p].size(); i++)
      result_queue[p][i].item.optional = 1;
  endfunction

  // every clk cycle: outputs of the last edge, then inputs for the next one

  always @(negedge clk) begin
    if (started && tracker != null) begin
      if (rst_low_cycles >= 4 && (res_valid !== 1'b0 || flag_valid !== 1'b0))
        fail("res_valid or flag_valid high during rst_n");
      if (checking && $isunknown({res_valid, flag_valid}))
        fail("res_valid or flag_valid unknown");

      // outputs are judged only once rst_n has held them low, so that a start from any state passes
      if (reset_acted) begin
        if (flag_valid === 1'b1 && $isunknown({flag_unstable, flag_plane, flag_bunch}))
          fail("flag record unknown while flag_valid is high");
        if (res_valid === 1'b1 && $isunknown(res_data))
          fail("result word unknown while res_valid is high");
        if (flag_valid === 1'b1 && flag_plane == trace_plane)
          $display("flag plane %0d bunch %0d unstable %0d at %0d", flag_plane, flag_bunch, flag_unstable, cycle);
        if (flag_valid === 1'b1)
          take_flag(flag_plane, flag_bunch, flag_unstable);
      end

      if (stall_mode) begin
        if (stall_left == 0) begin
          res_ready = !res_ready;
          stall_left = res_ready ? $urandom_range(40, 250) : $urandom_range(100, 450);
        end else begin
          stall_left--;
        end
      end else begin
        res_ready = 1'b1;
      end
      if (reset_acted && res_valid === 1'b1 && res_ready && res_data[31:30] == trace_plane)
        $display("result %08h at %0d", res_data, cycle);
      if (reset_acted && res_valid === 1'b1 && res_ready)
        take_result(res_data);

      for (int p = 0; p < PLANES; p++)
        drive_plane(p);
      collect_records();
      if (cycle % 16 == 0)
        age_queues();
    end
    -> stepped;
  end

  // reset monitors

  always @(posedge clk) begin
    if (rst_n === 1'b0)
      rst_low_cycles++;
    else
      rst_low_cycles = 0;
    if (rst_low_cycles >= 4)
      reset_acted = 1;
  end

  always @(posedge aclk) begin
    if (aresetn === 1'b0)
      aresetn_low_edges++;
    else
      aresetn_low_edges = 0;
  end

  always @(negedge aclk) begin
    #(period_ns / 2.0);
    if (checking && (aresetn_low_edges > 2 || rst_low_cycles > 5)) begin
      if (awready !== 1'b0 || wready !== 1'b0 || arready !== 1'b0)
        fail("AXI ready high during reset");
    end
    if (checking && aresetn_low_edges > 2 && (bvalid !== 1'b0 || rvalid !== 1'b0))
      fail("AXI response valid during aresetn");
    if (checking && $isunknown({awready, wready, arready, bvalid, rvalid}))
      fail("AXI handshake output unknown");
  end

  // waiting

  task automatic step_cycles(int count);
    repeat (count)
      @(stepped);
  endtask

  task automatic wait_phase(int p, int turn, int phase);
    while (bench_turn[p] < turn || (bench_turn[p] == turn && phase_cycle[p] < phase))
      @(stepped);
  endtask

  // AXI4-Lite master, inputs change half a clk period after the aclk edge

  bit axi_busy;

  task automatic axi_drive_point();
    @(posedge aclk);
    #(period_ns / 2.0);
  endtask

  task automatic axi_sample_point();
    @(negedge aclk);
    #(period_ns / 2.0);
  endtask

  task automatic axi_lock();
    while (axi_busy)
      @(posedge aclk);
    axi_busy = 1;
    while (aresetn !== 1'b1)
      axi_drive_point();
  endtask

  task automatic axi_write_full(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                output longint issued, output longint answered, output bit done);
    axi_write_skewed(address, data, strobe, 0, 0, issued, answered, done);
  endtask

  // skew > 0 presents the data that many aclk cycles after the address, skew < 0 the address after the data
  task automatic axi_write_skewed(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                  input int skew, input int response_wait,
                                  output longint issued, output longint answered, output bit done);
    bit address_taken;
    bit data_taken;
    bit address_now;
    bit data_now;
    int age;

    axi_lock();
    axi_drive_point();
    issued = cycle;
    awaddr = address;
    wdata = data;
    wstrb = strobe;
    awvalid = skew >= 0;
    wvalid = skew <= 0;
    address_taken = 0;
    data_taken = 0;
    done = 0;
    age = 0;
    while (!(address_taken && data_taken) && aresetn === 1'b1) begin
      axi_sample_point();
      if (aresetn !== 1'b1)
        break;
      address_now = awvalid && awready;
      data_now = wvalid && wready;
      axi_drive_point();
      age++;
      if (address_now) begin
        address_taken = 1;
        awvalid = 1'b0;
      end
      if (data_now) begin
        data_taken = 1;
        wvalid = 1'b0;
      end
      if (!address_taken && !awvalid && age >= -skew)
        awvalid = 1'b1;
      if (!data_taken && !wvalid && age >= skew)
        wvalid = 1'b1;
    end
    if (address_taken && data_taken) begin
      repeat (response_wait)
        axi_drive_point();
      bready = 1'b1;
      while (aresetn === 1'b1) begin
        axi_sample_point();
        if (bvalid === 1'b1 || aresetn !== 1'b1)
          break;
      end
      if (aresetn === 1'b1) begin
        if (bresp !== 2'b00)
          fail($sformatf("write response %0d at %03h", bresp, address));
        done = 1;
        axi_drive_point();
      end
      bready = 1'b0;
    end
    awvalid = 1'b0;
    wvalid = 1'b0;
    answered = cycle;
    axi_busy = 0;
  endtask

  task automatic axi_read_full(input logic [11:0] address, output logic [31:0] data,
                               output longint issued, output longint answered);
    axi_read_slow(address, 0, data, issued, answered);
  endtask

  task automatic axi_read_slow(input logic [11:0] address, input int response_wait, output logic [31:0] data,
                               output longint issued, output longint answered);
    axi_lock();
    axi_drive_point();
    issued = cycle;
    araddr = address;
    arvalid = 1'b1;
    data = 'x;
    while (aresetn === 1'b1) begin
      axi_sample_point();
      if (arready === 1'b1 || aresetn !== 1'b1)
        break;
    end
    if (aresetn === 1'b1) begin
      axi_drive_point();
      arvalid = 1'b0;
      repeat (response_wait)
        axi_drive_point();
      rready = 1'b1;
      while (aresetn === 1'b1) begin
        axi_sample_point();
        if (rvalid === 1'b1 || aresetn !== 1'b1)
          break;
      end
      if (aresetn === 1'b1) begin
        data = rdata;
        if (rresp !== 2'b00)
          fail($sformatf("read response %0d at %03h", rresp, address));
        axi_drive_point();
      end
      rready = 1'b0;
    end
    arvalid = 1'b0;
    answered = cycle;
    axi_busy = 0;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    longint issued;
    longint answered;
    bit done;
    axi_write_full(address, data, 4'hf, issued, answered, done);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    longint issued;
    longint answered;
    axi_read_full(address, data, issued, answered);
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] mask, logic [31:0] value, string name);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s reads %08h, expected %08h under mask %08h", name, data, value, mask));
  endtask

  // plane configuration through the register file

  function automatic logic [11:0] plane_base(int p);
    return 12'(256 * (p + 1));
  endfunction

  task automatic write_plane(int p, int address, logic [15:0] data);
    longint issued;
    longint answered;
    bit done;
    axi_write_full(plane_base(p) + 12'(4 * address), {16'h0, data}, 4'hf, issued, answered, done);
    if (done)
      planes[p].configure(address, data);
  endtask

  task automatic configure_plane(int p, logic [191:0] mask, int k0);
    write_plane(p, 0, k0[15:0]);
    for (int m = 0; m < 12; m++)
      write_plane(p, m + 1, mask[16 * m +: 16]);
  endtask

  logic [3:0] plane_enables;

  task automatic set_enables(logic [3:0] enables);
    longint issued;
    longint answered;
    bit done;
    axi_write_full(CONTROL, {28'h0, enables}, 4'hf, issued, answered, done);
    for (int p = 0; p < PLANES; p++) begin
      if (enables[p] && !plane_enables[p])
        planes[p].enable(issued, answered);
      if (!enables[p] && plane_enables[p]) begin
        planes[p].disable_plane(issued);
        make_optional(p);
      end
    end
    plane_enables = enables;
  endtask

  task automatic clear_counters(int p);
    for (int i = 0; i < 4; i++)
      write_register(plane_base(p) + 12'h040 + 12'(4 * i), 32'h0);
    planes[p].counters_cleared();
  endtask

  task automatic check_counters(int p);
    if (!planes[p].counters_known)
      return;
    expect_register(plane_base(p) + 12'h040, 32'hffff, planes[p].turn_errors, $sformatf("TURN_ERRORS of plane %0d", p));
    expect_register(plane_base(p) + 12'h044, 32'hffff, planes[p].overflows, $sformatf("OVERFLOWS of plane %0d", p));
    expect_register(plane_base(p) + 12'h048, 32'hffff, planes[p].missed, $sformatf("MISSED of plane %0d", p));
    expect_register(plane_base(p) + 12'h04C, 32'hffff, planes[p].clears, $sformatf("CLEARS of plane %0d", p));
  endtask

  task automatic check_flags_register(int p);
    expect_register(plane_base(p) + 12'h050, 32'h3, {30'h0, planes[p].refused_flag, planes[p].excess_flag},
                    $sformatf("FLAGS of plane %0d", p));
  endtask

  task automatic check_status();
    logic [31:0] live;
    live = 0;
    for (int p = 0; p < PLANES; p++)
      live[p] = planes[p].is_live();
    expect_register(STATUS, 32'h1fff, {19'h0, 1'b0, 4'hf, live[3:0], 4'h0}, "STATUS");
  endtask

  // resets

  task automatic pulse_rst_n(int length);
    @(stepped);
    rst_n = 1'b0;
    for (int p = 0; p < PLANES; p++) begin
      planes[p].datapath_reset(cycle + 1);
      make_optional(p);
    end
    step_cycles(length);
    rst_n = 1'b1;
    for (int p = 0; p < PLANES; p++)
      planes[p].datapath_release(cycle + 1);
  endtask

  task automatic pulse_aresetn(int length);
    axi_drive_point();
    aresetn = 1'b0;
    for (int p = 0; p < PLANES; p++) begin
      planes[p].configuration_reset(cycle);
      make_optional(p);
    end
    tracker.configuration_reset();
    plane_enables = 4'h0;
    repeat (length)
      axi_drive_point();
    aresetn = 1'b1;
  endtask

  // every reset at its minimum length from the start

  initial begin
    rst_n = 1'b0;
    repeat (4)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    aresetn = 1'b0;
    repeat (4)
      @(posedge aclk);
    #(period_ns / 2.0);
    aresetn = 1'b1;
  end

  initial begin
    trst_n = 1'b0;
    repeat (2)
      @(posedge tck);
    @(negedge tck);
    trst_n = 1'b1;
  end

  // side tasks that run beside a test, started by an event, so that no test needs a fork

  event rst_n_go;
  int rst_n_delay;
  int rst_n_length;
  bit rst_n_busy = 0;

  initial
    forever begin
      @(rst_n_go);
      step_cycles(rst_n_delay);
      pulse_rst_n(rst_n_length);
      rst_n_busy = 0;
    end

  task automatic start_rst_n(int delay, int length);
    rst_n_delay = delay;
    rst_n_length = length;
    rst_n_busy = 1;
    -> rst_n_go;
  endtask

  event aresetn_go;
  int aresetn_delay;
  bit aresetn_busy = 0;

  initial
    forever begin
      @(aresetn_go);
      step_cycles(aresetn_delay);
      pulse_aresetn(4);
      aresetn_busy = 0;
    end

  task automatic start_aresetn(int delay);
    aresetn_delay = delay;
    aresetn_busy = 1;
    -> aresetn_go;
  endtask

  event trst_n_go;
  bit trst_n_busy = 0;

  initial
    forever begin
      @(trst_n_go);
      pulse_trst_n();
      trst_n_busy = 0;
    end

  task automatic start_trst_n();
    trst_n_busy = 1;
    -> trst_n_go;
  endtask

  event read_go;
  logic [11:0] read_address;
  logic [31:0] read_value;
  longint read_issued;
  longint read_answered;
  bit read_busy = 0;

  initial
    forever begin
      @(read_go);
      axi_read_full(read_address, read_value, read_issued, read_answered);
      read_busy = 0;
    end

  task automatic start_read(logic [11:0] address);
    read_address = address;
    read_busy = 1;
    -> read_go;
  endtask

  task automatic finish_side_tasks();
    while (rst_n_busy || aresetn_busy || trst_n_busy || read_busy)
      @(stepped);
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
    tms = 1'b1;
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

  task automatic tap_data(int length, logic [31:0] data_in, output logic [31:0] data_out, output longint captured_at);
    bit ignored;
    data_out = '0;
    tap_cycle(1, 0, ignored);
    tap_cycle(0, 0, ignored);
    tap_cycle(0, 0, ignored);
    captured_at = cycle;
    for (int i = 0; i < length; i++)
      tap_cycle(i == length - 1, data_in[i], data_out[i]);
    tap_cycle(1, 0, ignored);
    tap_cycle(0, 0, ignored);
  endtask

  // trst_n for its minimum of two tck cycles, then IDCODE at once. The TAP ignores TMS on the two
  // tck edges that its release synchronizer takes, so the TMS sequence 1 0 1 0 0 from the release
  // leaves it in Run-Test/Idle with IDCODE selected. A TAP that woke at once would be in Shift-DR.
  task automatic pulse_trst_n();
    logic [31:0] value;
    longint captured_at;
    bit ignored;
    @(negedge tck);
    trst_n = 1'b0;
    repeat (2)
      @(negedge tck);
    trst_n = 1'b1;
    tms = 1'b1;
    tap_cycle(0, 0, ignored);
    tap_cycle(1, 0, ignored);
    tap_cycle(0, 0, ignored);
    tap_cycle(0, 0, ignored);
    tap_data(32, 32'h0, value, captured_at);
    if (value !== 32'h1B770001)
      fail($sformatf("IDCODE after trst_n %08h", value));
  endtask

  // IDCODE through Pause-IR and Pause-DR, after an empty data scan that goes from Capture-DR to Update-DR
  task automatic read_idcode_paused();
    bit ignored;
    logic [3:0] captured;
    logic [31:0] value;
    tap_cycle(1, 0, ignored);
    tap_cycle(0, 0, ignored);
    tap_cycle(1, 0, ignored);
    tap_cycle(1, 0, ignored);
    tap_cycle(0, 0, ignored);

    tap_cycle(1, 0, ignored);
    tap_cycle(1, 0, ignored);
    tap_cycle(0, 0, ignored);
    tap_cycle(0, 0, ignored);
    tap_cycle(0, IR_IDCODE[0], captured[0]);
    tap_cycle(1, IR_IDCODE[1], captured[1]);
    tap_cycle(0, 0, ignored);
    tap_cycle(0, 0, ignored);
    tap_cycle(1, 0, ignored);
    tap_cycle(0, 0, ignored);
    tap_cycle(0, IR_IDCODE[2], captured[2]);
    tap_cycle(1, IR_IDCODE[3], captured[3]);
    tap_cycle(1, 0, ignored);
    tap_cycle(0, 0, ignored);
    if (captured !== 4'b0001)
      fail($sformatf("instruction register captured %b through Pause-IR", captured));

    value = '0;
    tap_cycle(1, 0, ignored);
    tap_cycle(0, 0, ignored);
    tap_cycle(0, 0, ignored);
    for (int i = 0; i < 16; i++)
      tap_cycle(i == 15, 0, value[i]);
    tap_cycle(0, 0, ignored);
    tap_cycle(0, 0, ignored);
    tap_cycle(1, 0, ignored);
    tap_cycle(0, 0, ignored);
    for (int i = 16; i < 32; i++)
      tap_cycle(i == 31, 0, value[i]);
    tap_cycle(1, 0, ignored);
    tap_cycle(0, 0, ignored);
    if (value !== 32'h1B770001)
      fail($sformatf("IDCODE through Pause-DR %08h", value));
  endtask

  task automatic read_idcode();
    logic [31:0] value;
    longint captured_at;
    tap_instruction(IR_BYPASS);
    tap_instruction(IR_IDCODE);
    tap_data(32, 32'h0, value, captured_at);
    if (value !== 32'h1B770001)
      fail($sformatf("IDCODE %08h", value));
  endtask

  task automatic bist_status(output logic [21:0] status, output longint captured_at);
    logic [31:0] value;
    tap_instruction(IR_BIST_STATUS);
    tap_data(22, 32'h0, value, captured_at);
    status = value[21:0];
  endtask

  task automatic bist_start();
    logic [31:0] value;
    longint captured_at;
    tap_instruction(IR_BIST_START);
    tap_data(1, 32'h1, value, captured_at);
  endtask

  // stimulus set-up

  function automatic logic [191:0] train_mask(int trains, int length, int spacing, int first);
    logic [191:0] mask;
    mask = '0;
    for (int t = 0; t < trains; t++)
      for (int i = 0; i < length; i++)
        mask[(first + t * spacing + i) % SLOTS] = 1'b1;
    return mask;
  endfunction

  function automatic void set_beam(int p, logic [191:0] slots, real tune, real level, int noise_level);
    filled[p] = slots;
    amplitude[p] = level;
    noise[p] = noise_level;
    for (int s = 0; s < SLOTS; s++) begin
      bunch_tune[p][s] = tune;
      bunch_phase[p][s] = real'($urandom_range(0, 999)) / 1000.0;
      bunch_scale[p][s] = 0.5 + real'($urandom_range(0, 500)) / 1000.0;
    end
  endfunction

  function automatic void reset_program();
    for (int p = 0; p < PLANES; p++) begin
      phase_cycle[p] = TURN_CYCLES - 1 - 37 * p;
      bench_turn[p] = 0;
      turn_length[p] = TURN_CYCLES;
      marker_cycle[p] = 0;
      early_turn[p] = NEVER;
      early_at[p] = 0;
      glitch_turn[p] = NEVER;
      glitch_at[p] = 0;
      late_turn[p] = NEVER;
      late_by[p] = 0;
      drop_turn[p] = NEVER;
      drop_slot[p] = 0;
      beam_from[p] = NEVER;
      beam_to[p] = NEVER;
      filled[p] = '0;
      junk[p] = 0;
      amplitude[p] = 0.0;
      growth[p] = 1.0;
      growth_from[p] = NEVER;
      noise[p] = 0;
      freeze_request[p] = 0;
      frozen[p] = 0;
      flags_seen[p] = 0;
      unstable_seen[p] = 0;
      results_seen[p] = 0;
      for (int b = 0; b < BUNCHES; b++) begin
        last_flag_cycle[p][b] = -1;
        settled_since[p][b] = -1;
      end
      for (int s = 0; s < SLOTS; s++) begin
        bunch_tune[p][s] = 0.0;
        bunch_phase[p][s] = 0.0;
        bunch_scale[p][s] = 1.0;
      end
    end
  endfunction

  // end of a run

  task automatic finish_test();
    logic [31:0] value;

    for (int p = 0; p < PLANES; p++)
      freeze_request[p] = 1;
    while (!(frozen[0] && frozen[1] && frozen[2] && frozen[3]))
      @(stepped);
    stall_mode = 0;
    step_cycles(1500);

    for (int p = 0; p < PLANES; p++) begin
      for (int i = 0; i < flag_queue[p].size(); i++)
        if (!flag_queue[p][i].item.optional)
          fail($sformatf("no flag for plane %0d bunch %0d sampled at cycle %0d", p,
                         flag_queue[p][i].item.bunch, flag_queue[p][i].item.cycle));
      for (int i = 0; i < result_queue[p].size(); i++)
        if (!result_queue[p][i].item.optional) begin
          if (drops_allowed)
            drops_seen++;
          else
            fail($sformatf("no result for plane %0d bunch %0d sampled at cycle %0d", p,
                           result_queue[p][i].item.bunch, result_queue[p][i].item.cycle));
        end
      flag_queue[p].delete();
      result_queue[p].delete();
    end
    read_register(RESULT_DROPS, value);
    if (value[15:0] != 16'(drops_seen))
      fail($sformatf("RESULT_DROPS %0d, expected %0d", value[15:0], drops_seen));
    if (drops_seen != 0)
      clear_result_drops();

    $display("flags per plane %0d %0d %0d %0d, unstable %0d %0d %0d %0d, results %0d %0d %0d %0d, dropped %0d",
             flags_seen[0], flags_seen[1], flags_seen[2], flags_seen[3],
             unstable_seen[0], unstable_seen[1], unstable_seen[2], unstable_seen[3],
             results_seen[0], results_seen[1], results_seen[2], results_seen[3], drops_seen);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // runs

  // planes see their markers 37 cycles apart, and an enable at phase 250 of plane 0 lets every plane's clear end away from its markers
  task automatic enable_at(int p, int turn, logic [3:0] enables);
    wait_phase(p, turn, 250);
    set_enables(enables);
  endtask

  task automatic enable_soon(logic [3:0] enables);
    enable_at(0, phase_cycle[0] < 240 ? bench_turn[0] : bench_turn[0] + 1, enables);
  endtask

  task automatic run_workload();
    logic [191:0] mask;
    int first;
    int fewest;

    mask = train_mask(4, 16, 48, 0);
    for (int p = 0; p < PLANES; p++) begin
      set_beam(p, mask, 0.12 + 0.025 * p, 12000.0, 64);
      configure_plane(p, mask, (p % 2) * 2);
    end
    enable_at(0, 1, 4'hf);
    first = bench_turn[0] + 2;
    for (int p = 0; p < PLANES; p++)
      beam_from[p] = first;

    wait_phase(0, first + 36, 200);
    for (int p = 0; p < PLANES; p++)
      check_counters(p);
    check_status();

    fewest = NEVER;
    for (int t = first + 1; t < first + 36; t++)
      if (!results_in_turn.exists(t))
        fewest = 0;
      else if (results_in_turn[t] < fewest)
        fewest = results_in_turn[t];
    $display("FIGURE results_per_turn %0d", fewest);
    if (fewest < PLANES * BUNCHES)
      fail($sformatf("%0d result words in one turn, expected %0d", fewest, PLANES * BUNCHES));
    finish_test();
  endtask

  task automatic run_idle();
    logic [191:0] mask;
    mask = train_mask(4, 16, 48, 0);
    for (int p = 0; p < PLANES; p++) begin
      set_beam(p, mask, 0.2, 10000.0, 0);
      configure_plane(p, mask, 0);
    end
    enable_at(0, 1, 4'hf);
    wait_phase(0, bench_turn[0] + 2, 0);
    $display("FIGURE idle_from_ns %0d", longint'($realtime));
    wait_phase(0, bench_turn[0] + 4, 300);
    check_status();
    for (int p = 0; p < PLANES; p++)
      check_counters(p);
    if (flags_seen[0] + flags_seen[1] + flags_seen[2] + flags_seen[3] != 0)
      fail("records without beam");
    finish_test();
  endtask

  task automatic run_partial();
    logic [191:0] mask;
    int first;
    mask = train_mask(1, 16, 0, 40);
    for (int p = 0; p < 2; p++) begin
      set_beam(p, mask, 0.15 + 0.05 * p, 15000.0, 64);
      configure_plane(p, mask, 0);
    end
    enable_at(0, 1, 4'h3);
    first = bench_turn[0] + 2;
    beam_from[0] = first;
    beam_from[1] = first;
    wait_phase(0, first, 0);
    $display("FIGURE partial_from_ns %0d", longint'($realtime));
    wait_phase(0, first + 8, 300);
    check_status();
    finish_test();
  endtask

  task automatic run_latency();
    logic [191:0] mask;
    int first;
    mask = '0;
    for (int s = 0; s < 96; s += 8)
      mask[s] = 1'b1;
    for (int s = 96; s < 112; s++)
      mask[s] = 1'b1;
    for (int s = 120; s < SLOTS; s += 8)
      mask[s] = 1'b1;
    set_beam(0, mask, 0.2, 8000.0, 32);
    configure_plane(0, mask, 0);
    enable_at(0, 1, 4'h1);
    first = bench_turn[0] + 2;
    beam_from[0] = first;
    wait_phase(0, first + 4, 0);
    $display("FIGURE flag_latency_cycles %0d", latency_worst);
    if (latency_count < 20)
      fail($sformatf("only %0d uncontended records measured", latency_count));
    finish_test();
  endtask

  task automatic run_settle();
    logic [191:0] mask;
    int first;
    int after_reset;

    write_register(GROWTH_LIMIT, 32'd4);
    tracker.limit = 8'd4;
    mask = train_mask(2, 16, 96, 8);
    for (int p = 0; p < PLANES; p++) begin
      set_beam(p, mask, 0.11 + 0.03 * p, 6000.0, 16);
      configure_plane(p, mask, 0);
      beam_from[p] = 0;
    end
    for (int s = 0; s < SLOTS; s++)
      bunch_tune[1][s] = 5.0 / 32.0;
    growth[1] = 1.08;
    growth_from[1] = 0;
    amplitude[1] = 300.0;

    enable_at(0, 2, 4'hf);
    wait_phase(0, 8, 300);
    pulse_rst_n(4);
    after_reset = bench_turn[0];

    wait_phase(0, after_reset + 34, 0);
    if (unstable_seen[0] + unstable_seen[1] + unstable_seen[2] + unstable_seen[3] != 0)
      fail("unstable flag before the planes settled");
    wait_phase(0, after_reset + 42, 0);
    if (unstable_seen[1] == 0)
      fail("growing tone on plane 1 never flagged");
    if (unstable_seen[0] + unstable_seen[2] + unstable_seen[3] != 0)
      fail("steady tone flagged");
    finish_test();
  endtask

  task automatic run_errors();
    logic [191:0] mask;
    int first;

    mask = train_mask(2, 16, 90, 5);
    set_beam(0, mask, 0.17, 9000.0, 32);
    configure_plane(0, mask, 0);
    set_beam(1, {192{1'b1}}, 0.23, 9000.0, 32);
    configure_plane(1, mask, 1);
    junk[0] = 1;
    junk[1] = 1;
    set_beam(2, {192{1'b1}}, 0.19, 9000.0, 0);
    configure_plane(2, {192{1'b1}}, 2);
    set_beam(3, train_mask(1, 16, 0, 100), 0.14, 9000.0, 0);
    configure_plane(3, train_mask(1, 16, 0, 100), 0);

    enable_at(0, 1, 4'hf);
    first = bench_turn[0] + 2;
    for (int p = 0; p < PLANES; p++)
      beam_from[p] = first;
    wait_phase(0, first, 100);
    for (int p = 0; p < PLANES; p++)
      clear_counters(p);

    note("missing sample of one bunch");
    drop_turn[0] = first + 2;
    drop_slot[0] = 97;

    note("glitch marker, then a late marker");
    glitch_turn[1] = first + 3;
    glitch_at[1] = 301;
    late_turn[1] = first + 9;
    late_by[1] = 250;

    note("early marker at slot 70 with every slot masked");
    early_turn[2] = first + 4;
    early_at[2] = 70 * SLOT_CYCLES;

    note("a turn without any sample, then no beam");
    beam_to[3] = first + 4;

    wait_phase(0, first + 37, 200);
    if (settled_since[0][18] - drop_turn[0] != FULL_COUNT)
      fail($sformatf("bunch 18 of plane 0 settled %0d turns after its missing sample", settled_since[0][18] - drop_turn[0]));
    if (settled_since[0][17] < 0 || settled_since[0][17] > first + FULL_COUNT)
      fail($sformatf("bunch 17 of plane 0 settled from turn %0d", settled_since[0][17]));
    for (int p = 0; p < PLANES; p++) begin
      check_counters(p);
      check_flags_register(p);
    end
    check_status();

    excess_after_disable(3);
    finish_test();
  endtask

  // The plane is disabled between its 64th and 65th masked slot, and enabled again early in a
  // turn with a mask of exactly 64 slots, the last of them late in the turn. A slot count left
  // from before the disable would see that slot as the 65th.
  task automatic excess_after_disable(int p);
    logic [191:0] over;
    logic [191:0] full;
    logic [3:0] others;

    note($sformatf("mask excess on plane %0d, then a disable between its 64th and 65th slot", p));
    others = plane_enables & ~(4'(1) << p);
    set_enables(others);
    over = train_mask(1, 64, 0, 0);
    over[150] = 1'b1;
    configure_plane(p, over, 0);
    enable_at(p, bench_turn[p] + 1, others | (4'(1) << p));
    wait_phase(p, bench_turn[p] + 3, 250);
    if (!planes[p].excess_flag)
      fail($sformatf("plane %0d saw no mask excess", p));
    check_flags_register(p);
    set_enables(others);

    write_register(plane_base(p) + 12'h050, 32'h1);
    planes[p].excess_flag = 0;
    full = train_mask(1, 63, 0, 0);
    full[180] = 1'b1;
    configure_plane(p, full, 0);
    wait_phase(p, bench_turn[p] + 1, 10);
    set_enables(others | (4'(1) << p));
    wait_phase(p, bench_turn[p] + 2, 300);
    check_flags_register(p);
  endtask

  task automatic run_resets();
    logic [191:0] mask;
    logic [191:0] wide;
    int first;
    longint issued;
    longint answered;
    bit done;

    mask = train_mask(2, 8, 60, 10);
    for (int p = 0; p < 2; p++) begin
      set_beam(p, mask, 0.2 + 0.03 * p, 9000.0, 16);
      configure_plane(p, mask, 0);
    end
    enable_soon(4'h3);
    first = bench_turn[0] + 2;
    beam_from[0] = first;
    beam_from[1] = first;

    note("rst_n alone, released just after a marker, with a write waiting for ready");
    wait_phase(0, first + 2, 565);
    start_rst_n(0, 12);
    step_cycles(7);
    write_register(GROWTH_RATIO, 32'h1234);
    tracker.ratio = 16'h1234;
    finish_side_tasks();
    expect_register(GROWTH_RATIO, 32'hffff, 32'h1234, "GROWTH_RATIO after rst_n");
    expect_register(CONTROL, 32'hf, 32'h3, "CONTROL after rst_n");

    note("trst_n alone, then IDCODE at once");
    wait_phase(0, first + 4, 200);
    pulse_trst_n();
    read_idcode();

    note("aresetn alone in mid-traffic, then a mask write in the first aclk cycle");
    wait_phase(0, first + 5, 120);
    pulse_aresetn(4);
    wide = train_mask(1, 12, 0, 30);
    configure_plane(0, wide, 3);
    expect_register(GROWTH_RATIO, 32'hffff, 32'h1100, "GROWTH_RATIO after aresetn");
    expect_register(GROWTH_LIMIT, 32'hff, 32'h8, "GROWTH_LIMIT after aresetn");
    set_beam(0, wide, 0.21, 9000.0, 16);
    enable_soon(4'h1);
    wait_phase(0, bench_turn[0] + 3, 0);

    note("rst_n in each cycle of a configuration write to the disabled plane 2");
    beam_to[0] = bench_turn[0];
    for (int k = 0; k < 16; k++) begin
      step_cycles(40);
      start_rst_n(k, 4);
      write_plane(2, k % 13, 16'h0101 << (k % 8));
      finish_side_tasks();
    end
    set_beam(2, planes[2].next_pending ? planes[2].next_mask : planes[2].mask, 0.18, 9000.0, 16);
    beam_from[0] = bench_turn[0] + 3;
    beam_to[0] = NEVER;
    beam_from[2] = bench_turn[0] + 3;
    enable_soon(4'h5);
    wait_phase(0, bench_turn[0] + 5, 0);

    note("aresetn in each cycle of a configuration write to the disabled plane 3");
    for (int k = 0; k < 16; k++) begin
      step_cycles(60);
      start_aresetn(k);
      axi_write_full(plane_base(3) + 12'(4 * (k % 13)), 32'h00ff, 4'hf, issued, answered, done);
      finish_side_tasks();
    end
    planes[3].configuration_reset(cycle);
    set_beam(3, {192{1'b1}}, 0.18, 9000.0, 16);
    beam_from[3] = bench_turn[0] + 2;
    enable_soon(4'h8);
    wait_phase(0, bench_turn[0] + 3, 0);
    if (flags_seen[3] != 0)
      fail("plane 3 produced records after its configuration was reset");

    note("every reset at once, released in turn");
    wait_phase(0, bench_turn[0] + 1, 250);
    start_rst_n(0, 4);
    start_aresetn(0);
    start_trst_n();
    finish_side_tasks();
    configure_plane(1, mask, 0);
    enable_soon(4'h2);
    wait_phase(0, bench_turn[0] + 4, 300);
    check_status();
    finish_test();
  endtask

  task automatic run_stall();
    int first;
    drops_allowed = 1;
    set_beam(0, train_mask(1, 64, 0, 0), 0.12, 12000.0, 64);
    configure_plane(0, train_mask(1, 64, 0, 0), 0);
    set_beam(1, train_mask(1, 64, 0, 160), 0.16, 12000.0, 64);
    configure_plane(1, train_mask(1, 64, 0, 160), 1);
    for (int p = 2; p < PLANES; p++) begin
      set_beam(p, train_mask(4, 16, 48, 3 * p), 0.2, 12000.0, 64);
      configure_plane(p, train_mask(4, 16, 48, 3 * p), 0);
    end
    enable_at(0, 1, 4'hf);
    first = bench_turn[0] + 2;
    for (int p = 0; p < PLANES; p++)
      beam_from[p] = first;
    wait_phase(0, first, 0);
    stall_mode = 1;
    wait_phase(0, first + 7, 0);
    stall_mode = 0;
    wait_phase(0, first + 8, 300);
    for (int p = 0; p < PLANES; p++)
      check_counters(p);
    if (drops_seen == 0)
      fail("stalls dropped no result word");
    finish_test();
  endtask

  task automatic clear_result_drops();
    note("RESULT_DROPS cleared by a write");
    write_register(RESULT_DROPS, 32'h0);
    expect_register(RESULT_DROPS, 32'hffff, 32'h0, "RESULT_DROPS after a write");
    drops_seen = 0;
  endtask

  // a read near a write-back may return the word before or after it
  function automatic void check_history(int index, bit growth_side, logic [31:0] value, longint issued, longint answered);
    longint from;
    longint to;
    logic [31:0] wanted;
    bit accepted;
    accepted = 0;
    for (int j = 0; j < commit_cycle[index].size(); j++) begin
      from = commit_cycle[index][j] - 40;
      to = (j + 1 < commit_cycle[index].size()) ? commit_cycle[index][j + 1] + 40 : cycle + 1;
      wanted = growth_side ? commit_growth[index][j] : commit_tune[index][j];
      if (value === wanted && from <= answered && to >= issued)
        accepted = 1;
    end
    if (commit_cycle[index].size() > 0 && !accepted)
      fail($sformatf("%s history word %0d reads %08h between cycles %0d and %0d",
                     growth_side ? "growth" : "tune", index, value, issued, answered));
  endfunction

  task automatic aimed_history_reads(int p, int turns);
    int reads;
    int offset;
    int index;
    longint target;
    longint issued;
    longint answered;
    logic [31:0] value;
    bit growth_side;

    reads = 0;
    for (int t = 0; t < turns; t++) begin
      wait_phase(p, bench_turn[p] + 1, 0);
      for (int bunch = 0; bunch < planes[p].bunch_count(); bunch++) begin
        if (last_flag_cycle[p][bunch] < 0 || last_flag_cycle[p][bunch] >= marker_cycle[p])
          continue;
        offset = (bunch * 7 + t * 5) % 25 - 12;
        target = last_flag_cycle[p][bunch] + TURN_CYCLES + offset;
        if (target - 2 < cycle)
          continue;
        while (cycle < target - 2)
          @(stepped);
        growth_side = (bunch + t) % 2;
        index = BUNCHES * p + bunch;
        if (trace_plane == p)
          note($sformatf("read %s word %0d aimed at cycle %0d", growth_side ? "growth" : "tune", index, target));
        axi_read_full((growth_side ? GROWTH_HISTORY : TUNE_HISTORY) + 12'(4 * index), value, issued, answered);
        check_history(index, growth_side, value, issued, answered);
        reads++;
      end
    end
    $display("aimed history reads: %0d", reads);
    if (reads < 20)
      fail($sformatf("only %0d aimed history reads", reads));
  endtask

  task automatic run_axi();
    logic [191:0] mask;
    int first;
    logic [31:0] value;

    expect_register(ID, 32'hffffffff, 32'h42545431, "ID");
    expect_register(GROWTH_RATIO, 32'hffff, 32'h1100, "GROWTH_RATIO");
    expect_register(GROWTH_LIMIT, 32'hff, 32'h8, "GROWTH_LIMIT");
    expect_register(CONTROL, 32'hffffffff, 32'h0, "CONTROL");
    write_register(ID, 32'h0);
    expect_register(ID, 32'hffffffff, 32'h42545431, "ID after a write");
    expect_register(12'h01C, 32'hffffffff, 32'h0, "unmapped word 0x01C");
    expect_register(12'h7F0, 32'hffffffff, 32'h0, "unmapped word 0x7F0");
    begin
      longint issued;
      longint answered;
      bit done;
      logic [31:0] value;
      axi_write_full(GROWTH_RATIO, 32'h0000_5577, 4'h1, issued, answered, done);
      expect_register(GROWTH_RATIO, 32'hffff, 32'h1177, "GROWTH_RATIO after a byte write");
      note("writes with the address and the data apart, and slow responses");
      axi_write_skewed(GROWTH_LIMIT, 32'h21, 4'hf, 3, 2, issued, answered, done);
      expect_register(GROWTH_LIMIT, 32'hff, 32'h21, "GROWTH_LIMIT written with late data");
      axi_write_skewed(GROWTH_LIMIT, 32'h09, 4'hf, -4, 0, issued, answered, done);
      axi_read_slow(GROWTH_LIMIT, 3, value, issued, answered);
      if (value[7:0] !== 8'h09)
        fail($sformatf("GROWTH_LIMIT written with a late address reads %08h", value));
      axi_write_skewed(GROWTH_LIMIT, 32'h08, 4'hf, 1, 5, issued, answered, done);
      axi_read_slow(ID, 4, value, issued, answered);
      if (value !== 32'h42545431)
        fail($sformatf("ID read with a slow ready %08h", value));
      axi_write_full(GROWTH_RATIO, 32'h0000_1100, 4'h3, issued, answered, done);
    end

    mask = train_mask(2, 16, 96, 0);
    for (int p = 0; p < 3; p++) begin
      set_beam(p, mask, 0.14 + 0.04 * p, 10000.0, 16);
      configure_plane(p, mask, p);
    end
    expect_register(plane_base(0), 32'hffffffff, 32'h0, "K0 read");
    expect_register(plane_base(0) + 12'h004, 32'hffffffff, 32'h0, "MASK0 read");
    enable_at(0, 1, 4'h7);
    first = bench_turn[0] + 2;
    for (int p = 0; p < 3; p++)
      beam_from[p] = first;

    note("history reads aimed at the write-backs");
    wait_phase(0, first + 1, 0);
    aimed_history_reads(0, 3);

    note("configuration writes while enabled");
    write_plane(0, 0, 16'h0005);
    write_plane(1, 4, 16'hffff);
    for (int p = 0; p < PLANES; p++)
      check_flags_register(p);
    write_register(plane_base(0) + 12'h050, 32'h2);
    planes[0].refused_flag = 0;
    check_flags_register(0);

    note("disable planes 1 and 2 in the middle of a train, enable them again later");
    wait_phase(1, bench_turn[1] + 1, 30);
    set_enables(4'h5);
    wait_phase(2, bench_turn[2] + 1, 310);
    set_enables(4'h1);
    wait_phase(1, bench_turn[1], 400);
    if (flag_queue[1].size() != 0 || result_queue[1].size() != 0) begin
      for (int i = 0; i < flag_queue[1].size(); i++)
        if (!flag_queue[1][i].item.optional)
          fail("plane 1 record expected after its disable");
    end
    begin
      int earlier;
      earlier = flags_seen[1];
      step_cycles(600);
      if (flags_seen[1] != earlier)
        fail("plane 1 records while disabled");
      earlier = flags_seen[2];
      step_cycles(600);
      if (flags_seen[2] != earlier)
        fail("plane 2 records while disabled");
    end
    enable_soon(4'h7);

    note("aresetn alone in mid-traffic, then a new configuration");
    wait_phase(0, bench_turn[0] + 3, 150);
    pulse_aresetn(4);
    begin
      longint issued;
      longint answered;
      logic [31:0] value;
      axi_read_full(GROWTH_HISTORY + 12'(4 * 2), value, issued, answered);
      check_history(2, 1, value, issued, answered);
      axi_read_full(TUNE_HISTORY + 12'(4 * 3), value, issued, answered);
      check_history(3, 0, value, issued, answered);
    end
    expect_register(CONTROL, 32'hf, 32'h0, "CONTROL after aresetn");
    step_cycles(100);
    begin
      int earlier;
      earlier = flags_seen[0] + flags_seen[1] + flags_seen[2] + flags_seen[3];
      step_cycles(700);
      if (flags_seen[0] + flags_seen[1] + flags_seen[2] + flags_seen[3] != earlier)
        fail("records after aresetn disabled every plane");
    end
    mask = train_mask(3, 10, 50, 7);
    set_beam(0, mask, 0.24, 10000.0, 16);
    configure_plane(0, mask, 9);
    set_beam(3, mask, 0.3, 10000.0, 16);
    configure_plane(3, mask, 4);
    enable_soon(4'h9);
    for (int p = 0; p < PLANES; p++)
      beam_from[p] = bench_turn[0] + 2;
    wait_phase(0, bench_turn[0] + 4, 300);
    for (int p = 0; p < PLANES; p++)
      check_counters(p);
    check_status();
    finish_test();
  endtask

  task automatic run_bist();
    logic [21:0] status;
    longint captured_at;
    longint last_busy;
    longint read_answered_at;
    longint issued;
    longint answered;
    longint held_issued;
    longint started_at;
    bit done;
    logic [31:0] value;
    logic [191:0] mask;
    int first;

    mask = train_mask(2, 16, 80, 4);
    set_beam(0, mask, 0.17, 10000.0, 16);
    configure_plane(0, mask, 0);

    tms = 1'b1;
    tap_reset();
    read_idcode();
    read_idcode_paused();

    note("full run with a held enable and a waiting history read");
    bist_start();
    started_at = cycle;
    last_busy = -1;
    step_cycles(60);
    axi_write_full(CONTROL, 32'h1, 4'hf, held_issued, answered, done);
    expect_register(CONTROL, 32'hf, 32'h1, "CONTROL during BIST");
    expect_register(STATUS, 32'h1000, 32'h1000, "STATUS busy during BIST");
    start_read(GROWTH_HISTORY + 12'h010);
    bist_status(status, captured_at);
    if (status[21])
      last_busy = captured_at;
    else
      fail($sformatf("BIST not busy after its start, status %06h", status));
    note("trst_n during the run");
    pulse_trst_n();
    do begin
      bist_status(status, captured_at);
      if (status[21])
        last_busy = captured_at;
    end while (!status[18]);
    finish_side_tasks();
    if (read_value !== 32'h0)
      fail($sformatf("history read after BIST returns %08h", read_value));
    read_answered_at = read_answered;
    if (status[17:0] !== 18'h3ffff || status[21:19] !== 3'b000)
      fail($sformatf("BIST status %06h", status));

    // March C- takes ten operations on each of the 512 ring words
    if (captured_at - started_at < 10 * 512)
      fail($sformatf("BIST done %0d cycles after its start", captured_at - started_at));
    if (read_answered_at < last_busy)
      fail("history read answered while BIST was busy");
    expect_register(BIST_RESULT, 32'h3fffff, {10'h0, status}, "BIST_RESULT");
    planes[0].enable_held(held_issued, cycle);
    plane_enables = 4'h1;

    first = bench_turn[0] + 2;
    beam_from[0] = first;
    wait_phase(0, first + 3, 100);

    note("start refused while a plane is enabled");
    bist_start();
    bist_status(status, captured_at);
    if (!status[19] || status[21])
      fail($sformatf("BIST start with a plane enabled gives status %06h", status));
    wait_phase(0, bench_turn[0] + 2, 100);

    note("rst_n aborts a run");
    set_enables(4'h0);
    step_cycles(200);
    bist_start();
    step_cycles(1500);
    pulse_rst_n(4);
    step_cycles(300);
    bist_status(status, captured_at);
    if (!status[20] || status[21])
      fail($sformatf("BIST after rst_n gives status %06h", status));
    enable_soon(4'h1);
    wait_phase(0, bench_turn[0] + 4, 300);
    check_status();
    finish_test();
  endtask

  task automatic run_interp();
    logic [191:0] mask;
    int first;
    int count;
    real sum;
    real worst;
    real offset;

    // Bunches three slots apart reach the engine nine cycles apart, one more than a bunch takes,
    // so every second one waits a cycle for the bank parity while the one before it still writes.
    mask = train_mask(16, 1, 3, 20);
    set_beam(0, mask, 9.25 / 32.0, 12000.0, 0);
    for (int i = 0; i < 16; i++)
      bunch_phase[0][20 + 3 * i] = real'(i) / 16.0;
    configure_plane(0, mask, 6);

    set_beam(1, mask, 0.0, 12000.0, 0);
    for (int i = 0; i < 16; i++)
      bunch_tune[1][20 + 3 * i] = (3.0 + real'(i) / 16.0) / 32.0;
    configure_plane(1, mask, 0);

    // constant positions hold bin 0 exactly once the window is full, which puts the growth test on its boundary
    write_register(GROWTH_RATIO, 32'h1000);
    write_register(GROWTH_LIMIT, 32'd2);
    tracker.ratio = 16'h1000;
    tracker.limit = 8'd2;
    set_beam(2, mask, 0.0, 12000.0, 0);
    configure_plane(2, mask, 0);

    set_beam(3, mask, 0.0, 12000.0, 0);
    for (int i = 0; i < 16; i++)
      bunch_tune[3][20 + 3 * i] = (31.1 + real'(i) / 20.0) / 32.0;
    configure_plane(3, mask, 28);

    enable_at(0, 1, 4'hf);
    first = bench_turn[0] + 2;
    for (int p = 0; p < PLANES; p++)
      beam_from[p] = first;
    wait_phase(0, first + 34, 400);

    sum = 0.0;
    worst = 0.0;
    count = 0;
    for (int b = 0; b < 16; b++) begin
      logic [31:0] word;
      int index;
      index = b;
      if (commit_tune[index].size() == 0)
        continue;
      word = commit_tune[index][commit_tune[index].size() - 1];
      offset = real'(word[15:0]) / 2048.0 - 9.25;
      sum += offset;
      if ((offset < 0.0 ? -offset : offset) > (worst < 0.0 ? -worst : worst))
        worst = offset;
      count++;
    end
    if (unstable_seen[2] != 0)
      fail("constant positions flagged as growing");
    if (count != 16)
      fail($sformatf("only %0d tune words at 9.25 bins", count));
    else begin
      $display("tune at 9.25 bins: mean error %0.5f bins, largest single bunch %0.5f bins", sum / 16.0, worst);
      if ((sum / 16.0) > 0.003 || (sum / 16.0) < -0.003)
        fail("mean tune at 9.25 bins off by more than 0.003 bins");
    end
    finish_test();
  endtask

  // main

  initial begin
    string name;
    real limit_ns;
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    case (name)
      "workload", "interp", "settle", "errors": limit_ns = 450_000.0;
      "bist": limit_ns = 400_000.0;
      default: limit_ns = 250_000.0;
    endcase
    #(limit_ns);
    $display("BENCH FAIL watchdog after %0.0f ns in test %s", limit_ns, name);
    $finish;
  end

  initial begin
    int seed;

    errors = 0;
    started = 0;
    tms = 1'b1;
    tdi = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h00;
    res_ready = 1'b0;
    awaddr = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wvalid = 1'b0;
    bready = 1'b0;
    araddr = '0;
    arvalid = 1'b0;
    rready = 1'b0;
    axi_busy = 0;
    stall_mode = 0;
    stall_left = 0;
    drops_allowed = 0;
    drops_seen = 0;
    latency_worst = 0;
    latency_count = 0;
    last_record_cycle = -1000;
    for (int p = 0; p < PLANES; p++)
      engine_free[p] = -1000;
    rst_low_cycles = 0;
    aresetn_low_edges = 0;
    plane_enables = 4'h0;
    for (int p = 0; p < PLANES; p++) begin
      planes[p] = new(p);
      smp_data[p] = 16'h0000;
      smp_valid[p] = 1'b0;
      smp_turn[p] = 1'b0;
    end
    tracker = new();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("trace=%d", trace_plane))
      trace_plane = -1;
    void'($urandom(seed));
    reset_program();

    started = 1;
    checking = 0;
    while (!(rst_n === 1'b1 && aresetn === 1'b1 && trst_n === 1'b1))
      @(stepped);
    step_cycles(2);
    checking = 1;
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": run_workload();
      "idle": run_idle();
      "partial": run_partial();
      "latency": run_latency();
      "settle": run_settle();
      "errors": run_errors();
      "resets": run_resets();
      "stall": run_stall();
      "axi": run_axi();
      "bist": run_bist();
      "interp": run_interp();
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
  end

endmodule
