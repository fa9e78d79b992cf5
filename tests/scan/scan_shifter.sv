// Shifts a pseudo-random pattern through every chain and compares what comes out
module scan_shifter #(
  parameter int CHAINS = 2,
  parameter int COMPARED = 256
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int length [CHAINS];
  int invert [CHAINS];
  int mismatches [CHAINS];
  logic [30:0] lfsr [CHAINS];
  bit pattern [CHAINS][$];

  // Chain lengths and polarities from the netlist
  initial begin
    int chains;
    int longest;
    int failed;

    scan_in = '0;
    if (!$value$plusargs("chains=%d", chains)) begin
      $fatal(1, "scan: FAIL, no chain report given (+chains)");
    end
    if (chains != CHAINS) begin
      $fatal(1, "scan: FAIL, the report lists %0d chains and the design has %0d", chains, CHAINS);
    end
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", c), length[c]) ||
          !$value$plusargs($sformatf("chain_invert_%0d=%%d", c), invert[c]) || length[c] < 1) begin
        $fatal(1, "scan: FAIL, no length or polarity for chain %0d", c);
      end
      if (length[c] > longest) begin
        longest = length[c];
      end
      lfsr[c] = 31'h2545_F491 ^ 31'(c * 977);
      mismatches[c] = 0;
    end

    // Bit t leaves scan_in at edge t and reaches scan_out after length edges
    for (int t = 0; t < longest + COMPARED; t++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (t >= length[c] && t < length[c] + COMPARED) begin
          logic expected;
          expected = pattern[c][t - length[c]] ^ invert[c][0];
          if (scan_out[c] !== expected) begin
            if (mismatches[c] < 4) begin
              $error("scan: chain %0d, shift %0d: scan_out %b, expected %b", c, t, scan_out[c], expected);
            end
            mismatches[c]++;
          end
        end
        lfsr[c] = {lfsr[c][29:0], lfsr[c][30] ^ lfsr[c][27]};
        pattern[c].push_back(lfsr[c][0]);
        scan_in[c] = lfsr[c][0];
      end
    end

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("scan: chain %0d, %0d flip-flops, %s, %0d of %0d bits wrong", c, length[c],
               invert[c] ? "inverted" : "not inverted", mismatches[c], COMPARED);
      if (mismatches[c] != 0) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $fatal(1, "scan: FAIL, %0d of %0d chains", failed, CHAINS);
    end
    $display("scan: PASS, %0d chains, longest %0d", CHAINS, longest);
    $finish;
  end

endmodule
