// Bound into the kit's two-port core model, whose array it reaches by the model's name.
module btt_sram_2p_bench #(
  parameter int WIDTH = 1,
  parameter int WORDS = 1
) (
  input logic a_clk,
  input logic a_bist_clk,
  input logic a_bist_en,
  input logic b_clk,
  input logic b_bist_clk,
  input logic b_bist_en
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

  // as in the single-port model, for either port
  realtime edge_time = -1.0;
  realtime select_time = -2.0;

  always @(posedge a_clk or posedge a_bist_clk or posedge b_clk or posedge b_bist_clk) begin
    edge_time = $realtime;
    spoil();
  end

  always @(a_bist_en or b_bist_en) begin
    select_time = $realtime;
    spoil();
  end

  task automatic spoil();
    if (btt_timing_pkg::select_change_unknown && edge_time == select_time) begin
      #0;
      SRAM_2P_behavioral_bm_bist.dr_a_r <= 'x;
      SRAM_2P_behavioral_bm_bist.dr_b_r <= 'x;
      for (int address = 0; address < WORDS; address++)
        SRAM_2P_behavioral_bm_bist.mem_arr[address] <= 'x;
      btt_timing_pkg::select_changes++;
    end
  endtask

endmodule
