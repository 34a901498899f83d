module scan_capture_compare;

  localparam int CHAINS = 8;
  localparam int REPORT_LIMIT = 20;

  typedef struct {
    int length;
    string bits;
  } chain_t;

  function automatic bit read_unload(string name, output chain_t chains [CHAINS]);
    int file;
    file = $fopen(name, "r");
    if (file == 0) begin
      $display("CAPTURE FAIL cannot open %s", name);
      return 0;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      int number;
      if ($fscanf(file, "chain %d %d %s\n", number, chains[chain].length, chains[chain].bits) != 3 || number != chain
          || chains[chain].bits.len() != chains[chain].length) begin
        $display("CAPTURE FAIL line %0d of %s does not give chain %0d", chain + 1, name, chain);
        $fclose(file);
        return 0;
      end
    end
    $fclose(file);
    return 1;
  endfunction

  initial begin
    string unload_file;
    string reference_file;
    chain_t unloaded [CHAINS];
    chain_t reference [CHAINS];
    int compared;
    int left_out;
    int mismatches;
    int reports;

    if (!$value$plusargs("unload=%s", unload_file) || !$value$plusargs("reference=%s", reference_file)) begin
      $display("CAPTURE FAIL +unload= and +reference= are both needed");
      $finish;
    end
    if (!read_unload(unload_file, unloaded) || !read_unload(reference_file, reference))
      $finish;

    // Bits unknown in the reference are left out. An unknown bit in the timed run against
    // a known one in the reference is a mismatch.
    compared = 0;
    left_out = 0;
    mismatches = 0;
    reports = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int chain_compared;
      int chain_left_out;
      int chain_mismatches;
      if (unloaded[chain].length != reference[chain].length) begin
        $display("CAPTURE FAIL chain %0d has %0d bits, the reference %0d", chain, unloaded[chain].length,
                 reference[chain].length);
        $finish;
      end
      chain_compared = 0;
      chain_left_out = 0;
      chain_mismatches = 0;
      for (int index = 0; index < reference[chain].length; index++) begin
        byte wanted;
        byte seen;
        wanted = reference[chain].bits[index];
        seen = unloaded[chain].bits[index];
        if (wanted != "0" && wanted != "1") begin
          chain_left_out++;
        end else begin
          chain_compared++;
          if (seen != wanted) begin
            chain_mismatches++;
            if (reports < REPORT_LIMIT)
              $display("MISMATCH chain %0d position %0d: unloaded %s, reference %s", chain,
                       reference[chain].length - 1 - index, string'(seen), string'(wanted));
            reports++;
          end
        end
      end
      $display("chain %0d: %0d bits compared, %0d left out, %0d mismatches", chain, chain_compared, chain_left_out,
               chain_mismatches);
      compared += chain_compared;
      left_out += chain_left_out;
      mismatches += chain_mismatches;
    end

    if (compared == 0)
      $display("CAPTURE FAIL no bit of the reference is known");
    else if (mismatches != 0)
      $display("CAPTURE FAIL %0d bits compared, %0d left out, %0d mismatches", compared, left_out, mismatches);
    else
      $display("CAPTURE PASS %0d bits compared, %0d left out, 0 mismatches", compared, left_out);
    $finish;
  end

endmodule
