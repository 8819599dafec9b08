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

# Place and master of every cell, to find what the repair touches
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}

# -----------------------------------------------------------------------------
# Rounds of repair and routing
# -----------------------------------------------------------------------------
# A round repairs with the wires of the last route, destroys the wires of the
# nets whose cells were added, resized or moved, routes them anew and
# extracts again. The router keeps every wire that it finds, so a net whose
# pins moved must lose its wire to be routed to them.
proc eco_round {round repair} {
  global report_dir
  set block [ord::get_db_block]
  remove_fillers
  set before [cell_places]

  global_route -start_incremental
  uplevel #0 $repair
  detailed_placement

  set touched [dict create]
  set changed 0
  dict for {name place} [cell_places] {
    if {[dict exists $before $name] && [dict get $before $name] eq $place} continue
    incr changed
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $report_dir/congestion_$round.rpt

  detailed_route -output_drc $report_dir/drc.rpt \
    -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer
  filler_placement $::filler_cells
  global_connect
  check_placement

  # Each round is saved before extraction, which drops the router's patches.
  save_stage eco
  write_verilog $::build_dir/eco/$::design_top.v
  extract_wires $report_dir

  set changes [open $report_dir/changes.rpt a]
  puts $changes [format "%-6d %14d %14d %12.1f %12.1f" $round $changed [dict size $touched] \
    [worst_slack -max -scene func_slow] [worst_hold]]
  close $changes
}

proc worst_hold {} {
  tcl::mathfunc::min {*}[lmap scene {func_slow func_fast shift_slow shift_fast} {worst_slack -min -scene $scene}]
}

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
proc electrical_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}
for {set fix 0} {$fix < 2 && [electrical_violations] > 0} {incr fix} {
  eco_round $round {
    repair_design
    repair_timing -hold -hold_margin $late_hold_margin
  }
  incr round
}

check_antennas -report_file $report_dir/antenna.rpt
report_stage $report_dir
