// ============================================================================
// memory_clock_monitor.sv : clock pin watch bound into each memory macro
// ============================================================================
module memory_clock_monitor (
  input logic core_clk,
  input logic clk,
  input logic ce_in
);

  import memory_clock_pkg::*;

  int          macro  = -1;
  logic        open;
  logic        expected;
  int unsigned rises  = 0;

  initial begin
    macro = attach($sformatf("%m"));
  end

  // ce_in is taken as the clock gate's latch takes it, through the low phase
  // of core_clk. Reading it at the macro's own edge instead would depend on
  // the order of events in that time step.
  always_latch begin
    if (!core_clk) begin
      open = ce_in;
    end
  end

  always @(posedge core_clk) begin
    expected = open;
  end

  always @(posedge clk) begin
    rises++;
    if (macro >= 0) begin
      note_edge(macro);
    end
  end

  // Cycle judged at the falling edge, once every event of its rising edge
  // has settled
  always @(negedge core_clk) begin
    if (macro >= 0) begin
      note_cycle(macro, expected, rises, $realtime);
    end
    rises = 0;
  end

endmodule
