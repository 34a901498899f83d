module btt_plane
  import btt_plane_pkg::*;
#(
  parameter int BINS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,

  input  logic [15:0] smp_data,
  input  logic        smp_valid,
  input  logic        smp_turn,

  input  logic        cfg_enable,
  input  logic        cfg_write,
  input  logic [3:0]  cfg_addr,
  input  logic [15:0] cfg_data,
  input  logic [1:0]  cfg_strobe,

  output logic        sts_rst_done,
  output logic        sts_clearing,
  output logic        sts_live,
  output logic        sts_turn_error,
  output logic        sts_overflow,
  output logic        sts_missed,
  output logic        sts_clear,
  output logic        sts_excess,
  output logic        sts_refused,

  output logic [31:0] pk_data,
  output logic        pk_valid,
  output logic        pk_last,
  input  logic        pk_ready,

  input  logic        bist_start,
  output logic        bist_busy,
  output logic        bist_done,
  output logic [3:0]  bist_pass,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // boundary registers
  logic        rst_n_q;
  logic        cfg_rst_n_q;
  logic        cfg_enable_q;
  logic        cfg_write_q;
  logic [3:0]  cfg_addr_q;
  logic [15:0] cfg_data_q;
  logic [1:0]  cfg_strobe_q;
  logic        bist_start_q;
  logic        bist_rst_n;
  logic [15:0] smp_data_q;
  logic        smp_valid_q;
  logic        smp_turn_q;

  // configuration
  logic        cfg_accept;
  logic [3:0]  cfg_addr_d;
  logic [15:0] cfg_data_d;
  logic [1:0]  cfg_strobe_d;
  logic [191:0] mask;
  logic [4:0]  k0;

  // gated clocks
  logic        cfg_clk;
  logic        tracker_clk;
  logic        ring_clk;
  logic        queue_clk;
  logic        engine_clk;
  logic        record_clk;
  logic        bist_clk;
  logic        cfg_gate_enable;
  logic        tracker_gate_enable;
  logic        ring_gate_enable;
  logic        queue_gate_enable;
  logic        engine_gate_enable;
  logic        record_gate_enable;
  logic        bist_gate_enable;

  // control
  logic        accept;
  logic        kill;
  logic        flush;
  logic        clearing;
  logic        live;
  logic        clear_write;
  logic [8:0]  clear_address;
  logic        drained;
  logic        event_turn_error;
  logic        event_missed;
  logic        event_clear;
  logic        bist_request;
  logic        bist_go;

  // slot tracker
  logic        marker;
  logic        marker_early;
  logic        marker_missing;
  logic        bunch_slot;
  logic        excess;
  logic        slot_valid;
  logic [5:0]  slot_bunch;
  logic [15:0] slot_x_new;
  logic        slot_measured;
  logic [1:0]  ring_read;
  logic [8:0]  ring_address;

  // ring buffer and delta queue
  logic        entry_valid;
  delta_t      entry;
  logic        ring_busy;
  logic        queue_push;
  logic        queue_pop;
  logic        queue_empty;
  logic        queue_full;
  delta_t      queue_head;
  logic        entry_taken;
  logic        overflow;

  // bin engine and peak search
  logic        power_valid;
  logic        power_first;
  logic        power_last;
  logic [2:0]  power_bin;
  logic [5:0]  power_bunch;
  logic        power_settled;
  logic [46:0] power;
  logic        memory_busy;
  logic        engine_busy;
  logic        record_valid;
  peak_t       record;
  logic [2:0]  records_held;
  logic        record_busy;

  // memory test
  logic        bist_running;
  logic        bist_finished;
  logic [3:0]  bist_result;
  logic        bist_enable;
  logic        bist_ring_write;
  logic        bist_ring_read;
  logic        bist_bank_write;
  logic        bist_bank_read;
  logic [8:0]  bist_address;
  logic        bist_data;
  logic [31:0] ring_even_data;
  logic [31:0] ring_odd_data;
  logic [63:0] bank_even_data;
  logic [63:0] bank_odd_data;

  logic        reset_ended;
  logic        reset_settled;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    cfg_rst_n_q <= cfg_rst_n;
    cfg_enable_q <= cfg_enable;
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data;
    cfg_strobe_q <= cfg_strobe;
  end

  always_ff @(posedge clk) begin
    if (!cfg_rst_n_q)
      cfg_write_q <= 1'b0;
    else
      cfg_write_q <= cfg_write;
  end

  // memory test stops on either reset
  assign bist_rst_n = rst_n_q && cfg_rst_n_q;

  always_ff @(posedge clk) begin
    if (!bist_rst_n)
      bist_start_q <= 1'b0;
    else
      bist_start_q <= bist_start;
  end

  always_ff @(posedge tracker_clk) begin
    if (!rst_n_q) begin
      smp_valid_q <= 1'b0;
      smp_turn_q <= 1'b0;
    end else begin
      smp_valid_q <= smp_valid;
      smp_turn_q <= smp_turn;
    end
    smp_data_q <= smp_data;
  end

  // configuration writes are refused while the plane is enabled
  always_ff @(posedge clk) begin
    if (!cfg_rst_n_q)
      cfg_accept <= 1'b0;
    else
      cfg_accept <= cfg_write_q && !cfg_enable_q;
    cfg_addr_d <= cfg_addr_q;
    cfg_data_d <= cfg_data_q;
    cfg_strobe_d <= cfg_strobe_q;
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n_q) begin
      mask <= '0;
      k0 <= '0;
    end else if (cfg_accept) begin
      // each strobed byte is written and the other kept
      if (cfg_addr_d == 4'd0 && cfg_strobe_d[0])
        k0 <= cfg_data_d[4:0];
      for (int word = 0; word < 12; word++) begin
        for (int half = 0; half < 2; half++) begin
          if (cfg_addr_d == 4'(word + 1) && cfg_strobe_d[half])
            mask[16 * word + 8 * half +: 8] <= cfg_data_d[8 * half +: 8];
        end
      end
    end
  end

  // gate enables, registered beside the gates; every unit that takes kill also opens in the
  // first cycle of a disable (flush), so that it takes the kill in the second, which the plane
  // control waits for, however short the disable
  always_ff @(posedge clk) begin
    cfg_gate_enable <= cfg_write_q || !cfg_rst_n_q;
    tracker_gate_enable <= cfg_enable_q || !kill || slot_valid || flush || !rst_n_q;
    ring_gate_enable <= accept || slot_valid || ring_busy || clearing || bist_request || bist_running || flush || !rst_n_q;
    queue_gate_enable <= ring_busy || (kill && !queue_empty) || flush || !rst_n_q;
    engine_gate_enable <= ring_busy || !queue_empty || engine_busy || record_valid || clearing || bist_request || bist_running
                          || flush || !rst_n_q;
    record_gate_enable <= engine_busy || record_valid || record_busy || flush || !rst_n_q;
    bist_gate_enable <= bist_request || bist_running || !bist_rst_n;
  end

  btt_clock_gate u_cfg_gate (
    .clk(clk),
    .enable(cfg_gate_enable),
    .test_enable(test_mode),
    .gated_clk(cfg_clk)
  );

  btt_clock_gate u_tracker_gate (
    .clk(clk),
    .enable(tracker_gate_enable),
    .test_enable(test_mode),
    .gated_clk(tracker_clk)
  );

  btt_clock_gate u_ring_gate (
    .clk(clk),
    .enable(ring_gate_enable),
    .test_enable(test_mode),
    .gated_clk(ring_clk)
  );

  btt_clock_gate u_queue_gate (
    .clk(clk),
    .enable(queue_gate_enable),
    .test_enable(test_mode),
    .gated_clk(queue_clk)
  );

  btt_clock_gate u_engine_gate (
    .clk(clk),
    .enable(engine_gate_enable),
    .test_enable(test_mode),
    .gated_clk(engine_clk)
  );

  btt_clock_gate u_record_gate (
    .clk(clk),
    .enable(record_gate_enable),
    .test_enable(test_mode),
    .gated_clk(record_clk)
  );

  btt_clock_gate u_bist_gate (
    .clk(clk),
    .enable(bist_gate_enable),
    .test_enable(test_mode),
    .gated_clk(bist_clk)
  );

  // plane state
  assign drained = !slot_valid && !ring_busy && queue_empty && !memory_busy;

  btt_plane_control u_control (
    .clk(clk),
    .rst_n(rst_n_q),
    .bist_rst_n(bist_rst_n),
    .enable(cfg_enable_q),
    .marker(marker),
    .marker_early(marker_early),
    .marker_missing(marker_missing),
    .bunch_slot(bunch_slot),
    .sample_valid(smp_valid_q),
    .overflow(overflow),
    .drained(drained),
    .bist_start(bist_start_q),
    .bist_running(bist_running),
    .bist_request(bist_request),
    .bist_go(bist_go),
    .accept(accept),
    .kill(kill),
    .flush(flush),
    .clearing(clearing),
    .live(live),
    .clear_write(clear_write),
    .clear_address(clear_address),
    .event_turn_error(event_turn_error),
    .event_missed(event_missed),
    .event_clear(event_clear)
  );

  btt_slot_tracker u_tracker (
    .clk(tracker_clk),
    .rst_n(rst_n_q),
    .kill(kill),
    .mask(mask),
    .sample_turn(smp_turn_q),
    .sample_valid(smp_valid_q),
    .sample_data(smp_data_q),
    .marker(marker),
    .marker_early(marker_early),
    .marker_missing(marker_missing),
    .bunch_slot(bunch_slot),
    .excess(excess),
    .accept(accept),
    .slot_valid(slot_valid),
    .slot_bunch(slot_bunch),
    .slot_x_new(slot_x_new),
    .slot_measured(slot_measured),
    .ring_read(ring_read),
    .ring_address(ring_address)
  );

  btt_ring_buffer u_ring (
    .clk(ring_clk),
    .rst_n(rst_n_q),
    .kill(kill),
    .slot_valid(slot_valid),
    .slot_bunch(slot_bunch),
    .slot_x_new(slot_x_new),
    .slot_measured(slot_measured),
    .ring_read(ring_read),
    .ring_address(ring_address),
    .clear_write(clear_write),
    .clear_address(clear_address),
    .bist_enable(bist_enable),
    .bist_write(bist_ring_write),
    .bist_read(bist_ring_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .ring_even_data(ring_even_data),
    .ring_odd_data(ring_odd_data),
    .entry_valid(entry_valid),
    .entry(entry),
    .busy(ring_busy)
  );

  // an entry the engine can start at once skips the queue
  assign queue_push = entry_valid && !entry_taken && !kill;
  assign overflow = queue_push && queue_full;

  btt_delta_queue u_queue (
    .write_clk(queue_clk),
    .read_clk(engine_clk),
    .test_mode(test_mode),
    .rst_n(rst_n_q),
    .kill(kill),
    .push(queue_push),
    .push_entry(entry),
    .pop(queue_pop),
    .head(queue_head),
    .empty(queue_empty),
    .full(queue_full)
  );

  btt_bin_engine #(
    .BINS(BINS)
  ) u_engine (
    .clk(engine_clk),
    .rst_n(rst_n_q),
    .kill(kill),
    .k0(k0),
    .entry_valid(entry_valid),
    .entry(entry),
    .queue_empty(queue_empty),
    .queue_head(queue_head),
    .queue_pop(queue_pop),
    .entry_taken(entry_taken),
    .records_held(records_held),
    .record_done(record_valid),
    .clear_write(clear_write),
    .clear_address(clear_address),
    .bist_enable(bist_enable),
    .bist_write(bist_bank_write),
    .bist_read(bist_bank_read),
    .bist_address(bist_address[7:0]),
    .bist_data(bist_data),
    .bank_even_data(bank_even_data),
    .bank_odd_data(bank_odd_data),
    .power_valid(power_valid),
    .power_first(power_first),
    .power_last(power_last),
    .power_bin(power_bin),
    .power_bunch(power_bunch),
    .power_settled(power_settled),
    .power(power),
    .memory_busy(memory_busy),
    .busy(engine_busy)
  );

  btt_peak_search u_peak (
    .clk(engine_clk),
    .rst_n(rst_n_q),
    .kill(kill),
    .valid(power_valid),
    .first(power_first),
    .last(power_last),
    .bin(power_bin),
    .bunch(power_bunch),
    .settled(power_settled),
    .power(power),
    .record_valid(record_valid),
    .record(record)
  );

  btt_peak_output u_output (
    .clk(record_clk),
    .test_mode(test_mode),
    .rst_n(rst_n_q),
    .kill(kill),
    .k0(k0),
    .record_valid(record_valid),
    .record(record),
    .ready(pk_ready),
    .held(records_held),
    .busy(record_busy),
    .data(pk_data),
    .valid(pk_valid),
    .last(pk_last)
  );

  btt_plane_bist u_bist (
    .clk(bist_clk),
    .rst_n(bist_rst_n),
    .go(bist_go),
    .running(bist_running),
    .done(bist_finished),
    .pass(bist_result),
    .bist_enable(bist_enable),
    .ring_write(bist_ring_write),
    .ring_read(bist_ring_read),
    .bank_write(bist_bank_write),
    .bank_read(bist_bank_read),
    .address(bist_address),
    .data(bist_data),
    .ring_even_data(ring_even_data),
    .ring_odd_data(ring_odd_data),
    .bank_even_data(bank_even_data),
    .bank_odd_data(bank_odd_data)
  );

  // status registers
  always_ff @(posedge clk) begin
    reset_ended <= rst_n_q && cfg_rst_n_q;
    reset_settled <= reset_ended && rst_n_q && cfg_rst_n_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      sts_rst_done <= 1'b0;
      sts_clearing <= 1'b0;
      sts_live <= 1'b0;
      sts_turn_error <= 1'b0;
      sts_overflow <= 1'b0;
      sts_missed <= 1'b0;
      sts_clear <= 1'b0;
      sts_excess <= 1'b0;
    end else begin
      sts_rst_done <= reset_settled;
      sts_clearing <= clearing;
      sts_live <= live;
      sts_turn_error <= event_turn_error;
      sts_overflow <= overflow;
      sts_missed <= event_missed;
      sts_clear <= event_clear;
      sts_excess <= excess;
    end
  end

  always_ff @(posedge clk) begin
    if (!bist_rst_n) begin
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_pass <= '0;
    end else begin
      bist_busy <= bist_request || bist_running;
      bist_done <= bist_finished && !bist_request;
      bist_pass <= bist_request ? 4'd0 : bist_result;
    end
  end

  always_ff @(posedge clk) begin
    if (!cfg_rst_n_q)
      sts_refused <= 1'b0;
    else
      sts_refused <= cfg_write_q && cfg_enable_q;
  end

  assign scan_out = '0;

endmodule
