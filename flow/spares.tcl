# =============================================================================
# spares.tcl : spare cell clusters for metal-only changes
# =============================================================================

# Row segments by their y, each as {x0 x1 orient}
proc spare_row_list {} {
  set rows [dict create]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  return $rows
}

# Spans taken on each row by fixed cells, as a dict from row y to {x0 x1} pairs
proc spare_fixed_spans {} {
  set spans [dict create]
  set height [um 0.27]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $height} {
      dict lappend spans $y [list [$box xMin] [$box xMax]]
    }
  }
  return $spans
}

# Whether x0 to x1 on the row at y lies inside a row segment and clear of
# every fixed cell
proc spare_span_free {rows spans y x0 x1} {
  if {![dict exists $rows $y]} { return 0 }
  set inside 0
  foreach segment [dict get $rows $y] {
    lassign $segment a b
    if {$x0 >= $a && $x1 <= $b} { set inside 1 }
  }
  if {!$inside} { return 0 }
  if {![dict exists $spans $y]} { return 1 }
  foreach span [dict get $spans $y] {
    lassign $span a b
    if {$x0 < $b && $a < $x1} { return 0 }
  }
  return 1
}

# Lower left corner of the nearest place within a radius of a point where the
# cluster's rows fit on consecutive rows, or an empty list
proc spare_find_place {rows spans x y widths radius} {
  set site   [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
  set height [um 0.27]
  set width  [tcl::mathfunc::max {*}$widths]
  set best {}
  set best_distance 1e18
  foreach row_y [dict keys $rows] {
    if {abs($row_y - $y) > $radius} continue
    foreach segment [dict get $rows $row_y] {
      lassign $segment low high
      set start [expr {$low + $site * round(($x - $width / 2 - $low) / double($site))}]
      for {set step 0} {$step * $site <= $radius} {incr step} {
        foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
          if {$candidate < $low || $candidate + $width > $high} continue
          set distance [expr {abs($candidate + $width / 2 - $x) + abs($row_y - $y)}]
          if {$distance >= $best_distance} continue
          set free 1
          set offset 0
          foreach row_width $widths {
            set end [expr {$candidate + $row_width}]
            if {![spare_span_free $rows $spans [expr {$row_y + $offset * $height}] $candidate $end]} {
              set free 0
              break
            }
            incr offset
          }
          if {$free} {
            set best [list $candidate $row_y]
            set best_distance $distance
          }
        }
      }
    }
  }
  return $best
}

# One cluster at a place found above. Every input but the register's clock
# goes to the tie cell of its row, and no output is connected.
proc spare_cluster {cluster place rows spans_name clock_net} {
  upvar $spans_name spans
  set block [ord::get_db_block]
  set db [ord::get_db]
  lassign $place x row_y
  set cell 0
  set tie 0
  foreach row_cells $::spare_rows {
    set orient [lindex [dict get $rows $row_y] 0 2]
    set tie_net [odb::dbNet_create $block spare_${cluster}_tie_$tie]
    set cursor $x
    foreach name $row_cells {
      set master [$db findMaster $name]
      set inst [odb::dbInst_create $block $master spare_${cluster}_$cell]
      incr cell
      $inst setOrient $orient
      $inst setLocation $cursor $row_y
      $inst setPlacementStatus FIRM
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
        if {$pin eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $tie_net
        }
      }
      if {[string match TIE* $name]} {
        [$inst findITerm L] connect $tie_net
      }
      if {![string match SDF* $name]} {
        $inst setDoNotTouch 1
      }
      dict lappend spans $row_y [list $cursor [expr {$cursor + [$master getWidth]}]]
      set cursor [expr {$cursor + [$master getWidth]}]
    }
    $tie_net setDoNotTouch 1
    incr tie
    set row_y [expr {$row_y + [um 0.27]}]
  }
}

# Manhattan distance from a point to the nearest cluster
proc spare_reach {centres x y} {
  set nearest 1e18
  foreach centre $centres {
    lassign $centre cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $nearest} { set nearest $distance }
  }
  return $nearest
}

# A cluster at the nearest free place to a point, if there is one in reach
proc spare_add {state_name report rows spans_name x y widths radius clock_net kind} {
  upvar $state_name state $spans_name spans
  set place [spare_find_place $rows $spans $x $y $widths $radius]
  if {![llength $place]} return
  set cluster [dict get $state count]
  spare_cluster $cluster $place $rows spans $clock_net
  dict lappend state centres [list [expr {[lindex $place 0] + [lindex $widths 0] / 2}] [lindex $place 1]]
  dict set state count [expr {$cluster + 1}]
  dict set state kinds $kind [expr {[dict get $state kinds $kind] + 1}]
  puts $report [format "%-8d %-8s %10.2f %10.2f" $cluster $kind [dbu [lindex $place 0]] [dbu [lindex $place 1]]]
}

proc place_spare_cells {report_file} {
  set block [ord::get_db_block]
  set rows  [spare_row_list]
  set spans [spare_fixed_spans]
  set core  [$block getCoreArea]
  set clock_net [[$block findBTerm core_clk] getNet]
  set widths {}
  foreach row_cells $::spare_rows {
    set width 0
    foreach name $row_cells {
      incr width [[[ord::get_db] findMaster $name] getWidth]
    }
    lappend widths $width
  }
  set radius [um [expr {[lindex $::spare_pitch 1] / 2}]]

  # Channels first, evenly spaced along their length
  set points {}
  set channel_file [open $::build_dir/floorplan/channels.tcl]
  set channels [read $channel_file]
  close $channel_file
  set channel_boxes {}
  foreach channel [split [string trim $channels] \n] {
    lassign $channel name left right bottom top
    lappend channel_boxes [list $left $right $bottom $top]
    set count [expr {int(ceil(($top - $bottom) / $::spare_channel_step))}]
    for {set step 0} {$step < $count} {incr step} {
      set y [expr {$bottom + ($step + 0.5) * ($top - $bottom) / $count}]
      lappend points [list [um [expr {($left + $right) / 2}]] [um $y] channel]
    }
  }

  # The regular grid, but for points that fall in a channel
  lassign $::spare_pitch pitch_x pitch_y
  for {set x [expr {[dbu [$core xMin]] + $pitch_x / 2}]} {$x < [dbu [$core xMax]]} {set x [expr {$x + $pitch_x}]} {
    for {set y [expr {[dbu [$core yMin]] + $pitch_y / 2}]} {$y < [dbu [$core yMax]]} {set y [expr {$y + $pitch_y}]} {
      set inside 0
      foreach box $channel_boxes {
        lassign $box left right bottom top
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} { set inside 1 }
      }
      if {!$inside} { lappend points [list [um $x] [um $y] grid] }
    }
  }

  set report [open $report_file w]
  puts $report [format "%-8s %-8s %10s %10s" cluster kind x_um y_um]
  set state [dict create count 0 centres {} kinds [dict create grid 0 channel 0 fill 0]]
  foreach point $points {
    lassign $point x y kind
    spare_add state $report $rows spans $x $y $widths $radius $clock_net $kind
  }

  # Row points still beyond the reach get a cluster of their own. Every fourth
  # row is sampled every 4 um, with a fifth of the reach kept in hand for the
  # points between samples.
  set target [um [expr {0.8 * $::spare_reach}]]
  set step [um 4.0]
  set row_ys [lsort -integer [dict keys $rows]]
  for {set index 0} {$index < [llength $row_ys]} {incr index 4} {
    set y [lindex $row_ys $index]
    foreach segment [dict get $rows $y] {
      lassign $segment x0 x1
      for {set x $x0} {$x <= $x1} {incr x $step} {
        if {[spare_reach [dict get $state centres] $x $y] <= $target} continue
        spare_add state $report $rows spans $x $y $widths $radius $clock_net fill
      }
    }
  }
  set cluster [dict get $state count]
  set kinds [dict get $state kinds]

  set cells 0
  foreach row_cells $::spare_rows {
    foreach name $row_cells {
      if {![string match TIE* $name]} { incr cells }
    }
  }
  puts $report ""
  dict for {kind count} $kinds {
    puts $report [format "%-24s %6d" "clusters $kind" $count]
  }
  puts $report [format "%-24s %6d" "clusters" $cluster]
  puts $report [format "%-24s %6d" "spare cells" [expr {$cluster * $cells}]]
  close $report
  global_connect
  puts "spares: $cluster clusters, [expr {$cluster * $cells}] spare cells"
  if {$cluster * $cells < $::spare_count_min} {
    error "spares: [expr {$cluster * $cells}] spare cells, fewer than $::spare_count_min"
  }
}
