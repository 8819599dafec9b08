// ============================================================================
// reset_sync.sv : reset pin brought into one clock domain
// ============================================================================
module reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst
);

  // Both edges pass through plain flip-flops, so the assertion reaches the
  // domain's logic on a clock edge and never inside a setup window.
  logic rst_n_sync;

  sync_cell u_sync (
    .clk (clk),
    .d   (rst_n_pin),
    .q   (rst_n_sync)
  );

  assign rst = ~rst_n_sync;

endmodule
