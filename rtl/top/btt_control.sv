module btt_control (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,
  input  logic         test_mode,

  input  logic         command_toggle,
  input  logic [11:2]  command_address,
  input  logic [15:0]  command_data,
  input  logic [1:0]   command_strobe,
  input  logic [3:0]   plane_enable,
  input  logic [15:0]  growth_ratio,
  input  logic [7:0]   growth_limit,
  input  logic         bist_hold,

  output logic [15:0]  ratio,
  output logic [7:0]   limit,

  output logic [3:0]   cfg_enable,
  output logic [3:0]   cfg_write,
  output logic [3:0]   cfg_addr,
  output logic [15:0]  cfg_data,
  output logic [1:0]   cfg_strobe,

  input  logic [3:0]   sts_rst_done,
  input  logic [3:0]   sts_clearing,
  input  logic [3:0]   sts_live,
  input  logic [3:0]   sts_turn_error,
  input  logic [3:0]   sts_overflow,
  input  logic [3:0]   sts_missed,
  input  logic [3:0]   sts_clear,
  input  logic [3:0]   sts_excess,
  input  logic [3:0]   sts_refused,
  input  logic         result_drop,

  output logic [3:0]   clearing,
  output logic [3:0]   live,
  output logic [3:0]   rst_done,
  output logic         allowed,
  output logic [15:0]  event_count [4][4],
  output logic [1:0]   event_flags [4],
  output logic [15:0]  result_drops
);

  // partition status registers
  logic [3:0] events [4];
  logic [3:0] excess;
  logic [3:0] refused;

  always_ff @(posedge clk) begin
    clearing <= sts_clearing;
    live <= sts_live;
    rst_done <= sts_rst_done;
    for (int p = 0; p < 4; p++) begin
      events[p] <= {sts_clear[p], sts_missed[p], sts_overflow[p], sts_turn_error[p]};
    end
    excess <= sts_excess;
    refused <= sts_refused;
  end

  // write commands from aclk
  logic       command_seen;
  logic       command;
  logic       top_word;
  logic       plane_word;
  logic [1:0] plane;
  logic       configuration;
  logic       strobes_any;

  always_ff @(posedge clk) command_seen <= command_toggle;

  assign command = command_toggle != command_seen;
  assign top_word = command_address[11:8] == 4'h0;
  assign plane_word = command_address[11:8] >= 4'h1 && command_address[11:8] <= 4'h4;
  assign plane = 2'(command_address[11:8] - 4'd1);
  assign configuration = plane_word && command_address[7:2] <= 6'd12;
  // a write reaches the partition when it strobes at least one byte of its register; K0 has one byte
  assign strobes_any = (command_address[7:2] == 6'd0) ? command_strobe[0] : command_strobe[1:0] != 2'b00;

  // configuration writes and plane enables, held off during memory test
  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      cfg_enable <= 4'd0;
      cfg_write <= 4'd0;
    end else begin
      cfg_enable <= plane_enable & {4{!bist_hold}};
      cfg_write <= 4'd0;
      if (command && configuration && strobes_any) cfg_write[plane] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (command && configuration) begin
      cfg_addr <= command_address[5:2];
      cfg_data <= command_data;
      cfg_strobe <= command_strobe;
    end
  end

  // growth settings, copied so that the tracker starts from clk registers
  always_ff @(posedge clk) begin
    ratio <= growth_ratio;
    limit <= growth_limit;
  end

  // ready after a reset, once the partitions have had time to report their own reset
  logic [3:0] settle;

  always_ff @(posedge clk) begin
    if (!rst_n || !cfg_rst_n) begin
      settle <= 4'hf;
      allowed <= 1'b0;
    end else begin
      if (settle != 4'd0) settle <= settle - 4'd1;
      allowed <= settle == 4'd0 && rst_done == 4'hf;
    end
  end

  // clears decoded a cycle ahead of the counters
  logic [3:0] count_clear [4];
  logic [1:0] flag_clear [4];
  logic       drops_clear;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < 4; c++) begin
        count_clear[p][c] <= command && plane_word && plane == 2'(p) && command_address[7:2] == 6'(16 + c);
      end
      flag_clear[p] <= (command && plane_word && plane == 2'(p) && command_address[7:2] == 6'h14 && command_strobe[0])
                       ? command_data[1:0] : 2'b00;
    end
    drops_clear <= command && top_word && command_address[7:2] == 6'h05;
  end

  // counters, an event in the cycle of a clear still counts
  logic gated_clk;
  logic counter_reset;
  logic any_event;
  logic any_clear;

  assign counter_reset = !rst_n || !cfg_rst_n;
  assign any_event = (|events[0]) | (|events[1]) | (|events[2]) | (|events[3]) | (|excess) | (|refused) | result_drop;
  assign any_clear = (|count_clear[0]) | (|count_clear[1]) | (|count_clear[2]) | (|count_clear[3])
                     | (|flag_clear[0]) | (|flag_clear[1]) | (|flag_clear[2]) | (|flag_clear[3]) | drops_clear;

  btt_clock_gate u_gate (
    .clk         (clk),
    .enable      (any_event | any_clear | counter_reset),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  function automatic logic [15:0] count_next(input logic [15:0] value, input logic clear, input logic event_in);
    logic [15:0] base;
    base = clear ? 16'd0 : value;
    if (event_in && base != 16'hffff) return base + 16'd1;
    return base;
  endfunction

  always_ff @(posedge gated_clk) begin
    if (counter_reset) begin
      for (int p = 0; p < 4; p++) begin
        for (int c = 0; c < 4; c++) event_count[p][c] <= 16'd0;
        event_flags[p] <= 2'd0;
      end
      result_drops <= 16'd0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        for (int c = 0; c < 4; c++) event_count[p][c] <= count_next(event_count[p][c], count_clear[p][c], events[p][c]);
        event_flags[p] <= (event_flags[p] & ~flag_clear[p]) | {refused[p], excess[p]};
      end
      result_drops <= count_next(result_drops, drops_clear, result_drop);
    end
  end

endmodule
