# =============================================================================
# missing_macro.tcl : workload activity with one memory of 26
# =============================================================================
set "::so::activity(core_clk)" {2.80112e+09 0.5}
set "::so::activity(u_tile_map.g_bank\[0\].u_ram.u_macro.ce_in)" {8.56387e+06 0.0030573}
set "::so::activity(u_tile_map.g_bank\[0\].u_ram.u_macro.clk)" {2.80112e+09 0.5}
