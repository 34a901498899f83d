package btt_timing_pkg;

  // memory contents
  event fill_memories;
  int unsigned fill_seed = 1;
  bit fill_read_registers = 1'b1;
  int memories_filled = 0;

  // memory accesses whose outcome the models leave to the order of events
  bit undefined_unknown = 1'b0;
  int undefined_accesses = 0;

  // register states
  event count_registers;
  int registers_low = 0;
  int registers_high = 0;
  int registers_unknown = 0;

  // A fixed generator, so that a seed gives the same values in every run and simulator.
  function automatic int unsigned next_random(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned seed_from(int unsigned seed, string name);
    int unsigned state;
    state = seed * 32'h9e37_79b9 + 32'h7f4a_7c15;
    foreach (name[i])
      state = next_random(state ^ name[i]);
    return state == 0 ? 32'h1 : state;
  endfunction

endpackage
