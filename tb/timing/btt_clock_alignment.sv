module btt_clock_alignment #(
  parameter string   NAME = "",
  parameter realtime TOLERANCE = 0.005,
  parameter int      SKIP = 0
) (
  input logic expected,
  input logic actual
);

  // Rising edges less than this apart are taken as the same edge. The first SKIP expected edges,
  // on which the lead of clk and aclk still grows, are left out.
  localparam realtime PAIRED = 0.5;

  realtime expected_time = -10.0;
  realtime actual_time = -10.0;
  bit expected_paired = 1;
  bit actual_paired = 1;
  int seen = 0;
  int edges = 0;
  int misses = 0;
  realtime worst = 0.0;

  function automatic void compare(realtime offset);
    edges++;
    if (offset > worst || -offset > worst)
      worst = offset < 0.0 ? -offset : offset;
    if (offset > TOLERANCE || -offset > TOLERANCE) begin
      misses++;
      if (misses <= 5)
        $display("HARNESS FAIL %s reaches its reference register %0.1f ps from the edge counted from, at %0.3f ns", NAME,
                 1000.0 * offset, $realtime);
    end
  endfunction

  always @(posedge expected) begin
    seen++;
    expected_time = $realtime;
    expected_paired = seen <= SKIP;
    if (!expected_paired && !actual_paired && $realtime - actual_time < PAIRED) begin
      compare(actual_time - expected_time);
      actual_paired = 1;
      expected_paired = 1;
    end
  end

  always @(posedge actual) begin
    actual_time = $realtime;
    actual_paired = 0;
    if (!expected_paired && $realtime - expected_time < PAIRED) begin
      compare(actual_time - expected_time);
      actual_paired = 1;
      expected_paired = 1;
    end
  end

endmodule
