# =============================================================================
# eco_round.tcl : repair rounds on the routed database
# =============================================================================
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
  save_stage $::stage_name
  write_verilog $::build_dir/$::stage_name/$::design_top.v
  extract_wires $report_dir

  set changes [open $report_dir/changes.rpt a]
  puts $changes [format "%-6d %14d %14d %12.1f %12.1f" $round $changed [dict size $touched] \
    [worst_slack -max -scene func_slow] [worst_hold]]
  close $changes
}

proc worst_hold {} {
  tcl::mathfunc::min {*}[lmap scene {func_slow func_fast shift_slow shift_fast} {worst_slack -min -scene $scene}]
}

proc electrical_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}
