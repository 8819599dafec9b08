# =============================================================================
# eco1.tcl : functional patch placed on the routed database
# =============================================================================
source flow/scenes.tcl
source flow/vt.tcl

set eco_dir     $build_dir/eco1
set start_stage [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "eco"}]
load_scenes $start_stage
source $eco_dir/plan.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set added   {}
set removed {}
set new_registers {}

# -----------------------------------------------------------------------------
# Start state
# -----------------------------------------------------------------------------
# Fill goes and comes back at the end. Every other cell keeps its place and
# master, and is locked while the new cells are legalized.
remove_fillers
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
    [$inst getPlacementStatus]]
}

routing_layers
global_route -start_incremental

# Net of the plan: a net of the routed database or a new one
proc plan_net {item} {
  lassign $item kind name
  set net [$::block findNet $name]
  if {$kind eq "old"} {
    if {$net eq "NULL"} { error "eco1: net $name is not in the database" }
    return $net
  }
  if {$kind ne "new"} { error "eco1: the plan needs a constant ($name), which this stage does not make" }
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "eco1: instance $name is not in the database" }
  return $inst
}

# -----------------------------------------------------------------------------
# New registers
# -----------------------------------------------------------------------------
# A new register is made as the scan twin of its synthesized cell, clocked from
# the leaf net of a register of its unit and clock, and joined to that
# register's chain right behind it. Its scan enable comes from the same
# buffered net as that register's.
foreach entry $eco_registers {
  lassign $entry name master mate following output
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|SL)$} $master -> drive vt]} {
    error "eco1: no scan twin for $master"
  }
  set mate_inst [find_inst $mate]
  set next_inst [find_inst $following]
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  lassign [$mate_inst getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm CLK] connect [[$mate_inst findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$mate_inst findITerm SE] getNet]
  [$inst findITerm QN] connect [plan_net [list new $output]]
  set chain_net [[$mate_inst findITerm QN] getNet]
  set next_si [$next_inst findITerm SI]
  if {[$next_si getNet] ne $chain_net} {
    error "eco1: $following does not follow $mate on its chain"
  }
  $next_si disconnect
  $next_si connect [plan_net [list new $output]]
  [$inst findITerm SI] connect $chain_net
  lappend added $name
  lappend new_registers $name
  puts "eco1: register $name joins the chain between $mate and $following"
}

# -----------------------------------------------------------------------------
# Copied cones
# -----------------------------------------------------------------------------
foreach entry $eco_cells {
  lassign $entry name master target pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} { error "eco1: cannot make $name ($master)" }
  lassign [[find_inst $target] getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach {pin item} $pins {
    [$inst findITerm $pin] connect [plan_net $item]
  }
  lappend added $name
}

# Each changed input leaves its old net, whose dead logic is swept below
set loose {}
foreach entry $eco_rewires {
  lassign $entry name pin item
  set iterm [[find_inst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [plan_net $item]
  if {$old ne "NULL"} { lappend loose [$old getName] }
}

# -----------------------------------------------------------------------------
# Dead logic
# -----------------------------------------------------------------------------
# A cell goes when no output of it drives anything. Registers, macros, clock
# gates, port buffers and cells that the flow keeps are never taken.
proc net_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

while {[llength $loose]} {
  set name [lindex $loose 0]
  set loose [lrange $loose 1 end]
  set net [$block findNet $name]
  if {$net eq "NULL" || [net_loads $net]} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]
        || [regexp {^(SDF|DFF|ICG|TAP|FILLER|DECAP|TIE)} $master]} continue
    set busy 0
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [net_loads [$other getNet]]} { set busy 1 }
    }
    if {$busy} continue
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
        lappend loose [[$other getNet] getName]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}
puts "eco1: [llength $added] cells added, [llength $removed] removed"

# -----------------------------------------------------------------------------
# Placement of the new cells
# -----------------------------------------------------------------------------
# The legalizer moves LOCKED cells on this database, so the start cells are
# FIRM while it runs, and any that moved stops the stage.
proc lock_start_cells {lock} {
  dict for {name start} $::start_cells {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} continue
    $inst setPlacementStatus [expr {$lock ? "FIRM" : [lindex $start 3]}]
  }
}

proc moved_start_cells {} {
  set moved {}
  dict for {name start} $::start_cells {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} continue
    if {[list [[$inst getMaster] getName] {*}[$inst getLocation]] ne [lrange $start 0 2]} {
      lappend moved $name
    }
  }
  return $moved
}

lock_start_cells 1
detailed_placement
lock_start_cells 0
check_placement
if {[llength [moved_start_cells]]} {
  error "eco1: legalization moved start cells: [lrange [moved_start_cells] 0 9]"
}

# Nets whose pins changed lose their wires, so that the router reaches the
# new pins.
set touched [dict create]
foreach name $added {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach entry $eco_rewires {
  set net [[[find_inst [lindex $entry 0]] findITerm [lindex $entry 1]] getNet]
  dict set touched [$net getName] $net
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_connect

set patch_dir $eco_dir/patch
file mkdir $patch_dir
write_db  $patch_dir/$design_top.odb
write_def $patch_dir/$design_top.def
# -----------------------------------------------------------------------------
# Routing and repair
# -----------------------------------------------------------------------------
# Cells that the repair adds are named like the patch's own, so that the
# frozen comparison can list them. The start cells are kept from resizing and
# removal while it runs.
proc rename_new_cells {round} {
  set count 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_cells $name] || [string match eco1_* $name] || $name in $::added} continue
    if {[string match FILLER* [[$inst getMaster] getName]]} continue
    $inst rename eco1_repair${round}_$count
    lappend ::added eco1_repair${round}_$count
    incr count
  }
  return $count
}

proc hold_start_cells {keep} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_cells $name]} continue
    if {$keep} {
      dict set ::start_touch $name [$inst isDoNotTouch]
      $inst setDoNotTouch 1
    } elseif {[dict exists $::start_touch $name]} {
      $inst setDoNotTouch [dict get $::start_touch $name]
    }
  }
}


proc finish_route {folder} {
  file mkdir $folder
  global_route -end_incremental -congestion_report_file $folder/congestion.rpt
  detailed_route -output_drc $folder/drc.rpt \
    -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer
  filler_placement $::filler_cells
  global_connect
  check_placement
  file mkdir $folder
  write_db  $folder/$::design_top.odb
  write_def $folder/$::design_top.def
  write_verilog $folder/$::design_top.v
  extract_wires $folder
}

proc slew_misses {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  return [regexp -all {VIOLATED} $text]
}

proc worst_hold {} {
  tcl::mathfunc::min {*}[lmap scene {func_slow func_fast shift_slow shift_fast} {worst_slack -min -scene $scene}]
}

# The repair mends only the ends that the patch put below a small margin,
# which covers the difference to sign-off's extraction, and moves no cell.
# Without -hold_missed_only it also buffers ends that meet the margin, some
# 900 of them.
set eco_hold_margin 3

set final_dir $eco_dir/final
file mkdir $final_dir
finish_route $eco_dir/route
add_shift_mode
report_checks -path_delay min -group_path_count 40 -endpoint_path_count 1 -format end \
  -slack_max $eco_hold_margin > $eco_dir/route/hold_below_margin.rpt
set changes [open $eco_dir/rounds.rpt w]
puts $changes [format "%-6s %10s %12s %12s %12s" round cells setup_wns hold_wns slew_misses]
puts $changes [format "%-6s %10d %12.1f %12.1f %12d" 0 [llength $added] [worst_slack -max -scene func_slow] \
  [worst_hold] [slew_misses]]

# Rounds of repair on the routed wires, the first for setup and hold, later
# ones for hold where new wires took it below zero
set hold_touch [dict create]
for {set round 1} {$round <= 3} {incr round} {
  if {[worst_slack -max -scene func_slow] >= 0 && [worst_hold] >= $eco_hold_margin && ![slew_misses]} break
  remove_fillers
  global_route -start_incremental
  set ::start_touch [dict create]
  hold_start_cells 1
  lock_start_cells 1
  repair_design -match_cell_footprint -slew_margin 5
  if {$round == 1} {
    repair_timing -setup -setup_margin $setup_margin -sequence buffer -skip_placing_again
  }
  repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -skip_cell_moves -skip_placing_again
  hold_start_cells 0
  set made [rename_new_cells $round]
  detailed_placement
  lock_start_cells 0
  if {[llength [moved_start_cells]]} {
    error "eco1: legalization moved start cells: [lrange [moved_start_cells] 0 9]"
  }
  foreach name $added {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      }
    }
  }
  finish_route $final_dir
  puts $changes [format "%-6s %10d %12.1f %12.1f %12d" $round [llength $added] \
    [worst_slack -max -scene func_slow] [worst_hold] [slew_misses]]
}
close $changes
if {$round == 1} {
  foreach suffix {odb def v spef} {
    file copy -force $eco_dir/route/$design_top.$suffix $final_dir/$design_top.$suffix
  }
}

# Cells added, removed and moved against the start, and the nets rerouted
set moved [moved_start_cells]
set kept {}
foreach name $added {
  if {[$block findInst $name] ne "NULL"} { lappend kept $name }
}
set added $kept
set out [open $eco_dir/cells.txt w]
puts $out "added [join $added { }]"
puts $out "removed [join $removed { }]"
puts $out "moved [join $moved { }]"
puts $out "rerouted [join [lsort [dict keys $touched]] { }]"
close $out
set out [open $eco_dir/registers.txt w]
puts $out [join $new_registers "\n"]
close $out
puts "eco1: [llength $added] cells added, [llength $removed] removed, [llength $moved] moved or resized, [dict size $touched] nets rerouted"

report_stage $final_dir
