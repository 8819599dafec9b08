# =============================================================================
# scan_chains.tcl : clock domain of each scan chain
# =============================================================================
# Chain k runs from scan_in[k] to scan_out[k]. The core_clk domain holds nearly
# every register, so it takes all chains but one for each of the small domains,
# and the longest chain sets the shift time.
set scan_chain_clocks {
  core_clk core_clk core_clk core_clk core_clk core_clk core_clk
  core_clk core_clk core_clk core_clk core_clk core_clk core_clk
  cfg_clk
  npu_clk
}
