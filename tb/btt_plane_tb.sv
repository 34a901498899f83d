module btt_plane_tb;

  localparam int SLOTS = 192;
  localparam int SLOT_CYCLES = 3;
  localparam int TURN_CYCLES = 576;
  localparam real PI = 3.14159265358979;

  // clock

  real period_ns;
  logic clk;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.333;
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // design

  logic        rst_n;
  logic        cfg_rst_n;
  logic [15:0] smp_data;
  logic        smp_valid;
  logic        smp_turn;
  logic        cfg_enable;
  logic        cfg_write;
  logic [3:0]  cfg_addr;
  logic [15:0] cfg_data;
  logic [1:0]  cfg_strobe;
  logic        sts_rst_done;
  logic        sts_clearing;
  logic        sts_live;
  logic        sts_turn_error;
  logic        sts_overflow;
  logic        sts_missed;
  logic        sts_clear;
  logic        sts_excess;
  logic        sts_refused;
  logic [31:0] pk_data;
  logic        pk_valid;
  logic        pk_last;
  logic        pk_ready;
  logic        bist_start;
  logic        bist_busy;
  logic        bist_done;
  logic [3:0]  bist_pass;
  logic        scan_en;
  logic        test_mode;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  btt_plane dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .smp_turn(smp_turn),
    .cfg_enable(cfg_enable),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .cfg_strobe(cfg_strobe),
    .sts_rst_done(sts_rst_done),
    .sts_clearing(sts_clearing),
    .sts_live(sts_live),
    .sts_turn_error(sts_turn_error),
    .sts_overflow(sts_overflow),
    .sts_missed(sts_missed),
    .sts_clear(sts_clear),
    .sts_excess(sts_excess),
    .sts_refused(sts_refused),
    .pk_data(pk_data),
    .pk_valid(pk_valid),
    .pk_last(pk_last),
    .pk_ready(pk_ready),
    .bist_start(bist_start),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_pass(bist_pass),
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

  // beam program

  logic [191:0] filled = '0;
  int bunches = 0;
  int phase = TURN_CYCLES - 5;
  int turn = 0;
  real amplitude = 8000.0;
  real tune = 0.19;
  bit marker_now;
  longint marker_driven = 0;

  function automatic logic [15:0] sample_value(int slot);
    real x;
    x = amplitude * (0.6 + 0.4 * real'(slot % 7) / 6.0) * $cos(2.0 * PI * (tune * turn + real'(slot) / 17.0));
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
    if (marker_now)
      marker_driven = cycle;
    smp_turn = marker_now;
    smp_valid = 1'b0;
    smp_data = 16'h0000;
    if (phase % SLOT_CYCLES == 0) begin
      slot = phase / SLOT_CYCLES;
      smp_valid = filled[slot];
      if (filled[slot])
        smp_data = sample_value(slot);
    end
  endfunction

  // peak records as beats on pk_*

  int beat = 0;
  logic [5:0] record_bunch;
  int records = 0;
  int in_order = 0;
  int last_bunch = -1;
  bit valid_before = 0;
  bit record_started = 0;

  // a record offered while guarded is a fault
  bit guard = 0;
  longint guard_from;
  int guard_breaks;
  longint guard_first;

  int overflow_pulses = 0;
  int clear_pulses = 0;
  bit clearing_seen = 0;
  bit clearing_ended = 0;
  longint overflow_cycle [$];
  longint clear_cycle [$];

  function automatic void watch_outputs();
    record_started = pk_valid === 1'b1 && !valid_before;
    valid_before = pk_valid === 1'b1;

    // a record cut short by a disable is dropped
    if (guard && cycle == guard_from)
      beat = 0;
    if (guard && cycle >= guard_from && pk_valid !== 1'b0) begin
      if (guard_breaks == 0)
        guard_first = cycle - guard_from + 4;
      guard_breaks++;
    end

    if (pk_valid === 1'b1 && pk_ready === 1'b1) begin
      if (beat == 0)
        record_bunch = pk_data[5:0];
      if (pk_last !== (beat == 4))
        fail($sformatf("pk_last is %b on beat %0d", pk_last, beat));
      beat = (beat == 4) ? 0 : beat + 1;
      if (beat == 0) begin
        records++;
        if (record_bunch == 0)
          in_order = 1;
        else if (int'(record_bunch) == last_bunch + 1)
          in_order++;
        else
          in_order = 0;
        last_bunch = record_bunch;
      end
    end

    if (sts_overflow === 1'b1) begin
      overflow_pulses++;
      overflow_cycle.push_back(cycle);
    end
    if (sts_clear === 1'b1) begin
      clear_pulses++;
      clear_cycle.push_back(cycle);
    end
    if (sts_clearing === 1'b1)
      clearing_seen = 1;
    if (clearing_seen && sts_clearing === 1'b0)
      clearing_ended = 1;
  endfunction

  // every cycle: outputs of the last edge, then inputs for the next

  event stepped;
  logic ready_level = 1'b1;

  always @(negedge clk) begin
    pk_ready = ready_level;
    drive_samples();
    watch_outputs();
    -> stepped;
  end

  task automatic step_cycles(int count);
    repeat (count)
      @(stepped);
  endtask

  task automatic wait_for(string what, int limit, ref bit condition);
    int waited;
    waited = 0;
    while (!condition) begin
      @(stepped);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no %s within %0d cycles", what, limit));
        return;
      end
    end
  endtask

  task automatic wait_marker();
    @(stepped);
    while (!marker_now)
      @(stepped);
  endtask

  task automatic wait_in_order(int count, int limit);
    int waited;
    waited = 0;
    while (in_order < count) begin
      @(stepped);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no %0d records in bunch order within %0d cycles (%0d in order, last bunch %0d)",
                       count, limit, in_order, last_bunch));
        return;
      end
    end
  endtask

  // configuration port

  task automatic write_config(int address, logic [15:0] data);
    cfg_write = 1'b1;
    cfg_addr = 4'(address);
    cfg_data = data;
    cfg_strobe = 2'b11;
    @(stepped);
    cfg_write = 1'b0;
    step_cycles(5);
  endtask

  function automatic logic [191:0] train_mask(int trains, int length, int spacing, int first);
    logic [191:0] mask;
    mask = '0;
    for (int t = 0; t < trains; t++)
      for (int i = 0; i < length; i++)
        mask[(first + t * spacing + i) % SLOTS] = 1'b1;
    return mask;
  endfunction

  task automatic configure(logic [191:0] mask, int k0);
    write_config(0, 16'(k0));
    for (int word = 0; word < 12; word++)
      write_config(word + 1, mask[16 * word +: 16]);
    filled = mask;
    bunches = 0;
    for (int slot = 0; slot < SLOTS; slot++)
      bunches += int'(mask[slot]);
  endtask

  task automatic reset_plane();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    step_cycles(8);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    step_cycles(4);
    if (sts_rst_done !== 1'b1)
      fail("sts_rst_done low after the resets");
  endtask

  // enable, clear, and a full turn of records in bunch order
  task automatic start_plane();
    cfg_enable = 1'b1;
    in_order = 0;
    clearing_seen = 0;
    clearing_ended = 0;
    wait_for("end of the clear after the enable", 1200, clearing_ended);
    wait_in_order(bunches, 3 * TURN_CYCLES);
  endtask

  // disable pulses of one or two cycles

  task automatic run_short_disable();
    int tries;
    int length;
    int delay;
    int skip;
    int clears_before;
    int failed_tries;

    if (!$value$plusargs("tries=%d", tries))
      tries = 32;
    failed_tries = 0;
    reset_plane();
    configure(train_mask(4, 12, 48, 0), 3);
    start_plane();

    for (int t = 0; t < tries; t++) begin
      length = 1 + t % 2;
      delay = $urandom_range(1, 7);
      skip = $urandom_range(0, 2 * bunches - 1);

      repeat (skip + 1) begin
        @(stepped);
        while (!record_started)
          @(stepped);
      end
      step_cycles(delay);

      clears_before = clear_pulses;
      clearing_seen = 0;
      clearing_ended = 0;
      cfg_enable = 1'b0;
      guard_from = cycle + 4;
      guard_breaks = 0;
      guard = 1;
      step_cycles(length);
      cfg_enable = 1'b1;

      // a record of a new sample can come only after the first marker that the waiting plane takes,
      // which is the marker driven two cycles before sts_clearing is seen low, or the next one
      wait_for("end of the clear after a short disable", 2000, clearing_ended);
      if (cycle - marker_driven > 2)
        wait_marker();
      guard = 0;
      if (guard_breaks != 0) begin
        failed_tries++;
        fail($sformatf("try %0d, disable of %0d cycles %0d cycles after a record began: pk_valid high in %0d cycles, first %0d cycles after the disable",
                       t, length, delay, guard_breaks, guard_first));
      end
      if (clear_pulses != clears_before + 1)
        fail($sformatf("%0d clears started after a disable of %0d cycles, expected one", clear_pulses - clears_before, length));
      in_order = 0;
      wait_in_order(bunches, 2 * TURN_CYCLES);
    end
    $display("%0d of %0d short disables let the plane offer records before it had cleared", failed_tries, tries);
  endtask

  // one overflow with pk_ready low

  task automatic run_overflow_once();
    longint stall_from;
    longint first_overflow;
    longint clear_after;
    int pulses;

    reset_plane();
    configure(train_mask(1, 64, 0, 0), 5);
    start_plane();
    if (overflow_pulses != 0)
      fail($sformatf("%0d overflows with pk_ready high", overflow_pulses));

    wait_marker();
    step_cycles(20);
    ready_level = 1'b0;
    stall_from = cycle;
    overflow_cycle.delete();
    clear_cycle.delete();
    step_cycles(4 * TURN_CYCLES);
    ready_level = 1'b1;

    if (overflow_cycle.size() == 0) begin
      fail("no overflow while pk_ready was low for four turns");
    end else begin
      first_overflow = overflow_cycle[0];
      clear_after = -1;
      foreach (clear_cycle[i])
        if (clear_after < 0 && clear_cycle[i] > first_overflow)
          clear_after = clear_cycle[i];
      if (clear_after < 0)
        fail("no clear started after the overflow");
      pulses = 0;
      foreach (overflow_cycle[i])
        if (clear_after < 0 || overflow_cycle[i] < clear_after)
          pulses++;
      $display("overflow at %0d cycles into the stall, clear at %0d, %0d pulses before it",
               first_overflow - stall_from, clear_after - stall_from, pulses);
      if (pulses != 1) begin
        foreach (overflow_cycle[i])
          $display("sts_overflow at cycle %0d", overflow_cycle[i]);
        fail($sformatf("sts_overflow pulsed %0d times before the clear, expected once", pulses));
      end
    end

    // the plane recovers once records can leave
    in_order = 0;
    wait_in_order(bunches, 8 * TURN_CYCLES);
  endtask

  // run

  initial begin
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    cfg_enable = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_data = '0;
    cfg_strobe = 2'b00;
    pk_ready = 1'b1;
    bist_start = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    smp_data = '0;
    smp_valid = 1'b0;
    smp_turn = 1'b0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "short_disable";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    case (test_name)
      "short_disable": run_short_disable();
      "overflow_once": run_overflow_once();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    step_cycles(10);
    $display("test %s: %0d records, %0d cycles", test_name, records, cycle);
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
    #(period_ns * 200000.0);
    $display("BENCH FAIL watchdog at cycle %0d", cycle);
    $error("watchdog");
    $finish;
  end

endmodule
