# =============================================================================
# floorplan.tcl : outline, pins, macros, rows and taps of sru_top
# =============================================================================
source flow/common.tcl

load_libraries
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_verilog $build_dir/synth/$design_top.v
link_design $design_top
read_sdc $func_sdc
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
file mkdir $build_dir/floorplan
set report [open $build_dir/floorplan/floorplan.rpt w]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# The core holds the cells with scan and the macros at the starting utilization,
# as a rectangle of 1.6:1 with its long side east-west.
set cell_area 0.0
set macro_area 0.0
set register_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match DFFHQN* [$master getName]]} {
    incr register_count
  }
}
set scan_cell_area [expr {$cell_area + $register_count * $scan_area_per_register}]

# Spare cells, where the settings plan them, count as cells of the outline
set spare_area 0.0
if {[info exists spare_rows]} {
  foreach row $spare_rows {
    foreach name $row {
      set master [[ord::get_db] findMaster $name]
      set spare_area [expr {$spare_area + $spare_cluster_count * [dbu [$master getWidth]] * [dbu [$master getHeight]]}]
    }
  }
  set scan_cell_area [expr {$scan_cell_area + $spare_area}]
}
set core_area [expr {($scan_cell_area + $macro_area) / $utilization}]

set row_pair  0.54
set site_step 0.054
set core_height [expr {$row_pair * round(sqrt($core_area / $aspect_ratio) / $row_pair)}]
set core_width  [expr {$site_step * round($core_area / $core_height / $site_step)}]

# The outline is fixed at RTL freeze; the derivation above must give it back
if {[info exists frozen_core]} {
  lassign $frozen_core frozen_width frozen_height
  if {abs($frozen_width - $core_width) > 1.0 || abs($frozen_height - $core_height) > 1.0} {
    puts "floorplan: derived core $core_width x $core_height um, frozen $frozen_width x $frozen_height um"
  }
  set core_width  $frozen_width
  set core_height $frozen_height
}
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/make_tracks.tcl

puts $report [format "%-24s %12.1f um2" "cells as synthesized" $cell_area]
puts $report [format "%-24s %12d" "registers" $register_count]
if {[info exists spare_rows]} {
  puts $report [format "%-24s %12.1f um2" "spare cells" $spare_area]
}
puts $report [format "%-24s %12.1f um2" "cells with scan" $scan_cell_area]
puts $report [format "%-24s %12.1f um2" "macros" $macro_area]
puts $report [format "%-24s %12.1f x %.1f um" "core" $core_width $core_height]
puts $report [format "%-24s %12.1f x %.1f um" "die" $die_width $die_height]
puts $report [format "%-24s %12.1f %%" "utilization" \
  [expr {100.0 * ($scan_cell_area + $macro_area) / ($core_width * $core_height)}]]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# fakeram pins lie on the west edge in R0. Macros are only mirrored, never
# turned: R0 and MX face their pins west, MY and R180 east. Each macro stands
# on the site grid, and on the 48 nm M4 pitch so that its pins meet tracks.
proc place_memory {inst x y orient} {
  set x [expr {$::core_x0 + $::site_step * round(($x - $::core_x0) / $::site_step)}]
  set y [expr {0.048 * round($y / 0.048)}]

  # A flip about the x axis moves the pins by half a pitch off the tracks
  if {$orient in {MX R180}} {
    set y [expr {$y + 0.024}]
  }
  $inst setOrient $orient
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
  puts $::report [format "%-60s %-5s %8.2f %8.2f" [$inst getName] $orient $x $y]
}

proc macro_list {master pattern} {
  return [lmap entry [find_instances $master $pattern] { lindex $entry end }]
}

set luma   [macro_list fakeram_256x64  {^u_line_buffer\.g_luma\\?\[(\d+)\\?\]\.u_ram\.u_macro$}]
set chroma [macro_list fakeram_256x64  {^u_line_buffer\.g_chroma\\?\[(\d+)\\?\]\.u_ram\.u_macro$}]
set tiles  [macro_list fakeram_256x64  {^u_tile_map\.g_bank\\?\[(\d+)\\?\]\.u_ram\.u_macro$}]
set strips [macro_list fakeram_256x64  {^u_seam_blender\.g_strip\\?\[(\d+)\\?\]\.u_ram\.u_macro$}]
set coef   [find_instances fakeram_256x128 \
  {^g_lane\\?\[(\d+)\\?\]\.u_lane\.u_coef_store\.g_half\\?\[(\d+)\\?\]\.u_ram\.u_macro$}]

foreach {name list count} [list luma $luma 10 chroma $chroma 5 tile_map $tiles 4 seam $strips 3] {
  if {[llength $list] != $count} {
    error "floorplan: found [llength $list] $name macros, expected $count"
  }
}
set lanes [expr {[llength $coef] / 2}]
if {[llength $coef] != 2 * $lanes || $lanes < 1} {
  error "floorplan: found [llength $coef] coefficient macros"
}
set named [expr {[llength $coef] + [llength [concat $luma $chroma $tiles $strips]]}]
if {$named != [llength [lsearch -all -inline [lmap inst [$block getInsts] {[$inst getMaster] isBlock}] 1]]} {
  error "floorplan: macros found by name do not account for every macro"
}

set small_master [[lindex $luma 0] getMaster]
set large_master [[lindex [lindex $coef 0] end] getMaster]
set small_width  [expr {$site_step * ceil([dbu [$small_master getWidth]] / $site_step - 1e-6)}]
set small_height [dbu [$small_master getHeight]]
set large_width  [expr {$site_step * ceil([dbu [$large_master getWidth]] / $site_step - 1e-6)}]
set large_height [dbu [$large_master getHeight]]
set stack_gap    [expr {2 * $macro_halo}]
set pin_channel  [expr {$site_step * ceil($pin_channel / $site_step - 1e-6)}]

puts $report ""
puts $report [format "%-60s %-5s %8s %8s" macro orient x y]

# Spine: the line-buffer rings, then the seam strips, in columns of two. The
# columns stand in back-to-back pairs whose pins face the channels between
# pairs, where the read registers sit.
set spine [concat $luma $chroma $strips]
set spine_height [expr {2 * $small_height + $stack_gap}]
set spine_y0 [expr {$core_y0 + ($core_height - $spine_height) / 2}]
if {[info exists spine_shift]} {
  set spine_y0 [expr {$spine_y0 + $spine_shift}]
}
set spine_y1 [expr {$spine_y0 + $spine_height}]
set x [expr {$core_x0 + $pin_channel}]
set channels {}
set column_count [expr {([llength $spine] + 1) / 2}]
for {set column 0} {$column < $column_count} {incr column} {
  set upper [lindex $spine [expr {2 * $column}]]
  set lower [lindex $spine [expr {2 * $column + 1}]]
  set upper_y [expr {$spine_y0 + $small_height + $stack_gap}]
  if {$column % 2 == 0} {
    place_memory $upper $x $upper_y R0
    if {$lower ne ""} { place_memory $lower $x $spine_y0 MX }
    set x [expr {$x + $small_width + $back_gap}]
  } else {
    place_memory $upper $x $upper_y MY
    if {$lower ne ""} { place_memory $lower $x $spine_y0 R180 }
    set x [expr {$x + $small_width}]
    lappend channels [list $x [expr {$x + $pin_channel}] $spine_y0 $spine_y1]
    set x [expr {$x + $pin_channel}]
  }
}
set spine_x1 $x

# Tile map: one row along the south edge below the west end of the spine, in
# two back-to-back pairs beside the NPU pins.
set x [expr {$core_x0 + $pin_channel}]
foreach inst $tiles orient {R0 MY R0 MY} {
  place_memory $inst $x $core_y0 $orient
  set x [expr {$x + $small_width}]
  if {$orient eq "MY"} {
    set x [expr {$x + $pin_channel}]
  } else {
    set x [expr {$x + $back_gap}]
  }
}

# Coefficient stores: two upright columns at the east end, one for each half
# of the word, lane 0 at the top. Both face west, towards the filter arrays,
# and leave a strip at the east pins for the output register bank.
set column_height [expr {$lanes * $large_height + ($lanes - 1) * $stack_gap}]
if {$column_height > $core_height - 2 * $macro_halo} {
  error "floorplan: $lanes coefficient macros do not fit one column of $core_height um"
}
set column_y1 [expr {$core_y0 + ($core_height + $column_height) / 2}]
set half_x(1) [expr {$core_x1 - $pin_channel - $large_width}]
set half_x(0) [expr {$half_x(1) - $pin_channel - $large_width}]
if {$half_x(0) - $pin_channel < $spine_x1} {
  error "floorplan: the coefficient columns overlap the spine"
}
foreach entry $coef {
  lassign $entry lane half inst
  set y [expr {$column_y1 - ($lane + 1) * $large_height - $lane * $stack_gap}]
  place_memory $inst $half_x($half) $y [expr {$lane % 2 ? "MX" : "R0"}]
}
lappend channels [list [expr {$half_x(0) + $large_width}] $half_x(1) \
                       [expr {$column_y1 - $column_height}] $column_y1]

foreach first [$block getInsts] {
  if {![[$first getMaster] isBlock]} continue
  set a [$first getBBox]
  foreach second [$block getInsts] {
    if {$second eq $first || ![[$second getMaster] isBlock]} continue
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      error "floorplan: [$first getName] overlaps [$second getName]"
    }
  }
}

# -----------------------------------------------------------------------------
# Channel mouths
# -----------------------------------------------------------------------------
# Soft blockages keep the placer from filling the ends of the channels, where
# every bus out of the channel turns onto the upper layers.
set mouth 4.0
foreach channel $channels {
  lassign $channel left right bottom top
  set left  [expr {$left + $macro_halo}]
  set right [expr {$right - $macro_halo}]
  create_blockage -soft -region [list $left [expr {$top - $mouth}] $right [expr {$top + $mouth}]]
  create_blockage -soft -region [list $left [expr {$bottom - $mouth}] $right [expr {$bottom + $mouth}]]
}

puts $report ""
puts $report [format "%-24s %8.2f to %8.2f um" "spine x" [expr {$core_x0 + $pin_channel}] $spine_x1]
puts $report [format "%-24s %8.2f to %8.2f um" "spine y" $spine_y0 $spine_y1]
puts $report [format "%-24s %8.2f to %8.2f um" "filter zone x" $spine_x1 $half_x(0)]
puts $report [format "%-24s %8.2f to %8.2f um" "coefficient columns x" $half_x(0) [expr {$half_x(1) + $large_width}]]
puts $report [format "%-24s %8.2f to %8.2f um" "output strip x" [expr {$half_x(1) + $large_width}] $core_x1]

# Channels by name, for the spare cells of the derivative: the spine channels,
# the coefficient read channel, the west channel and the output strip
if {[info exists spare_rows]} {
  set channel_file [open $build_dir/floorplan/channels.tcl w]
  set index 0
  foreach channel [lrange $channels 0 end-1] {
    puts $channel_file [list spine_$index {*}$channel]
    incr index
  }
  puts $channel_file [list coefficient {*}[lindex $channels end]]
  puts $channel_file [list west $core_x0 [expr {$core_x0 + $pin_channel}] $core_y0 $core_y1]
  puts $channel_file [list output [expr {$half_x(1) + $large_width}] $core_x1 $core_y0 $core_y1]
  close $channel_file
}

# -----------------------------------------------------------------------------
# Rows and taps
# -----------------------------------------------------------------------------
# Rows stop a halo short of every macro, so the halos stay free of cells.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
proc edge_point {side share} {
  switch $side {
    north { return [list [expr {$share * $::die_width}] $::die_height] }
    south { return [list [expr {$share * $::die_width}] 0] }
    west  { return [list 0 [expr {$share * $::die_height}]] }
    east  { return [list $::die_width [expr {$share * $::die_height}]] }
  }
}

# Pins taken from another layout's DEF, where the settings name one, so that
# a new layout keeps that layout's pin places and order exactly
proc pins_from_def {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units]} {
    error "floorplan: no units in $path"
  }
  set start [string first "\nPINS " $text]
  set end   [string first "\nEND PINS" $text]
  if {$start < 0 || $end < 0} {
    error "floorplan: no PINS section in $path"
  }
  set placed 0
  foreach entry [split [string range $text $start $end] ";"] {
    if {![regexp {^\s*-\s+(\S+)} $entry -> name]} continue
    if {![regexp {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N} \
            $entry -> layer x0 y0 x1 y1 x y]} {
      error "floorplan: pin $name in $path is not a placed or fixed rectangle facing north"
    }
    set name [string map {\\ {}} $name]
    if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
      error "floorplan: $path has pin $name, which the design lacks"
    }
    place_pin -pin_name $name -layer $layer \
      -location [list [expr {($x + ($x0 + $x1) / 2.0) / $units}] [expr {($y + ($y0 + $y1) / 2.0) / $units}]] \
      -pin_size [list [expr {($x1 - $x0) / double($units)}] [expr {($y1 - $y0) / double($units)}]]
    incr placed
  }
  set ports [llength [[ord::get_db_block] getBTerms]]
  if {$placed != $ports} {
    error "floorplan: $path places $placed of the design's $ports ports"
  }
  puts $::report [format "%-24s %12d from %s" "pins" $placed $path]
}

if {[info exists pin_source]} {
  pins_from_def $pin_source
} else {
  set region_side {north top south bottom west left east right}
  set single_ports {}
  foreach {pattern side start end} $pin_sides {
    set ports {}
    foreach port [get_ports $pattern] {
      if {[get_name $port] ni $single_ports} { lappend ports [get_name $port] }
    }
    if {![llength $ports]} {
      error "floorplan: no port matches $pattern"
    }
    set layer [expr {$side in {north south} ? $pin_layer_vertical : $pin_layer_horizontal}]
    if {$start == $end} {
      # The same shape as the pins that the pin placer spreads, long across the edge
      set pin_size [expr {$side in {north south} ? {0.024 0.084} : {0.084 0.024}}]
      place_pin -pin_name [lindex $ports 0] -layer $layer -location [edge_point $side $start] \
        -pin_size $pin_size -force_to_die_boundary
      lappend single_ports [lindex $ports 0]
      continue
    }
    set length [expr {$side in {north south} ? $die_width : $die_height}]
    set span [format "%.2f-%.2f" [expr {$start * $length}] [expr {$end * $length}]]
    set_io_pin_constraint -pin_names $ports -region [dict get $region_side $side]:$span
  }
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 \
    -min_distance_in_tracks
}

close $report
save_stage floorplan
