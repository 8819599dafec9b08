// =============================================================================
// scan_shift_tb.sv : shift through every scan chain of the netlist
// =============================================================================
`timescale 1ps/1ps
module scan_shift_tb;

  `include "sru_ports.svh"
  `include "scan_chains.svh"
  `include "memory_clocks.svh"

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

`ifdef MEMORY_CLOCKS
  // Memory clock edges in shift. A clock that turns unknown counts as well,
  // because the bench then cannot show that the memory stays still.
  int memory_edges   [MEMORIES] = '{default: 0};
  int memory_unknown [MEMORIES] = '{default: 0};

  for (genvar m = 0; m < MEMORIES; m++) begin : g_memory
    always @(posedge memory_clock[m]) begin
      if (scan_en === 1'b1) begin
        if (memory_clock[m] === 1'b1) memory_edges[m]++;
        else memory_unknown[m]++;
      end
    end
  end
`endif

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
      int clocked;
      passed  = 0;
      failed  = 0;
      clocked = 0;
      for (int k = 0; k < CHAINS; k++) begin
        $display("chain %0d length %0d: %0d wrong bits, %0d known before the chain length",
                 k, LENGTH[k], errors[k], early[k]);
        if (errors[k] || early[k]) failed++;
        else passed++;
      end
`ifdef MEMORY_CLOCKS
      for (int m = 0; m < MEMORIES; m++) begin
        if (memory_edges[m] || memory_unknown[m]) begin
          $display("memory %s: %0d clock edges, %0d unknown, with scan_en at 1",
                   MEMORY[m], memory_edges[m], memory_unknown[m]);
          clocked++;
        end
      end
      $display("memory clocks: %0d macros, %0d clocked in shift", MEMORIES, clocked);
      passed += MEMORIES - clocked;
`else
      $display("memory clocks: not checked");
`endif
      $display("%0d passed, %0d failed", passed, failed + clocked);
      if (failed) $error("scan shift: %0d chains do not shift", failed);
      if (clocked) $error("scan shift: %0d memories clocked while scan_en is 1", clocked);
    end
    $finish;
  end

endmodule
