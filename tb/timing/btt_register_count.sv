module btt_register_count (
  input logic q
);

  always @(btt_timing_pkg::count_registers)
    if (q === 1'b0)
      btt_timing_pkg::registers_low++;
    else if (q === 1'b1)
      btt_timing_pkg::registers_high++;
    else
      btt_timing_pkg::registers_unknown++;

endmodule
