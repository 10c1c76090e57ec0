// Scan shift check: a pattern shifted through every chain must leave it unchanged.
module scan_flush_check #(
  parameter int    CHAINS = 2,
  parameter string LEVEL = "level"
) (
  input  logic              clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // A chain is found when the first WINDOW bits sent into it come out, inverted or not,
  // and passes when the next CHECKED bits follow them.
  localparam int WINDOW = 64;
  localparam int CHECKED = 512;
  localparam logic [31:0] TAPS = 32'h8020_0003;

  logic [31:0] sent [CHAINS];
  logic [31:0] expected [CHAINS];
  logic [WINDOW-1:0] head [CHAINS];
  logic [WINDOW-1:0] seen [CHAINS];
  logic found [CHAINS];
  logic inverted [CHAINS];
  int length [CHAINS];
  int compared [CHAINS];
  int flops;
  int limit;
  int total;
  int passed;
  int failures;
  string polarity;

  function automatic logic [31:0] step(input logic [31:0] state);
    return state[0] ? (state >> 1) ^ TAPS : state >> 1;
  endfunction

  function automatic logic [31:0] seed(input int chain);
    return 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0101_0101);
  endfunction

  initial begin
    if (!$value$plusargs("flops=%d", flops)) begin
      $fatal(1, "SCAN FLUSH FAIL %s: no +flops=N, the netlist's count of scan flops", LEVEL);
    end

    // PATTERNS
    // Each chain gets its own sequence, so that a chain joined to another is seen.
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = seed(chain);
      head[chain] = '0;
      for (int index = 0; index < WINDOW; index++) begin
        head[chain] = {head[chain][WINDOW-2:0], sent[chain][0]};
        sent[chain] = step(sent[chain]);
      end
      sent[chain] = seed(chain);
      seen[chain] = '0;
      found[chain] = 1'b0;
      inverted[chain] = 1'b0;
      length[chain] = -1;
      compared[chain] = 0;
    end
    scan_in = '0;

    // SHIFT
    // The output is sampled before each rising edge, and the next bit is set up after it.
    limit = flops + WINDOW + CHECKED + 8;
    passed = 0;
    failures = 0;
    for (int cycle = 0; cycle < limit && passed + failures < CHAINS; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!found[chain]) begin
          seen[chain] = {seen[chain][WINDOW-2:0], scan_out[chain]};
          if (cycle >= WINDOW - 1 && (seen[chain] == head[chain] || seen[chain] == ~head[chain])) begin
            found[chain] = 1'b1;
            inverted[chain] = seen[chain] != head[chain];
            length[chain] = cycle - (WINDOW - 1);
            expected[chain] = seed(chain);
            for (int index = 0; index < WINDOW; index++) begin
              expected[chain] = step(expected[chain]);
            end
          end
        end else if (compared[chain] < CHECKED) begin
          if (scan_out[chain] != (expected[chain][0] ^ inverted[chain])) begin
            $display("SCAN FLUSH chain %0d: bit %0d after the first %0d differs", chain, compared[chain], WINDOW);
            compared[chain] = CHECKED + 1;
            failures++;
          end else begin
            compared[chain]++;
            if (compared[chain] == CHECKED) begin
              passed++;
            end
          end
          expected[chain] = step(expected[chain]);
        end
        scan_in[chain] = sent[chain][0];
        sent[chain] = step(sent[chain]);
      end
    end

    // RESULT
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!found[chain]) begin
        $display("SCAN FLUSH chain %0d: its pattern never reached scan_out[%0d] in %0d cycles", chain, chain, limit);
        failures++;
      end else if (length[chain] == 0) begin
        $display("SCAN FLUSH chain %0d: scan_in reaches scan_out through no flop", chain);
        failures++;
      end else begin
        polarity = inverted[chain] ? "inverting" : "not inverting";
        $display("SCAN FLUSH chain %0d: %0d flops, %s", chain, length[chain], polarity);
        total += length[chain];
      end
    end
    if (failures == 0 && total != flops) begin
      $display("SCAN FLUSH chains hold %0d flops, the netlist has %0d scan flops", total, flops);
      failures++;
    end
    if (failures > 0) begin
      $fatal(1, "SCAN FLUSH FAIL %s: %0d faults", LEVEL, failures);
    end
    $display("SCAN FLUSH PASS %s: %0d chains, %0d flops", LEVEL, CHAINS, total);
    $finish;
  end

endmodule
