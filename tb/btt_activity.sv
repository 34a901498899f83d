module btt_activity;

  btt_tb bench ();

  // The dump opens at the start of the window and stops at its end, and the run goes on to
  // its verdict. The $dumpoff block of unknown values is cut off the dump afterwards.
  initial begin
    real from_ns;
    real length_ns;
    string file;
    if (!$value$plusargs("window_from_ns=%f", from_ns) || !$value$plusargs("window_ns=%f", length_ns)
        || !$value$plusargs("vcd=%s", file)) begin
      $display("BENCH FAIL window needs +window_from_ns, +window_ns and +vcd");
      $finish;
    end
    $dumpfile(file);
    #(from_ns);
    $dumpvars(0, bench.dut);
    $display("WINDOW from_ns %0.0f", $realtime);
    #(length_ns);
    $dumpoff;
    $dumpflush;
    $display("WINDOW to_ns %0.0f", $realtime);
  end

endmodule
