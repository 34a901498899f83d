// Bound into the kit's single-port core model, whose array it reaches by the model's name.
module btt_sram_1p_bench #(
  parameter int WIDTH = 1,
  parameter int WORDS = 1
) (
  input logic clk,
  input logic bist_clk,
  input logic bist_en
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
      SRAM_1P_behavioral_bm_bist.memory[address] = draw(state);
    if (btt_timing_pkg::fill_read_registers)
      SRAM_1P_behavioral_bm_bist.dr_r = draw(state);
    btt_timing_pkg::memories_filled++;
  end

  // An access at an edge where the BIST enable changes takes either port's inputs, and the
  // model without delays takes the old ones. Where asked, such an access leaves the read
  // register and the array unknown, once the model's own updates of that time step are done.
  realtime edge_time = -1.0;
  realtime select_time = -2.0;

  always @(posedge clk or posedge bist_clk) begin
    edge_time = $realtime;
    spoil();
  end

  always @(bist_en) begin
    select_time = $realtime;
    spoil();
  end

  task automatic spoil();
    if (btt_timing_pkg::undefined_unknown && edge_time == select_time) begin
      #0;
      SRAM_1P_behavioral_bm_bist.dr_r <= 'x;
      for (int address = 0; address < WORDS; address++)
        SRAM_1P_behavioral_bm_bist.memory[address] <= 'x;
      btt_timing_pkg::undefined_accesses++;
    end
  endtask

endmodule
