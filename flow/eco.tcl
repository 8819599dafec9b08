# =============================================================================
# eco.tcl : last timing repair on the routed database
# =============================================================================
source flow/scenes.tcl
source flow/vt.tcl
load_scenes route

set report_dir $build_dir/eco
file mkdir $report_dir

# -----------------------------------------------------------------------------
# Timing on the routed wires
# -----------------------------------------------------------------------------
routing_layers
extract_wires $report_dir
report_scenes $report_dir/slack_before.rpt

set stage_name eco
source flow/eco_round.tcl

set changes [open $report_dir/changes.rpt w]
puts $changes [format "%-6s %14s %14s %12s %12s" round cells_changed nets_rerouted setup_wns hold_wns]
close $changes

# The first round repairs setup in functional mode alone, then hold in both
# modes. Later rounds mend hold where the new wires took it below zero. Where
# the settings ask for it, the first round repairs slew again behind its hold
# buffers, and later rounds repair only the endpoints below their own margin.
if {![info exists repair_design_after_hold]} { set repair_design_after_hold 0 }
if {![info exists late_hold_margin]} { set late_hold_margin $hold_margin }

eco_round 1 {
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  limit_slvt_share $slvt_share_max
  add_shift_mode
  repair_timing -hold -hold_margin $hold_margin
  if {$repair_design_after_hold} {
    repair_design
  }
}
for {set round 2} {$round <= 3 && [worst_hold] < 0} {incr round} {
  eco_round $round {
    repair_timing -hold -hold_margin $late_hold_margin
  }
}

# A hold buffer that drives a long wire can break the slew limit, which only
# repair_design mends. Such a round repairs hold again behind it.
for {set fix 0} {$fix < 2 && [electrical_violations] > 0} {incr fix} {
  eco_round $round {
    repair_design
    repair_timing -hold -hold_margin $late_hold_margin
  }
  incr round
}

check_antennas -report_file $report_dir/antenna.rpt
report_stage $report_dir
