// =============================================================================
// scan_shift_tb.sv : shift through every scan chain of the netlist
// =============================================================================
`timescale 1ps/1ps
module scan_shift_tb;

  `include "sru_ports.svh"
  `include "scan_chains.svh"

  localparam int PERIOD = 10000;
  localparam int EXTRA  = 64;

  // Bit that enters chain k in cycle c
  function automatic logic pattern(int chain, int cycle);
    logic [31:0] mixed;
    mixed = (cycle + 1) * 32'h9E3779B1 ^ (chain + 1) * 32'h85EBCA6B;
    return mixed[19] ^ mixed[7];
  endfunction

  // Every clock port runs at the tester's period with aligned edges.
  assign cfg_clk = core_clk;
  assign npu_clk = core_clk;

  int errors [CHAINS];
  int early  [CHAINS];

  initial begin
    core_clk   = 0;
    core_rst_n = 1;
    cfg_rst_n  = 1;
    npu_rst_n  = 1;
    scan_en    = 1;
    scan_in    = '0;
    for (int k = 0; k < CHAINS; k++) begin
      errors[k] = 0;
      early[k]  = 0;
    end

    for (int cycle = 0; cycle < LONGEST + EXTRA; cycle++) begin
      for (int k = 0; k < CHAINS; k++) scan_in[k] = pattern(k, cycle);
      #(PERIOD / 2) core_clk = 1;
      #(PERIOD / 4);

      // After edge c the last register holds the bit that entered LENGTH-1
      // edges before, and every register starts unknown, so nothing known
      // may come out earlier.
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle < LENGTH[k] - 1) begin
          if (!$isunknown(scan_out[k])) early[k]++;
        end else if (cycle < LENGTH[k] - 1 + EXTRA) begin
          if (scan_out[k] !== (pattern(k, cycle - LENGTH[k] + 1) ^ INVERTED[k])) errors[k]++;
        end
      end
      #(PERIOD / 4) core_clk = 0;
    end

    begin
      int passed;
      int failed;
      passed = 0;
      failed = 0;
      for (int k = 0; k < CHAINS; k++) begin
        $display("chain %0d length %0d: %0d wrong bits, %0d known before the chain length",
                 k, LENGTH[k], errors[k], early[k]);
        if (errors[k] || early[k]) failed++;
        else passed++;
      end
      $display("%0d passed, %0d failed", passed, failed);
      if (failed) $error("scan shift: %0d chains do not shift", failed);
    end
    $finish;
  end

endmodule
