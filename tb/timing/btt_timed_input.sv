module btt_timed_input #(
  parameter string NAME = "",
  parameter int    WIDTH = 1,
  parameter real   MIN = 0.0,
  parameter real   MAX = 0.0
) (
  input  logic             reference,
  input  logic             drive,
  input  logic [WIDTH-1:0] bench,
  output logic [WIDTH-1:0] port
);

  // The port is unknown from the reference edge plus MIN until both the edge plus MAX and the
  // bench's next drive point have passed, then it follows the bench.
  logic open = 1'b1;
  bit late = 0;
  bit driven = 0;
  realtime drive_time = -1.0;
  int windows = 0;
  int off_point = 0;
  realtime first_off_point = 0.0;

  assign port = open ? bench : 'x;

  always @(posedge reference) begin
    late = 0;
    driven = 0;
    windows++;
    fork
      begin
        #(MIN);
        open = 1'b0;
      end
      begin
        #(MAX);
        late = 1;
        if (driven)
          open = 1'b1;
      end
    join_none
  end

  always @(posedge drive) begin
    driven = 1;
    drive_time = $realtime;
    if (late)
      open = 1'b1;
  end

  // a change that the bench makes away from its drive point reaches the port at once
  always @(bench)
    if (open && $realtime != drive_time && $realtime > 0.0) begin
      if (off_point == 0)
        first_off_point = $realtime;
      off_point++;
    end

  final
    if (off_point > 0)
      $display("HARNESS input %s changed %0d times away from its drive point, first at %0.3f ns", NAME, off_point,
               first_off_point);

endmodule
