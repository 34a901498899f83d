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

  // the byte offset and data bits 31:16 reach no register
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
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

  // reset synchronizers
  logic rst_n_sync;
  logic cfg_rst_n_sync;
  logic axi_rst_n;
  logic tap_rst_n;
  logic status_rst_n;

  btt_reset_sync u_rst_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (rst_n_sync)
  );

  btt_reset_sync u_cfg_rst_sync (
    .clk         (clk),
    .reset_n_in  (aresetn),
    .test_mode   (test_mode),
    .reset_n_out (cfg_rst_n_sync)
  );

  btt_reset_sync u_axi_rst_sync (
    .clk         (aclk),
    .reset_n_in  (aresetn),
    .test_mode   (test_mode),
    .reset_n_out (axi_rst_n)
  );

  // the TAP reset on clk, for the clk side of the BIST status handshake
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

  // reset distribution, one stage for the top and a second beside each partition
  // Every unit of the top takes its reset from a copy of its own, so that each copy is
  // placed beside the registers it clears and no one register drives the whole band.
  logic       core_rst_n;
  logic       core_cfg_rst_n;
  logic [3:0] buffer_rst_n;
  logic       arbiter_rst_n;
  logic       tracker_rst_n;
  logic       interpolator_rst_n;
  logic       result_rst_n;
  logic       history_rst_n;
  logic       history_cfg_rst_n;
  logic       control_rst_n;
  logic       control_cfg_rst_n;
  logic       bist_rst_n;
  logic       bist_cfg_rst_n;
  logic [3:0] plane_rst_n;
  logic [3:0] plane_cfg_rst_n;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n_sync;
    core_cfg_rst_n <= cfg_rst_n_sync;
    buffer_rst_n <= {4{rst_n_sync}};
    arbiter_rst_n <= rst_n_sync;
    tracker_rst_n <= rst_n_sync;
    interpolator_rst_n <= rst_n_sync;
    result_rst_n <= rst_n_sync;
    history_rst_n <= rst_n_sync;
    history_cfg_rst_n <= cfg_rst_n_sync;
    control_rst_n <= rst_n_sync;
    control_cfg_rst_n <= cfg_rst_n_sync;
    bist_rst_n <= rst_n_sync;
    bist_cfg_rst_n <= cfg_rst_n_sync;
    plane_rst_n <= {4{core_rst_n}};
    plane_cfg_rst_n <= {4{core_cfg_rst_n}};
  end

  // sample input registers
  logic [17:0] sample [4];

  always_ff @(posedge clk) begin
    sample[0] <= {smp0_turn, smp0_valid, smp0_data};
    sample[1] <= {smp1_turn, smp1_valid, smp1_data};
    sample[2] <= {smp2_turn, smp2_valid, smp2_data};
    sample[3] <= {smp3_turn, smp3_valid, smp3_data};
  end

  // partitions
  logic [3:0]  cfg_enable;
  logic [3:0]  cfg_write;
  logic [3:0]  cfg_addr;
  logic [15:0] cfg_data;
  logic [1:0]  cfg_strobe;
  logic [3:0]  sts_rst_done;
  logic [3:0]  sts_clearing;
  logic [3:0]  sts_live;
  logic [3:0]  sts_turn_error;
  logic [3:0]  sts_overflow;
  logic [3:0]  sts_missed;
  logic [3:0]  sts_clear;
  logic [3:0]  sts_excess;
  logic [3:0]  sts_refused;
  logic [31:0] pk_data [4];
  logic [3:0]  pk_valid;
  logic [3:0]  pk_last;
  logic [3:0]  pk_ready;
  logic        plane_bist_start;
  logic [3:0]  plane_bist_busy;
  logic [3:0]  plane_bist_done;
  logic [15:0] plane_bist_pass;
  logic [1:0]  chain_middle [4];

  // top chain c passes two chains of the partition c/2, and the scan flow joins their tail to the top's own flops
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]  chain_tail;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = 8'd0;

  btt_plane u_plane0 (
    .clk            (clk),
    .rst_n          (plane_rst_n[0]),
    .cfg_rst_n      (plane_cfg_rst_n[0]),
    .smp_data       (sample[0][15:0]),
    .smp_valid      (sample[0][16]),
    .smp_turn       (sample[0][17]),
    .cfg_enable     (cfg_enable[0]),
    .cfg_write      (cfg_write[0]),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .cfg_strobe     (cfg_strobe),
    .sts_rst_done   (sts_rst_done[0]),
    .sts_clearing   (sts_clearing[0]),
    .sts_live       (sts_live[0]),
    .sts_turn_error (sts_turn_error[0]),
    .sts_overflow   (sts_overflow[0]),
    .sts_missed     (sts_missed[0]),
    .sts_clear      (sts_clear[0]),
    .sts_excess     (sts_excess[0]),
    .sts_refused    (sts_refused[0]),
    .pk_data        (pk_data[0]),
    .pk_valid       (pk_valid[0]),
    .pk_last        (pk_last[0]),
    .pk_ready       (pk_ready[0]),
    .bist_start     (plane_bist_start),
    .bist_busy      (plane_bist_busy[0]),
    .bist_done      (plane_bist_done[0]),
    .bist_pass      (plane_bist_pass[3:0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ({chain_middle[0][1], scan_in[1], chain_middle[0][0], scan_in[0]}),
    .scan_out       ({chain_tail[1], chain_middle[0][1], chain_tail[0], chain_middle[0][0]})
  );

  btt_plane u_plane1 (
    .clk            (clk),
    .rst_n          (plane_rst_n[1]),
    .cfg_rst_n      (plane_cfg_rst_n[1]),
    .smp_data       (sample[1][15:0]),
    .smp_valid      (sample[1][16]),
    .smp_turn       (sample[1][17]),
    .cfg_enable     (cfg_enable[1]),
    .cfg_write      (cfg_write[1]),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .cfg_strobe     (cfg_strobe),
    .sts_rst_done   (sts_rst_done[1]),
    .sts_clearing   (sts_clearing[1]),
    .sts_live       (sts_live[1]),
    .sts_turn_error (sts_turn_error[1]),
    .sts_overflow   (sts_overflow[1]),
    .sts_missed     (sts_missed[1]),
    .sts_clear      (sts_clear[1]),
    .sts_excess     (sts_excess[1]),
    .sts_refused    (sts_refused[1]),
    .pk_data        (pk_data[1]),
    .pk_valid       (pk_valid[1]),
    .pk_last        (pk_last[1]),
    .pk_ready       (pk_ready[1]),
    .bist_start     (plane_bist_start),
    .bist_busy      (plane_bist_busy[1]),
    .bist_done      (plane_bist_done[1]),
    .bist_pass      (plane_bist_pass[7:4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ({chain_middle[1][1], scan_in[3], chain_middle[1][0], scan_in[2]}),
    .scan_out       ({chain_tail[3], chain_middle[1][1], chain_tail[2], chain_middle[1][0]})
  );

  btt_plane u_plane2 (
    .clk            (clk),
    .rst_n          (plane_rst_n[2]),
    .cfg_rst_n      (plane_cfg_rst_n[2]),
    .smp_data       (sample[2][15:0]),
    .smp_valid      (sample[2][16]),
    .smp_turn       (sample[2][17]),
    .cfg_enable     (cfg_enable[2]),
    .cfg_write      (cfg_write[2]),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .cfg_strobe     (cfg_strobe),
    .sts_rst_done   (sts_rst_done[2]),
    .sts_clearing   (sts_clearing[2]),
    .sts_live       (sts_live[2]),
    .sts_turn_error (sts_turn_error[2]),
    .sts_overflow   (sts_overflow[2]),
    .sts_missed     (sts_missed[2]),
    .sts_clear      (sts_clear[2]),
    .sts_excess     (sts_excess[2]),
    .sts_refused    (sts_refused[2]),
    .pk_data        (pk_data[2]),
    .pk_valid       (pk_valid[2]),
    .pk_last        (pk_last[2]),
    .pk_ready       (pk_ready[2]),
    .bist_start     (plane_bist_start),
    .bist_busy      (plane_bist_busy[2]),
    .bist_done      (plane_bist_done[2]),
    .bist_pass      (plane_bist_pass[11:8]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ({chain_middle[2][1], scan_in[5], chain_middle[2][0], scan_in[4]}),
    .scan_out       ({chain_tail[5], chain_middle[2][1], chain_tail[4], chain_middle[2][0]})
  );

  btt_plane u_plane3 (
    .clk            (clk),
    .rst_n          (plane_rst_n[3]),
    .cfg_rst_n      (plane_cfg_rst_n[3]),
    .smp_data       (sample[3][15:0]),
    .smp_valid      (sample[3][16]),
    .smp_turn       (sample[3][17]),
    .cfg_enable     (cfg_enable[3]),
    .cfg_write      (cfg_write[3]),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .cfg_strobe     (cfg_strobe),
    .sts_rst_done   (sts_rst_done[3]),
    .sts_clearing   (sts_clearing[3]),
    .sts_live       (sts_live[3]),
    .sts_turn_error (sts_turn_error[3]),
    .sts_overflow   (sts_overflow[3]),
    .sts_missed     (sts_missed[3]),
    .sts_clear      (sts_clear[3]),
    .sts_excess     (sts_excess[3]),
    .sts_refused    (sts_refused[3]),
    .pk_data        (pk_data[3]),
    .pk_valid       (pk_valid[3]),
    .pk_last        (pk_last[3]),
    .pk_ready       (pk_ready[3]),
    .bist_start     (plane_bist_start),
    .bist_busy      (plane_bist_busy[3]),
    .bist_done      (plane_bist_done[3]),
    .bist_pass      (plane_bist_pass[15:12]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ({chain_middle[3][1], scan_in[7], chain_middle[3][0], scan_in[6]}),
    .scan_out       ({chain_tail[7], chain_middle[3][1], chain_tail[6], chain_middle[3][0]})
  );

  // record buffers
  logic [3:0]   read_request;
  logic [5:0]   read_bunch [4];
  logic         read_entry [4];
  logic [3:0]   read_grant;
  logic [3:0]   return_valid;
  logic         return_entry;
  logic [31:0]  return_word;
  logic [3:0]   head_valid;
  logic [155:0] head_record [4];
  logic [31:0]  head_word [4];
  logic [3:0]   head_take;
  logic [3:0]   buffer_busy;

  for (genvar p = 0; p < 4; p++) begin : g_buffer
    btt_record_buffer u_buffer (
      .clk          (clk),
      .rst_n        (buffer_rst_n[p]),
      .test_mode    (test_mode),
      .enable       (cfg_enable[p]),
      .pk_data      (pk_data[p]),
      .pk_valid     (pk_valid[p]),
      .pk_last      (pk_last[p]),
      .pk_ready     (pk_ready[p]),
      .read_request (read_request[p]),
      .read_bunch   (read_bunch[p]),
      .read_entry   (read_entry[p]),
      .read_grant   (read_grant[p]),
      .return_valid (return_valid[p]),
      .return_entry (return_entry),
      .return_word  (return_word),
      .head_valid   (head_valid[p]),
      .head_record  (head_record[p]),
      .head_word    (head_word[p]),
      .head_take    (head_take[p]),
      .busy         (buffer_busy[p])
    );
  end

  // one record a cycle to the tracker and the interpolator
  logic         record_valid;
  logic [1:0]   record_plane;
  logic [155:0] record;
  logic [31:0]  record_word;

  btt_record_arbiter u_arbiter (
    .clk         (clk),
    .rst_n       (arbiter_rst_n),
    .test_mode   (test_mode),
    .head_valid  (head_valid),
    .head_record (head_record),
    .head_word   (head_word),
    .head_take   (head_take),
    .out_valid   (record_valid),
    .out_plane   (record_plane),
    .out_record  (record),
    .out_word    (record_word)
  );

  // growth tracker and flags
  logic [3:0]  plane_enable;
  logic [15:0] growth_ratio;
  logic [7:0]  growth_limit;
  logic [15:0] ratio;
  logic [7:0]  limit;
  logic        growth_write_valid;
  logic [7:0]  growth_write_address;
  logic [31:0] growth_write_word;
  logic        tracker_busy;

  btt_growth_tracker u_tracker (
    .clk           (clk),
    .rst_n         (tracker_rst_n),
    .test_mode     (test_mode),
    .in_valid      (record_valid),
    .in_plane      (record_plane),
    .in_bunch      (record[5:0]),
    .in_settled    (record[14]),
    .in_power      (record[61:15]),
    .in_word       (record_word),
    .ratio         (ratio),
    .limit         (limit),
    .flag_valid    (flag_valid),
    .flag_unstable (flag_unstable),
    .flag_plane    (flag_plane),
    .flag_bunch    (flag_bunch),
    .write_valid   (growth_write_valid),
    .write_address (growth_write_address),
    .write_word    (growth_write_word),
    .busy          (tracker_busy)
  );

  // tune interpolation
  logic        tune_valid;
  logic [1:0]  tune_plane;
  logic [5:0]  tune_bunch;
  logic        tune_settled;
  logic [4:0]  tune_bin;
  logic [15:0] tune;
  logic        interpolator_busy;

  btt_interpolator u_interpolator (
    .clk          (clk),
    .rst_n        (interpolator_rst_n),
    .test_mode    (test_mode),
    .in_valid     (record_valid),
    .in_plane     (record_plane),
    .in_bunch     (record[5:0]),
    .in_settled   (record[14]),
    .in_peak      (record[8:6]),
    .in_first_bin (record[13:9]),
    .in_power     (record[61:15]),
    .in_lower     (record[108:62]),
    .in_upper     (record[155:109]),
    .out_valid    (tune_valid),
    .out_plane    (tune_plane),
    .out_bunch    (tune_bunch),
    .out_settled  (tune_settled),
    .out_bin      (tune_bin),
    .out_tune     (tune),
    .busy         (interpolator_busy)
  );

  // the flag leaves 22 cycles before the tune of the same record
  localparam int JOIN_DELAY = 22;

  logic [JOIN_DELAY-1:0] unstable_delay;
  logic [31:0]           result_word;
  logic                  join_clk;

  btt_clock_gate u_join_gate (
    .clk         (clk),
    .enable      (interpolator_busy),
    .test_enable (test_mode),
    .gated_clk   (join_clk)
  );

  always_ff @(posedge join_clk) unstable_delay <= {unstable_delay[JOIN_DELAY-2:0], flag_unstable};

  assign result_word = {tune_plane, tune_bunch, tune_settled, unstable_delay[JOIN_DELAY-1], tune_bin, 1'b0, tune};

  // result stream
  logic result_drop;

  btt_result_fifo u_result_fifo (
    .clk       (clk),
    .rst_n     (result_rst_n),
    .test_mode (test_mode),
    .push      (tune_valid),
    .word      (result_word),
    .drop      (result_drop),
    .res_data  (res_data),
    .res_valid (res_valid),
    .res_ready (res_ready)
  );

  // history memories
  logic        bist_hold;
  logic        history_toggle;
  logic [10:2] history_address;
  logic        history_ack;
  logic [31:0] history_data;
  logic        march_start;
  logic        march_busy;
  logic        march_finished;
  logic [1:0]  march_pass;
  logic        history_busy;

  btt_history u_history (
    .clk                  (clk),
    .rst_n                (history_rst_n),
    .cfg_rst_n            (history_cfg_rst_n),
    .test_mode            (test_mode),
    .hold                 (bist_hold),
    .read_request         (read_request),
    .read_bunch           (read_bunch),
    .read_entry           (read_entry),
    .read_grant           (read_grant),
    .return_valid         (return_valid),
    .return_entry         (return_entry),
    .return_word          (return_word),
    .growth_write_valid   (growth_write_valid),
    .growth_write_address (growth_write_address),
    .growth_write_word    (growth_write_word),
    .tune_write_valid     (tune_valid),
    .tune_write_word      (result_word),
    .axi_request_toggle   (history_toggle),
    .axi_address          (history_address),
    .axi_ack_toggle       (history_ack),
    .axi_data             (history_data),
    .march_start          (march_start),
    .march_busy           (march_busy),
    .march_finished       (march_finished),
    .march_pass           (march_pass),
    .busy                 (history_busy)
  );

  // register file, clk side
  logic        command_toggle;
  logic [11:2] command_address;
  logic [15:0] command_data;
  logic [1:0]  command_strobe;
  logic [3:0]  clearing;
  logic [3:0]  live;
  logic [3:0]  rst_done;
  logic        allowed;
  logic [15:0] event_count [4][4];
  logic [1:0]  event_flags [4];
  logic [15:0] result_drops;
  logic [21:0] bist_status;

  btt_control u_control (
    .clk             (clk),
    .rst_n           (control_rst_n),
    .cfg_rst_n       (control_cfg_rst_n),
    .test_mode       (test_mode),
    .command_toggle  (command_toggle),
    .command_address (command_address),
    .command_data    (command_data),
    .command_strobe  (command_strobe),
    .plane_enable    (plane_enable),
    .growth_ratio    (growth_ratio),
    .growth_limit    (growth_limit),
    .bist_hold       (bist_hold),
    .ratio           (ratio),
    .limit           (limit),
    .cfg_enable      (cfg_enable),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .cfg_strobe      (cfg_strobe),
    .sts_rst_done    (sts_rst_done),
    .sts_clearing    (sts_clearing),
    .sts_live        (sts_live),
    .sts_turn_error  (sts_turn_error),
    .sts_overflow    (sts_overflow),
    .sts_missed      (sts_missed),
    .sts_clear       (sts_clear),
    .sts_excess      (sts_excess),
    .sts_refused     (sts_refused),
    .result_drop     (result_drop),
    .clearing        (clearing),
    .live            (live),
    .rst_done        (rst_done),
    .allowed         (allowed),
    .event_count     (event_count),
    .event_flags     (event_flags),
    .result_drops    (result_drops)
  );

  // axi slave on aclk
  btt_axi_slave u_axi (
    .aclk            (aclk),
    .rst_n           (axi_rst_n),
    .allowed         (allowed),
    .s_axi_awaddr    (s_axi_awaddr[11:2]),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata[15:0]),
    .s_axi_wstrb     (s_axi_wstrb[1:0]),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr[11:2]),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .plane_enable    (plane_enable),
    .growth_ratio    (growth_ratio),
    .growth_limit    (growth_limit),
    .command_toggle  (command_toggle),
    .command_address (command_address),
    .command_data    (command_data),
    .command_strobe  (command_strobe),
    .history_toggle  (history_toggle),
    .history_address (history_address),
    .history_ack     (history_ack),
    .history_data    (history_data),
    .status_word     ({bist_status[21], rst_done, live, clearing}),
    .result_drops    (result_drops),
    .bist_status     (bist_status),
    .event_count     (event_count),
    .event_flags     (event_flags)
  );

  // memory test control and tap
  logic        start_request;
  logic        start_ack;
  logic        status_request;
  logic        status_ack;
  logic [21:0] status_snapshot;

  btt_bist_control u_bist (
    .clk                   (clk),
    .rst_n                 (bist_rst_n),
    .cfg_rst_n             (bist_cfg_rst_n),
    .status_rst_n          (status_rst_n),
    .start_request         (start_request),
    .start_ack             (start_ack),
    .status_request        (status_request),
    .status_ack            (status_ack),
    .status_snapshot       (status_snapshot),
    .plane_enable_register (plane_enable),
    .plane_enable_driven   (cfg_enable),
    .plane_clearing        (clearing),
    .plane_live            (live),
    .datapath_busy         ((|buffer_busy) | record_valid | tracker_busy | interpolator_busy | history_busy),
    .plane_bist_start      (plane_bist_start),
    .plane_bist_busy       (plane_bist_busy),
    .plane_bist_done       (plane_bist_done),
    .plane_bist_pass       (plane_bist_pass),
    .march_start           (march_start),
    .march_busy            (march_busy),
    .march_finished        (march_finished),
    .march_pass            (march_pass),
    .hold                  (bist_hold),
    .status                (bist_status)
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

endmodule
