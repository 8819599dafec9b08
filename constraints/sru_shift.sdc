# =============================================================================
# sru_shift.sdc : scan shift mode constraints
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
# The tester drives every clock port at 100 MHz with aligned rising edges.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk  -period 10000 [get_ports cfg_clk]
create_clock -name npu_clk  -period 10000 [get_ports npu_clk]

# The tester drives all three clocks from one 10 ns source in shift, so they
# are timed together and the functional crossing bounds do not apply.

set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

source constraints/sru_common.sdc

# -----------------------------------------------------------------------------
# Interfaces
# -----------------------------------------------------------------------------
set_port_budget core_clk 2000 $isp_inputs  $isp_outputs
set_port_budget npu_clk  2000 $npu_inputs  $npu_outputs
set_port_budget cfg_clk  2000 $axil_inputs $axil_outputs
set_port_budget core_clk 2000 $out_inputs  $out_outputs

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
# scan_en reaches the registers and clock gates of every domain.
set scan_outside [at_mean_arrival core_clk]
set_input_delay {*}$scan_outside -max 2000 [get_ports scan_en]
set_input_delay {*}$scan_outside -min 0    [get_ports scan_en]
foreach clock {cfg_clk npu_clk} {
  set scan_outside [at_mean_arrival $clock]
  set_input_delay {*}$scan_outside -max 2000 -add_delay [get_ports scan_en]
  set_input_delay {*}$scan_outside -min 0    -add_delay [get_ports scan_en]
}

for {set chain 0} {$chain < [llength $scan_chain_clocks]} {incr chain} {
  set_port_budget [lindex $scan_chain_clocks $chain] 2000 \
    [get_ports "scan_in\[$chain\]"] [get_ports "scan_out\[$chain\]"]
}
