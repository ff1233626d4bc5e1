`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA_BITS = 64;

  logic            clk = 0;
  logic            ring_clk = 0;
  logic [CHAINS-1:0] scan_in = 0;
  wire  [CHAINS-1:0] scan_out;

  // functional inputs are left open, because a shift selects SI alone
  jambolan_tlb dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .ring_clk   (ring_clk),
    .ring_rst_n (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int length [CHAINS];
  int invert [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  bit pattern [CHAINS][$];

  initial begin
    int longest = 0;
    int failed = 0;

    foreach (length[chain]) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        $error("scan_shift: no length or inversion given for chain %0d", chain);
        $finish;
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end

    // shift, both clocks together
    for (int cycle = 0; cycle < longest + EXTRA_BITS; cycle++) begin
      foreach (pattern[chain]) begin
        pattern[chain].push_back($urandom_range(1));
        scan_in[chain] = pattern[chain][cycle];
      end
      #5;
      clk = 1;
      ring_clk = 1;
      #5;
      clk = 0;
      ring_clk = 0;

      foreach (pattern[chain]) begin
        int first = cycle - length[chain] + 1;
        if (first >= 0) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][first] ^ invert[chain][0])) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $error("scan_shift: chain %0d bit %0d: scan_out %b, expected %b", chain, first,
                     scan_out[chain], pattern[chain][first] ^ invert[chain][0]);
            end
          end
        end
      end
    end

    foreach (length[chain]) begin
      $display("scan_shift: chain %0d length %0d, %0d bits compared, %0d mismatches",
               chain, length[chain], compared[chain], mismatches[chain]);
      failed += mismatches[chain] > 0 || compared[chain] < EXTRA_BITS;
    end
    $display("SCAN_SHIFT %s", failed == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
