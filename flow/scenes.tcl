# =============================================================================
# scenes.tcl : modes, corners and reports of the back-end stages
# =============================================================================
source flow/common.tcl
source tools/pnr_options.tcl

set backend_threads 6
set_thread_count $backend_threads

set shift_sdc  constraints/sru_shift.sdc
set fast_libs  [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]
set modes      {func}

# Plain fillers alone, since decap cells placed after routing can break
# spacing to the wires. Rows beside SLVT cells take SLVT fillers.
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Setup is signed off at the slow corner, hold at both
set hold_margin  10
set setup_margin 0

# Layers and tracks come from the platform, whose adjustments hold back 49% of
# M2, 32% of M3, 26% of M4 and 23% of M6. The detailed router used only 21%,
# 28%, 31% and 28% of those layers' tracks, and the timed global route left
# hot spots over the adjusted capacity with free tracks in them, so these
# layers get back some capacity.
proc routing_layers {} {
  source $::platform_dir/fastroute.tcl
  set_global_routing_layer_adjustment M2 0.30
  set_global_routing_layer_adjustment M3 0.25
  set_global_routing_layer_adjustment M4 0.15
  set_global_routing_layer_adjustment M6 0.10
}

# Functional mode at both corners
proc read_constraints {} {
  read_sdc -mode func $::func_sdc
  define_scene func_slow -mode func -liberty $::slow_libs
  define_scene func_fast -mode func -liberty $::fast_libs
}

# Shift mode joins for hold repair and the reports. Its setup at 10 ns needs
# no repair, so it is left out until setup repair is done.
proc add_shift_mode {} {
  read_sdc -mode shift $::shift_sdc
  define_scene shift_slow -mode shift -liberty $::slow_libs
  define_scene shift_fast -mode shift -liberty $::fast_libs
  set ::modes {func shift}
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_mode shift
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

# The slow libraries are read first, so that pins and functions come from
# them, and the memories have one view for both corners. A stage behind the
# clock tree reads the constraints with the port budgets counted from the
# registers' mean clock arrival. That takes minutes at this size, so each
# stage reads them once. The platform's clock wire value is an average of M4
# and M5 with vias, and the trees run on M5.
proc load_scenes {stage {tree_built 1}} {
  set ::clock_tree_built $tree_built
  foreach lib $::slow_libs {
    read_liberty $lib
  }
  foreach lib $::fast_libs {
    if {$lib ni $::slow_libs} { read_liberty $lib }
  }
  read_db $::build_dir/$stage/$::design_top.odb
  read_constraints
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
  set_wire_rc -clock -layer M5
}

# The constraints are read again once the tree stands, so that the port
# budgets count from its registers' mean clock arrival.
proc read_constraints_after_tree {} {
  set ::clock_tree_built 1
  read_sdc -mode func $::func_sdc
  if {"shift" in $::modes} {
    read_sdc -mode shift $::shift_sdc
  }
  foreach mode $::modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

# -----------------------------------------------------------------------------
# Clock arrival
# -----------------------------------------------------------------------------
# Register clock pins of a clock, without macros and clock gates
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory] || [get_property $cell is_macro] || [get_property $cell is_clock_gate]} continue
    lappend pins $pin
  }
  return $pins
}

# Rising-edge arrival at each pin, midway between early and late, in one scene
proc clock_arrivals {clock pins scene} {
  set found {}
  set head "($clock ^) r "
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    set at [string first $head $text]
    if {$at < 0} continue
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      dict set found [get_full_name $pin] [expr {($early + $late) / 2.0}]
    }
  }
  return $found
}

proc mean_of {values} {
  if {![llength $values]} { error "mean of an empty list" }
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Registers at the far end of the paths from or to some pins or clocks
proc path_registers {side args} {
  set pins {}
  foreach end [find_timing_paths {*}$args -group_path_count 1000000 -endpoint_path_count 1 \
                 -scenes func_slow -path_delay max] {
    set pin [get_property $end $side]
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory] || [get_property $cell is_macro] || ![get_property $cell is_sequential]} continue
    foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
      dict set pins [get_full_name $clock_pin] $clock_pin
    }
  }
  return [dict values $pins]
}

# -----------------------------------------------------------------------------
# Stage reports
# -----------------------------------------------------------------------------
proc report_scenes {file} {
  set out [open $file w]
  puts $out [format "%-12s %10s %12s %10s %12s" scene setup_wns setup_tns hold_wns hold_tns]
  foreach mode $::modes {
    foreach corner {slow fast} {
      lappend scenes ${mode}_$corner
    }
  }
  foreach scene $scenes {
    puts $out [format "%-12s %10.1f %12.1f %10.1f %12.1f" $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  close $out
}

proc report_cells {file} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set core_area [expr {[dbu [$core dx]] * [dbu [$core dy]]}]
  set counts [dict create cells 0 slvt 0 macros 0]
  set area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
    if {[$master isBlock]} {
      dict incr counts macros
      set macro_area [expr {$macro_area + $size}]
      continue
    }
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    dict incr counts cells
    set area [expr {$area + $size}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} { dict incr counts slvt }
  }
  set out [open $file w]
  puts $out [format "%-24s %12d" cells [dict get $counts cells]]
  puts $out [format "%-24s %12.1f" cell_area_um2 $area]
  puts $out [format "%-24s %12.1f" macro_area_um2 $macro_area]
  puts $out [format "%-24s %12.1f" utilization_pct [expr {100 * ($area + $macro_area) / $core_area}]]
  puts $out [format "%-24s %12.1f" slvt_share_pct [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
  close $out
}

# Extracted wires reach the timer only through a SPEF file, which is kept
# beside the stage's database.
proc extract_wires {folder} {
  extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
  write_spef $folder/$::design_top.spef
  read_spef $folder/$::design_top.spef
}

# Timing, cells and clocks of a finished stage
proc report_stage {folder} {
  report_scenes $folder/slack.rpt
  report_cells  $folder/cells.rpt
  report_checks -path_delay max -scene func_slow -group_path_count 5 > $folder/setup.rpt
  report_checks -path_delay min -scene func_fast -group_path_count 5 > $folder/hold.rpt
  report_checks -path_delay max -scene func_slow -from [get_ports out_tready] \
    -fields {slew cap fanout} > $folder/out_tready.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/electrical.rpt
  source flow/clock_report.tcl
  find_crossings
  report_clocks $folder/clocks.rpt
  report_scan_enable $folder/scan_enable.rpt
}
