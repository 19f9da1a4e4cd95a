module scan_flush #(
  parameter int CHAINS = 8,
  parameter int MAX_LENGTH = 16384,
  parameter int EXTRA = 128,
  parameter realtime PERIOD = 10ns
) (
  output logic              clk,
  output logic              scan_en,
  output logic              test_mode,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int unsigned               length [CHAINS];
  bit                        listed [CHAINS];
  bit [MAX_LENGTH+EXTRA-1:0] pattern [CHAINS];
  int unsigned               compared [CHAINS];
  int unsigned               mismatches [CHAINS];

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  function automatic int unsigned next_state(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // chain report
  task automatic read_report(output int unsigned longest);
    string path;
    string line;
    string clock_name;
    int file;
    int index;
    int unsigned chain_length;
    int unsigned own;
    int unsigned lockups;
    int fields;
    int chains_read;

    longest = 0;
    chains_read = 0;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan flush: no +chains=REPORT");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan flush: cannot open %s", path);
    end
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() < 6 || line.substr(0, 5) != "chain ") begin
        continue;
      end
      fields = $sscanf(line, "chain %d clock %s length %d own %d lockups %d",
                       index, clock_name, chain_length, own, lockups);
      if (fields != 5 || index < 0 || index >= CHAINS) begin
        $fatal(1, "scan flush: unreadable chain line in %s: %s", path, line);
      end
      if (listed[index]) begin
        $fatal(1, "scan flush: chain %0d listed twice in %s", index, path);
      end
      if (chain_length == 0 || chain_length > MAX_LENGTH) begin
        $fatal(1, "scan flush: chain %0d has length %0d", index, chain_length);
      end
      listed[index] = 1'b1;
      length[index] = chain_length;
      chains_read++;
      if (chain_length > longest) begin
        longest = chain_length;
      end
      $display("scan flush: chain %0d on %s, %0d flops, %0d lockups", index, clock_name,
               chain_length, lockups);
    end
    $fclose(file);
    if (chains_read != CHAINS) begin
      $fatal(1, "scan flush: %s lists %0d chains, the design has %0d", path, chains_read, CHAINS);
    end
  endtask

  // flush
  initial begin
    int unsigned longest;
    int unsigned cycles;
    int unsigned seed;
    int unsigned state;
    int unsigned passed;
    int unsigned failed;
    int source;
    logic expected;

    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
    read_report(longest);
    cycles = longest + EXTRA;
    if (!$value$plusargs("pattern_seed=%d", seed)) begin
      seed = 1;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e37_79b9 * (chain + 1) ^ seed;
      for (int bit_index = 0; bit_index < cycles; bit_index++) begin
        state = next_state(state);
        pattern[chain][bit_index] = state[7];
      end
      scan_in[chain] = pattern[chain][0];
    end

    // Bits enter at the falling edge; the outputs move only on rising edges.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        source = cycle - int'(length[chain]) + 1;
        // Every scan flop inverts, lockup latches do not.
        if (source >= 0) begin
          expected = pattern[chain][source] ^ length[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 4) begin
              $display("scan flush: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], expected);
            end
            mismatches[chain]++;
          end
        end
        if (cycle + 1 < cycles) begin
          scan_in[chain] = pattern[chain][cycle + 1];
        end
      end
    end

    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (compared[chain] >= EXTRA && mismatches[chain] == 0) begin
        passed++;
      end else begin
        failed++;
        $error("scan flush: chain %0d, %0d mismatches in %0d bits", chain, mismatches[chain],
               compared[chain]);
      end
    end
    $display("scan flush: %0d cycles at %0t", cycles, $realtime);
    $display("scan flush: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
