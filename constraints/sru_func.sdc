# =============================================================================
# sru_func.sdc : functional mode constraints
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
create_clock -name core_clk -period 714 [get_ports core_clk]

# cfg_clk is core_clk divided by two outside the block, with rising edges aligned
# at the pins. It enters on its own port, so it is a clock of its own, and paths
# between the two are timed as between related clocks.
create_clock -name cfg_clk -period 1428 -waveform {0 714} [get_ports cfg_clk]

create_clock -name npu_clk -period 1000 [get_ports npu_clk]

set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# -----------------------------------------------------------------------------
# Test
# -----------------------------------------------------------------------------
# scan_en is held low in functional operation; the shift mode times it.
set_case_analysis 0 [get_ports scan_en]

source constraints/sru_common.sdc

# -----------------------------------------------------------------------------
# Interfaces
# -----------------------------------------------------------------------------
set_port_budget core_clk 320 $isp_inputs  $isp_outputs
set_port_budget npu_clk  500 $npu_inputs  $npu_outputs
set_port_budget cfg_clk  570 $axil_inputs $axil_outputs
set_port_budget core_clk 464 $out_inputs  $out_outputs

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
# Chain clocks, with no functional budget
for {set chain 0} {$chain < [llength $scan_chain_clocks]} {incr chain} {
  set_port_budget [lindex $scan_chain_clocks $chain] 0 \
    [get_ports "scan_in\[$chain\]"] [get_ports "scan_out\[$chain\]"]
}

# Scan data moves only while scan_en is high, which functional operation never
# sees. The shift mode times these ports.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to   [get_ports {scan_out[*]}]

# -----------------------------------------------------------------------------
# npu_clk and core_clk
# -----------------------------------------------------------------------------
# npu_clk is asynchronous to core_clk. Only the map FIFO's Gray pointers and the
# words that they qualify cross, each behind a two-stage synchronizer, so the
# crossing is bounded to one core_clk period to keep pointer skew below a cycle,
# and hold is not checked between the unrelated edges.
set_max_delay 714 -ignore_clock_latency -from [get_clocks npu_clk] -to [get_clocks core_clk]
set_max_delay 714 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks npu_clk]
set_false_path -hold -from [get_clocks npu_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks npu_clk]
