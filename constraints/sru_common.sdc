# =============================================================================
# sru_common.sdc : ports, derates and crossings shared by both modes
# =============================================================================
# Times in ps, capacitance in fF. Sourced by each mode's file after its clocks.

# -----------------------------------------------------------------------------
# Ports by interface
# -----------------------------------------------------------------------------
set isp_inputs   [get_ports {isp_tdata[*] isp_tvalid isp_tlast isp_tuser[*]}]
set isp_outputs  [get_ports {isp_tready}]

set npu_inputs   [get_ports {npu_map_data[*] npu_map_valid}]
set npu_outputs  [get_ports {npu_map_ready}]

set axil_inputs  [get_ports {axil_awaddr[*] axil_awvalid axil_wdata[*] axil_wstrb[*] axil_wvalid
                             axil_bready axil_araddr[*] axil_arvalid axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bresp[*] axil_bvalid axil_arready
                             axil_rdata[*] axil_rresp[*] axil_rvalid}]

set out_inputs   [get_ports {out_tready}]
set out_outputs  [get_ports {out_tdata[*] out_tkeep[*] out_tuser[*] out_tlast out_tvalid}]

set reset_inputs [get_ports {core_rst_n cfg_rst_n npu_rst_n}]

source constraints/scan_chains.tcl

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memories have only a typical view, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

proc set_port_budget {clock delay inputs outputs} {
  set outside [at_mean_arrival $clock]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $delay $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $delay $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

# -----------------------------------------------------------------------------
# Reset pins
# -----------------------------------------------------------------------------
# The reset pins switch asynchronously and reach only the first stage of a
# two-stage synchronizer in each domain. Their delay is bounded to one core_clk
# period so that every domain sees a reset within a known number of edges, and
# hold is meaningless against an asynchronous edge.
set_max_delay 714 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
