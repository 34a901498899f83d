// Bound into the kit's two-port core model, whose array it reaches by the model's name.
module btt_sram_2p_bench #(
  parameter int WIDTH = 1,
  parameter int WORDS = 1,
  parameter int ADDRESS = 1
) (
  input logic               a_clk,
  input logic               a_bist_clk,
  input logic               a_bist_en,
  input logic               a_clk_mux,
  input logic [ADDRESS-1:0] a_addr,
  input logic               a_men,
  input logic               a_wen,
  input logic               a_ren,
  input logic               b_clk,
  input logic               b_bist_clk,
  input logic               b_bist_en,
  input logic               b_clk_mux,
  input logic [ADDRESS-1:0] b_addr,
  input logic               b_men,
  input logic               b_wen,
  input logic               b_ren
);

  function automatic logic [WIDTH-1:0] draw(ref int unsigned state);
    logic [WIDTH-1:0] word;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      if (bit_index % 32 == 0)
        state = btt_timing_pkg::next_random(state);
      word[bit_index] = state[bit_index % 32];
    end
    return word;
  endfunction

  // contents
  initial forever begin
    int unsigned state;

    @(btt_timing_pkg::fill_memories);
    state = btt_timing_pkg::seed_from(btt_timing_pkg::fill_seed, $sformatf("%m"));
    for (int address = 0; address < WORDS; address++)
      SRAM_2P_behavioral_bm_bist.mem_arr[address] = draw(state);
    if (btt_timing_pkg::fill_read_registers) begin
      SRAM_2P_behavioral_bm_bist.dr_a_r = draw(state);
      SRAM_2P_behavioral_bm_bist.dr_b_r = draw(state);
    end
    btt_timing_pkg::memories_filled++;
  end

  // As in the single-port model, for either port. Besides, a write and an access of the
  // same word at one edge give read-old without delays, and with delays whichever port's
  // delayed clock comes first, by a few picoseconds, so such a collision is made unknown too.
  realtime edge_time = -1.0;
  realtime select_time = -2.0;
  realtime a_time = -3.0;
  realtime b_time = -4.0;
  logic [ADDRESS-1:0] a_word;
  logic [ADDRESS-1:0] b_word;
  bit a_writes;
  bit a_uses;
  bit b_writes;
  bit b_uses;

  always @(posedge a_clk or posedge a_bist_clk or posedge b_clk or posedge b_bist_clk) begin
    edge_time = $realtime;
    spoil(edge_time == select_time);
  end

  always @(a_bist_en or b_bist_en) begin
    select_time = $realtime;
    spoil(edge_time == select_time);
  end

  always @(posedge a_clk_mux) begin
    a_time = $realtime;
    a_word = a_addr;
    a_writes = a_men === 1'b1 && a_wen === 1'b1;
    a_uses = a_men === 1'b1 && (a_wen === 1'b1 || a_ren === 1'b1);
    spoil(collision());
  end

  always @(posedge b_clk_mux) begin
    b_time = $realtime;
    b_word = b_addr;
    b_writes = b_men === 1'b1 && b_wen === 1'b1;
    b_uses = b_men === 1'b1 && (b_wen === 1'b1 || b_ren === 1'b1);
    spoil(collision());
  end

  function automatic bit collision();
    return a_time == b_time && a_word === b_word && (a_writes && b_uses || b_writes && a_uses);
  endfunction

  task automatic spoil(bit undefined);
    if (btt_timing_pkg::undefined_unknown && undefined) begin
      #0;
      SRAM_2P_behavioral_bm_bist.dr_a_r <= 'x;
      SRAM_2P_behavioral_bm_bist.dr_b_r <= 'x;
      for (int address = 0; address < WORDS; address++)
        SRAM_2P_behavioral_bm_bist.mem_arr[address] <= 'x;
      btt_timing_pkg::undefined_accesses++;
    end
  endtask

endmodule
