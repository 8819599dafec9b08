# =============================================================================
# touchup.tcl : setup repair of the last misses on the routed database
# =============================================================================
source flow/scenes.tcl
source flow/vt.tcl
load_scenes eco

set report_dir $build_dir/touchup
file mkdir $report_dir

# Shift mode joins before the wires are read, because parasitics read earlier
# do not reach a scene defined later.
add_shift_mode
routing_layers
extract_wires $report_dir
report_scenes $report_dir/slack_before.rpt

set stage_name touchup
source flow/eco_round.tcl

set changes [open $report_dir/changes.rpt w]
puts $changes [format "%-6s %14s %14s %12s %12s" round cells_changed nets_rerouted setup_wns hold_wns]
close $changes

# -----------------------------------------------------------------------------
# Rounds while setup fails
# -----------------------------------------------------------------------------
# The repair stage ends on hold rounds, whose buffers can leave a few
# functional paths a fraction of a picosecond short at SS. Setup is repaired
# with 2 ps to spare, because rerouting the touched nets moved the slack by up
# to 1.4 ps against the estimate, and hold is repaired behind it.
if {![info exists late_hold_margin]} { set late_hold_margin $hold_margin }
set touchup_setup_margin 2
set round 0
while {$round < 2 && [worst_slack -max -scene func_slow] < 0} {
  incr round
  eco_round $round {
    repair_timing -setup -setup_margin $touchup_setup_margin -skip_pin_swap
    repair_timing -hold -hold_margin $late_hold_margin
  }
}
# With nothing to repair the stage keeps the repair stage's layout and wires.
if {$round == 0} {
  save_stage touchup
  write_verilog $build_dir/touchup/$design_top.v
  file copy -force $build_dir/eco/drc.rpt $report_dir/drc.rpt
}
for {set fix 0} {$fix < 2 && [electrical_violations] > 0} {incr fix} {
  incr round
  eco_round $round {
    repair_design
    repair_timing -hold -hold_margin $late_hold_margin
  }
}

check_antennas -report_file $report_dir/antenna.rpt
report_stage $report_dir
