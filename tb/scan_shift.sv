module scan_shift #(
  parameter int Chains = 2
) (
  input  logic              clk,
  output logic [Chains-1:0] scan_in,
  input  logic [Chains-1:0] scan_out,
  output logic              done,
  output logic              failed
);

  // each chain gets its own xorshift stream. A second copy of the stream
  // runs the chain's length behind and gives the expected scan_out bit, so
  // no pattern is stored.
  int          length [Chains];
  bit          parity [Chains];
  logic [31:0] source [Chains];
  logic [31:0] expected [Chains];
  int          compared [Chains];
  int          mismatches [Chains];
  int          unknown [Chains];
  int          longest = 0;
  int          cycle = 0;
  int          seed = 1;

  function automatic logic [31:0] step(input logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    return state ^ (state << 5);
  endfunction

  initial begin
    int value;
    done = 1'b0;
    failed = 1'b0;
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < Chains; chain++) begin
      value = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value))
        $display("no +length%0d given", chain);
      length[chain] = value;
      value = 0;
      void'($value$plusargs($sformatf("parity%0d=%%d", chain), value));
      parity[chain] = value[0];
      source[chain] = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ (chain * 32'h8541_F3A7);
      expected[chain] = source[chain];
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      if (length[chain] > longest)
        longest = length[chain];
    end
    for (int chain = 0; chain < Chains; chain++)
      scan_in[chain] = source[chain][0];
  end

  // sample and drive on the falling edge
  always @(negedge clk) begin
    cycle++;
    for (int chain = 0; chain < Chains; chain++) begin
      if (length[chain] > 0 && cycle >= length[chain] && compared[chain] < length[chain] + 64) begin
        if ($isunknown(scan_out[chain])) begin
          unknown[chain]++;
          if (unknown[chain] <= 3)
            $display("unknown scan_out[%0d] at shift %0d", chain, cycle);
        end else if (scan_out[chain] !== (expected[chain][0] ^ parity[chain])) begin
          mismatches[chain]++;
          if (mismatches[chain] <= 3)
            $display("mismatch on scan_out[%0d] at shift %0d, pattern bit %0d: %b, expected %b", chain, cycle,
                     compared[chain], scan_out[chain], expected[chain][0] ^ parity[chain]);
        end
        compared[chain]++;
        expected[chain] = step(expected[chain]);
      end
      source[chain] = step(source[chain]);
      scan_in[chain] = source[chain][0];
    end
    if (cycle >= 2 * longest + 64) begin
      for (int chain = 0; chain < Chains; chain++) begin
        $display("chain %0d: length %0d, %0d bits compared, %0d mismatches, %0d unknown", chain, length[chain],
                 compared[chain], mismatches[chain], unknown[chain]);
        if (length[chain] == 0 || compared[chain] < length[chain] + 64 || mismatches[chain] || unknown[chain])
          failed = 1'b1;
      end
      done = 1'b1;
    end
  end

endmodule
