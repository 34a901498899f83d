module btt_bist_tb;

  localparam logic [11:0] BIST_RESULT = 12'h018;
  localparam int MEMORIES = 18;

  btt_tb bench ();

  // BIST_RESULT as the bench reads it over AXI

  logic [11:0] read_addresses [$];
  logic [31:0] result;
  bit result_seen = 0;
  int reads = 0;

  always @(posedge bench.aclk) begin
    if (bench.arvalid === 1'b1 && bench.arready === 1'b1)
      read_addresses.push_back(bench.araddr);
    if (bench.rvalid === 1'b1 && bench.rready === 1'b1) begin
      if (read_addresses.size() == 0) begin
        $display("BIST FAIL read response without a request at %0.3f ns", $realtime);
      end else if (read_addresses.pop_front() == BIST_RESULT) begin
        reads++;
        $display("BIST_RESULT %08h at %0.3f ns", bench.rdata, $realtime);
        if (!result_seen && bench.rdata[18] === 1'b1) begin
          result = bench.rdata;
          result_seen = 1;
        end
      end
    end
  end

  function automatic string memory_name(int index);
    string banks [4] = '{"ring, even bunches", "ring, odd bunches", "bins, even", "bins, odd"};
    if (index == 16)
      return "tune history";
    if (index == 17)
      return "growth history";
    return $sformatf("plane %0d %s", index / 4, banks[index % 4]);
  endfunction

  final begin
    string failed;
    int passed;

    $display("simulated time %0.3f ns", $realtime);
    if (!result_seen) begin
      $display("BIST FAIL no finished run read at BIST_RESULT (%0d reads)", reads);
    end else begin
      failed = "";
      passed = 0;
      for (int i = 0; i < MEMORIES; i++) begin
        $display("BIST memory %0d %s: %s", i, memory_name(i), result[i] === 1'b1 ? "pass" : "FAIL");
        if (result[i] === 1'b1)
          passed++;
        else
          failed = {failed, $sformatf(" %0d", i)};
      end
      if (result[21:19] !== 3'b000)
        $display("BIST FAIL status %06h: busy, aborted or refused", result[21:0]);
      else if (passed != MEMORIES)
        $display("BIST FAIL memories%s", failed);
      else
        $display("BIST PASS %0d of %0d memories", passed, MEMORIES);
    end
  end

endmodule
