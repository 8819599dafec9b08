# =============================================================================
# eco2.tcl : CTRL.PLAIN in spare cells on 2.0's routed database
# =============================================================================
source flow/scenes.tcl
load_scenes eco

set eco_dir    $::env(ECO2_DIR)
set uses_file  $::env(ECO2_USES)
set top_layer  M4
set report_dir $eco_dir/final
file mkdir $report_dir

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set start_count [llength [$block getInsts]]

# -----------------------------------------------------------------------------
# List of spare uses
# -----------------------------------------------------------------------------
set uses {}
set handle [open $uses_file]
foreach line [split [read $handle] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match #* $line] || $line eq "instance,pin,net,function"} continue
  lassign [split $line ,] instance pin net
  lappend uses [list $instance $pin $net]
}
close $handle
puts "eco2: [llength $uses] connections in $uses_file"

# Layer number of a routing or cut layer, counted from M1 and V1
proc layer_level {layer} {
  if {![regexp {^[MV](\d+)$} [$layer getName] -> level]} { return 0 }
  return $level
}

proc wire_levels {net} {
  set levels {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $levels }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      foreach box [[$shape getTechVia] getBoxes] {
        lappend levels [layer_level [$box getTechLayer]]
      }
    } else {
      lappend levels [layer_level [$shape getTechLayer]]
    }
  }
  return [lsort -unique -integer $levels]
}

# -----------------------------------------------------------------------------
# Connections
# -----------------------------------------------------------------------------
# Spares and their tie nets were left dont_touch in 2.0; only those listed
# are released. Each moved pin leaves a net whose wires must go, and a net
# with wires above M4 would take those layers with it.
set touched [dict create]
set released {}
foreach use $uses {
  lassign $use instance pin name
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} { error "eco2: no instance $instance" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco2: $instance has no pin $pin" }
  set old [$iterm getNet]
  if {[string match spare_* $instance]} {
    $inst setDoNotTouch 0
    if {$old ne "NULL" && [string match spare_*_tie_* [$old getName]]} {
      $old setDoNotTouch 0
      lappend released [$old getName]
    }
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  if {$old eq $net} continue
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
  }
  $iterm disconnect
  $iterm connect $net
  dict set touched $name $net
}
puts "eco2: [dict size $touched] nets change, [llength [lsort -unique $released]] tie nets released"

set high {}
dict for {name net} $touched {
  set levels [wire_levels $net]
  if {[llength $levels] && [lindex $levels end] > 4} {
    lappend high "$name (M[lindex $levels end])"
  }
}
if {[llength $high]} {
  error "eco2: nets with wires above M4 would change: $high"
}

set changed [open $eco_dir/changed_nets.txt w]
dict for {name net} $touched {
  puts $changed $name
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
close $changed

# -----------------------------------------------------------------------------
# Held wires
# -----------------------------------------------------------------------------
# The router moves neighbours on any layer, whatever their wire type. Every
# other signal net therefore becomes special for the route, with its shapes
# as special wires, and gets its own wire back afterwards.
set held {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] \
        [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] NONE
    }
  }
  $wire detach
  $net setSpecial
  lappend held [list $net $wire $swire]
}
puts "eco2: [llength $held] nets held as special wires"

# -----------------------------------------------------------------------------
# Route of the changed nets on M1 to M4
# -----------------------------------------------------------------------------
routing_layers
set_routing_layers -signal $min_routing_layer-$top_layer
global_route -allow_congestion -congestion_report_file $report_dir/congestion.rpt -verbose
detailed_route -output_drc $report_dir/drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $top_layer

foreach item $held {
  lassign $item net wire swire
  odb::dbSWire_destroy $swire
  $net clearSpecial
  $wire attach $net
}

set high {}
dict for {name net} $touched {
  set levels [wire_levels $net]
  if {![llength $levels] && [llength [$net getITerms]] > 1} {
    lappend high "$name (no wire)"
  } elseif {[llength $levels] && [lindex $levels end] > 4} {
    lappend high "$name (M[lindex $levels end])"
  }
}
if {[llength $high]} {
  error "eco2: changed nets not routed on M1 to M4: $high"
}
if {[llength [$block getInsts]] != $start_count} {
  error "eco2: [llength [$block getInsts]] instances against $start_count at the start"
}

# -----------------------------------------------------------------------------
# Final database, wires and timing
# -----------------------------------------------------------------------------
global_connect
check_antennas -report_file $report_dir/antenna.rpt
write_db      $report_dir/$design_top.odb
write_def     $report_dir/$design_top.def
write_verilog $report_dir/$design_top.v
add_shift_mode
extract_wires $report_dir
report_stage $report_dir
report_checks -through [get_nets eco2_*] -path_delay max -group_path_count 12 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 -scenes func_slow > $report_dir/eco2_setup.rpt
report_checks -through [get_nets eco2_*] -path_delay min -group_path_count 12 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 -scenes func_fast > $report_dir/eco2_hold.rpt
