# =============================================================================
# route.tcl : global route, repair, antennas, detailed route and fill
# =============================================================================
source flow/scenes.tcl
source flow/vt.tcl
load_scenes cts

set report_dir $build_dir/route
file mkdir $report_dir

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
routing_layers

global_route -guide_file $report_dir/route.guide \
  -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing

# -----------------------------------------------------------------------------
# Repair on global routes
# -----------------------------------------------------------------------------
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
estimate_parasitics -global_routing

global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin {*}[setup_repair_options]
limit_slvt_share $slvt_share_max
add_shift_mode
repair_timing -hold -hold_margin [expr {[info exists route_hold_margin] ? $route_hold_margin : $hold_margin}]
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_timing.rpt
estimate_parasitics -global_routing

report_scenes $report_dir/slack_global.rpt

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------
repair_antennas
check_antennas -report_file $report_dir/antenna_global.rpt

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
detailed_route -output_drc $report_dir/drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
check_antennas -report_file $report_dir/antenna.rpt

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
filler_placement $filler_cells
global_connect
check_placement

# The database is written before extraction, which drops the router's patches.
save_stage route
write_verilog $build_dir/route/$design_top.v

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
extract_wires $report_dir
report_stage $report_dir
