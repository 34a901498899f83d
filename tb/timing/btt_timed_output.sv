module btt_timed_output #(
  parameter string NAME = "",
  parameter int    WIDTH = 1,
  parameter real   MIN = 0.0,
  parameter real   MAX = 0.0,
  parameter int    KNOWN = 2
) (
  input  logic             reference,
  input  var real          period,
  input  logic             checking,
  input  logic             qualifier,
  input  logic [WIDTH-1:0] port,
  output logic [WIDTH-1:0] bench
);

  // KNOWN: 2 the port must always be known, 1 only while its qualifier is high, 0 never.
  // The port must hold still from the next reference edge minus MAX to that edge minus MIN,
  // and the bench gets the value that it holds at the start of that window.
  localparam int SHOWN = 5;

  bit open = 0;
  int windows = 0;
  int unstable = 0;
  int unknown = 0;

  initial
    bench = 'x;

  always @(posedge reference) begin
    fork
      begin
        #(period - MAX);
        bench = port;
        open = checking;
        if (open) begin
          windows++;
          if ((KNOWN == 2 || (KNOWN == 1 && qualifier === 1'b1)) && $isunknown(port)) begin
            unknown++;
            if (unknown <= SHOWN)
              $display("HARNESS FAIL %s unknown (%b) at %0.3f ns, %0.3f ns before its capture edge", NAME, port,
                       $realtime, MAX);
          end
        end
        #(MAX - MIN);
        open = 0;
      end
    join_none
  end

  always @(port)
    if (open) begin
      unstable++;
      if (unstable <= SHOWN)
        $display("HARNESS FAIL %s changed to %b at %0.3f ns, inside its window of %0.3f to %0.3f ns before the capture edge",
                 NAME, port, $realtime, MAX, MIN);
    end

endmodule
