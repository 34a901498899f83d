module btt_status_handshake_tb;

  localparam logic [3:0] IR_BIST_START = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [21:0] PASSED = 22'h07ffff;

  // clocks, tck a little slower than 20 MHz so that its edges drift against clk

  real period_ns;
  real tck_ns;
  logic clk;
  logic tck;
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

  initial begin
    if (!$value$plusargs("tck_ns=%f", tck_ns))
      tck_ns = 50.07;
    tck = 1'b0;
    #(3.7);
    forever begin
      #(tck_ns / 2.0);
      tck = 1'b1;
      #(tck_ns / 2.0);
      tck = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // units, wired as in the top

  logic        rst_n;
  logic        cfg_rst_n;
  logic        trst_n;
  logic        test_mode;
  logic        status_rst_n;
  logic        tap_rst_n;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        start_request;
  logic        start_ack;
  logic        status_request;
  logic        status_ack;
  logic [21:0] status_snapshot;
  logic        plane_bist_start;
  logic [3:0]  plane_bist_busy;
  logic [3:0]  plane_bist_done;
  logic [15:0] plane_bist_pass;
  logic        march_start;
  logic        march_busy;
  logic        march_finished;
  logic [1:0]  march_pass;
  logic        hold;
  logic [21:0] status;

  btt_tap_reset_sync u_tap_clk_rst_sync (
    .clk         (clk),
    .reset_n_in  (trst_n),
    .test_mode   (test_mode),
    .reset_n_out (status_rst_n)
  );

  btt_tap_reset_sync u_tap_rst_sync (
    .clk         (tck),
    .reset_n_in  (trst_n),
    .test_mode   (test_mode),
    .reset_n_out (tap_rst_n)
  );

  btt_bist_control u_bist (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .cfg_rst_n             (cfg_rst_n),
    .status_rst_n          (status_rst_n),
    .start_request         (start_request),
    .start_ack             (start_ack),
    .status_request        (status_request),
    .status_ack            (status_ack),
    .status_snapshot       (status_snapshot),
    .plane_enable_register (4'd0),
    .plane_enable_driven   (4'd0),
    .plane_clearing        (4'd0),
    .plane_live            (4'd0),
    .datapath_busy         (1'b0),
    .plane_bist_start      (plane_bist_start),
    .plane_bist_busy       (plane_bist_busy),
    .plane_bist_done       (plane_bist_done),
    .plane_bist_pass       (plane_bist_pass),
    .march_start           (march_start),
    .march_busy            (march_busy),
    .march_finished        (march_finished),
    .march_pass            (march_pass),
    .hold                  (hold),
    .status                (status)
  );

  btt_jtag_tap u_tap (
    .tck             (tck),
    .tap_rst_n       (tap_rst_n),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .start_request   (start_request),
    .start_ack       (start_ack),
    .status_request  (status_request),
    .status_ack      (status_ack),
    .status_snapshot (status_snapshot)
  );

  // results of the run

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL %s (cycle %0d, %0.3f ns)", text, cycle, $realtime);
    if (errors == 20) begin
      $display("BENCH FAIL too many errors, run stopped");
      $error("%0d checks failed", errors);
      $finish;
    end
  endfunction

  // partitions and history memories, each a passing test of a few dozen cycles

  int plane_left = 0;
  int march_left = 0;

  always @(posedge clk) begin
    if (!rst_n || !cfg_rst_n) begin
      plane_bist_busy <= 4'h0;
      plane_bist_done <= 4'h0;
      plane_bist_pass <= 16'h0;
      march_busy <= 1'b0;
      march_finished <= 1'b0;
      march_pass <= 2'b00;
      plane_left <= 0;
      march_left <= 0;
    end else begin
      if (plane_bist_start) begin
        plane_bist_busy <= 4'hf;
        plane_bist_done <= 4'h0;
        plane_bist_pass <= 16'h0;
        plane_left <= 40;
      end else if (plane_left > 1) begin
        plane_left <= plane_left - 1;
      end else if (plane_left == 1) begin
        plane_left <= 0;
        plane_bist_busy <= 4'h0;
        plane_bist_done <= 4'hf;
        plane_bist_pass <= 16'hffff;
      end
      if (march_start) begin
        march_busy <= 1'b1;
        march_finished <= 1'b0;
        march_pass <= 2'b00;
        march_left <= 55;
      end else if (march_left > 1) begin
        march_left <= march_left - 1;
      end else if (march_left == 1) begin
        march_left <= 0;
        march_busy <= 1'b0;
        march_finished <= 1'b1;
        march_pass <= 2'b11;
      end
    end
  end

  // The word and its request may change only at a clk edge where the acknowledge, through two
  // clk stages as the clk side takes it, equals the request, and then the request toggles.
  logic        ack_stage;
  logic        ack_seen;
  logic        request_before;
  logic [21:0] snapshot_before;
  logic        ack_before;
  logic        reset_before;
  int          edges = 0;
  int          toggles = 0;
  int          word_faults = 0;

  always @(posedge clk) begin
    if (edges > 4 && reset_before && (status_request !== request_before || status_snapshot !== snapshot_before)) begin
      if (ack_before !== request_before || status_request !== !request_before) begin
        word_faults++;
        if (word_faults <= 3)
          fail($sformatf("status word %06h -> %06h, request %b -> %b, at a clk edge where the acknowledge was %b",
                         snapshot_before, status_snapshot, request_before, status_request, ack_before));
      end
    end
    if (status_request !== request_before)
      toggles++;
    edges++;
    request_before = status_request;
    snapshot_before = status_snapshot;
    ack_before = ack_seen;
    reset_before = status_rst_n === 1'b1;
    ack_stage <= status_ack;
    ack_seen <= ack_stage;
  end

  // no capture within a tck period after a change of the word
  realtime word_changed = -1.0e9;
  realtime word_captured = -1.0e9;
  int captures = 0;
  int capture_faults = 0;
  realtime closest = 1.0e9;

  always @(status_snapshot) begin
    word_changed = $realtime;
    if (word_captured == $realtime) begin
      capture_faults++;
      closest = 0.0;
      if (capture_faults <= 3)
        fail($sformatf("status word changed to %06h at the tck edge of a capture", status_snapshot));
    end
  end

  always @(status_ack) begin
    if (tap_rst_n === 1'b1) begin
      captures++;
      word_captured = $realtime;
      if ($realtime - word_changed < closest)
        closest = $realtime - word_changed;
      if ($realtime - word_changed < tck_ns) begin
        capture_faults++;
        if (capture_faults <= 3)
          fail($sformatf("capture %0.3f ns after the status word changed", $realtime - word_changed));
      end
    end
  end

  int read_faults = 0;

  function automatic void read_fault(string text);
    read_faults++;
    if (read_faults <= 3)
      fail(text);
  endfunction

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

  task automatic tap_data(int length, logic [31:0] data_in, output logic [31:0] data_out);
    bit ignored;
    data_out = '0;
    tap_cycle(1, 0, ignored);
    tap_cycle(0, 0, ignored);
    tap_cycle(0, 0, ignored);
    for (int i = 0; i < length; i++)
      tap_cycle(i == length - 1, data_in[i], data_out[i]);
    tap_cycle(1, 0, ignored);
    tap_cycle(0, 0, ignored);
  endtask

  task automatic tap_status(output logic [21:0] word);
    logic [31:0] value;
    tap_instruction(IR_BIST_STATUS);
    tap_data(22, 32'h0, value);
    word = value[21:0];
  endtask

  task automatic bist_run();
    logic [31:0] value;
    int waited;
    tap_instruction(IR_BIST_START);
    tap_data(1, 32'h1, value);
    waited = 0;
    while (status[21] !== 1'b1 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (status[21] !== 1'b1)
      fail("the BIST run did not start");
    waited = 0;
    while (status !== PASSED && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (status !== PASSED)
      fail($sformatf("BIST status %06h after a run, expected %06h", status, PASSED));
  endtask

  task automatic step_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  // run

  initial begin
    int resets;
    int seed;
    logic [21:0] word;

    if (!$value$plusargs("resets=%d", resets))
      resets = 300;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    trst_n = 1'b0;
    test_mode = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    step_cycles(8);
    @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    @(negedge tck);
    @(negedge tck);
    trst_n = 1'b1;
    tap_reset();

    for (int r = 0; r < resets; r++) begin
      bist_run();
      tap_status(word);
      if (word !== PASSED)
        read_fault($sformatf("BIST_STATUS %06h over JTAG after a passing run", word));

      // the clk copy of aresetn at a drifting phase, for 4 aclk cycles
      step_cycles($urandom_range(0, 23));
      @(negedge clk);
      cfg_rst_n = 1'b0;
      step_cycles(8);
      @(negedge clk);
      cfg_rst_n = 1'b1;
      tap_status(word);
      if (word !== 22'h0)
        read_fault($sformatf("BIST_STATUS %06h over JTAG after the register-file reset %0d, expected zero", word, r));

      // now and then the TAP reset as well, which keeps the status readable
      if (r % 50 == 49) begin
        bist_run();
        @(negedge tck);
        trst_n = 1'b0;
        @(negedge tck);
        @(negedge tck);
        trst_n = 1'b1;
        tap_reset();
        tap_status(word);
        if (word !== PASSED)
          read_fault($sformatf("BIST_STATUS %06h over JTAG after trst_n, expected %06h", word, PASSED));
      end
    end

    $display("%0d resets, %0d request toggles, %0d captures, closest capture %0.3f ns after a change of the word",
             resets, toggles, captures, closest);
    if (word_faults > 3)
      fail($sformatf("%0d changes of the status word or its request without an acknowledge", word_faults));
    if (capture_faults > 3)
      fail($sformatf("%0d captures within one tck period of a change of the status word", capture_faults));
    if (read_faults > 3)
      fail($sformatf("%0d JTAG reads returned another word than the status", read_faults));
    if (toggles < 10 * resets || captures < 10 * resets)
      fail("the handshake ran too little");
    if (errors != 0) begin
      $display("BENCH FAIL status_handshake, %0d errors", errors);
      $error("%0d checks failed", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(10.0e6);
    $display("BENCH FAIL watchdog at cycle %0d", cycle);
    $error("watchdog");
    $finish;
  end

endmodule
