# =============================================================================
# stitch.tcl : scan chains stitched by location within each clock domain
# =============================================================================
source constraints/scan_chains.tcl

# First stage of every synchronizer, which no chain may end on
set sync_first_stage {*u_sync*stage1*}

# Net on an output pin, made if the pin drives nothing yet
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Buffer at a scan port, between the port's net and a new net on the chain
# side. The scan ports join the chains only here, after the other ports have
# their buffers.
set port_buffer_cell BUFx2_ASAP7_75t_L
proc port_buffer {bterm name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::port_buffer_cell]
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  set inner [odb::dbNet_create $block ${name}_chain]
  lassign [$bterm getFirstPinLocation] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect [$bterm getNet]
    [$buffer findITerm Y] connect $inner
  } else {
    set outer [$bterm getNet]
    $bterm disconnect
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $inner
    $bterm connect $inner
  }
  return $inner
}

# Serpentine order through bands of the given height
proc serpentine {entries band} {
  set rows [dict create]
  foreach entry $entries {
    lassign $entry x y inst
    dict lappend rows [expr {int($y / $band)}] $entry
  }
  set order {}
  set flip 0
  foreach row [lsort -integer [dict keys $rows]] {
    set sorted [lsort -real -index 0 [dict get $rows $row]]
    if {$flip} { set sorted [lreverse $sorted] }
    lappend order {*}$sorted
    set flip [expr {!$flip}]
  }
  return $order
}

proc stitch_scan_chains {report_file} {
  global scan_chain_clocks sync_first_stage
  set block [ord::get_db_block]
  set report [open $report_file w]

  # Registers by clock domain
  set domains [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    # Spare registers stay off the chains
    if {[string match spare_* [$inst getName]]} continue
    set clock [clock_root [$inst findITerm CLK]]
    if {$clock eq ""} {
      error "stitch: [$inst getName] has no clock port"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $clock [list [dbu $x] [dbu $y] $inst]
  }
  foreach clock [dict keys $domains] {
    if {$clock ni $scan_chain_clocks} {
      error "stitch: no chain is planned for the [llength [dict get $domains $clock]] registers of $clock"
    }
  }

  # Chains of a domain take equal slices across the die from west to east
  puts $report [format "%-6s %-10s %8s   %s" chain clock length "first / last"]
  set chain_of_clock [dict create]
  for {set chain 0} {$chain < [llength $scan_chain_clocks]} {incr chain} {
    dict lappend chain_of_clock [lindex $scan_chain_clocks $chain] $chain
  }
  dict for {clock chains} $chain_of_clock {
    if {![dict exists $domains $clock]} {
      error "stitch: $clock has chains but no registers"
    }
    set entries [lsort -real -index 0 [dict get $domains $clock]]
    set count [llength $entries]
    set slices [llength $chains]
    set start 0
    set index 0
    foreach chain $chains {
      incr index
      set end [expr {$index * $count / $slices}]
      set members [lrange $entries $start [expr {$end - 1}]]
      set start $end
      set order [lmap entry [serpentine $members 10.0] { lindex $entry 2 }]

      # A chain never ends on a synchronizer's first stage
      set last [expr {[llength $order] - 1}]
      for {set swap $last} {$swap >= 0} {incr swap -1} {
        if {![string match $sync_first_stage [[lindex $order $swap] getName]]} break
      }
      if {$swap < 0} {
        error "stitch: chain $chain holds only synchronizer first stages"
      }
      set tail [lindex $order $swap]
      set order [lreplace $order $swap $swap]
      lappend order $tail

      set scan_in  [$block findBTerm "scan_in\[$chain\]"]
      set scan_out [$block findBTerm "scan_out\[$chain\]"]
      if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "stitch: chain $chain has no scan ports"
      }
      set net [$scan_in getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
      }
      set net [port_buffer $scan_in scan_in_$chain]
      set position 0
      foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [output_net [$inst findITerm QN] "scan_chain_${chain}_$position"]
        incr position
      }

      # The scan output leaves its tie cell for the chain's last register
      set old [$scan_out getNet]
      if {$old ne "NULL"} {
        $scan_out disconnect
        if {![llength [$old getBTerms]]} {
          foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            if {[string match TIE* [[$inst getMaster] getName]]} {
              odb::dbInst_destroy $inst
            }
          }
          if {![llength [$old getITerms]]} {
            odb::dbNet_destroy $old
          }
        }
      }
      $scan_out connect $net
      port_buffer $scan_out scan_out_$chain
      puts $report [format "%-6d %-10s %8d   %s / %s" $chain $clock [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
    }
  }
  close $report
}

# -----------------------------------------------------------------------------
# Chains ordered again by clock leaf
# -----------------------------------------------------------------------------
# Once the tree stands, each chain keeps its registers and its last register
# but runs through them leaf by leaf, so that most shift paths launch and
# capture on the same leaf net and need no hold buffer for the skew between
# leaves. Leaves follow one another in serpentine order of their centres.
# Scan input that a net reaches, through the buffers and inverter pairs that
# repair put on the chain, and those cells
proc next_scan_input {net} {
  set found ""
  set cells {}
  set queue [list $net 0]
  while {[llength $queue]} {
    set queue [lassign $queue net inverted]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        if {$inverted} continue
        if {$found ne ""} { error "stitch: [$net getName] reaches two scan inputs" }
        set found $iterm
      } elseif {[regexp {^(BUF|INV)} $master -> kind]} {
        lappend cells $inst
        lappend queue [[$inst findITerm Y] getNet] [expr {$kind eq "INV" ? !$inverted : $inverted}]
      }
    }
  }
  return [list $found $cells]
}

proc chain_members {chain} {
  set block [ord::get_db_block]
  set net [$block findNet scan_in_${chain}_chain]
  if {$net eq "NULL"} {
    error "stitch: chain $chain has no scan input net"
  }
  set members {}
  set buffers {}
  while {1} {
    lassign [next_scan_input $net] found passed
    lappend buffers {*}$passed
    if {$found eq ""} break
    lappend members [$found getInst]
    set net [[[$found getInst] findITerm QN] getNet]
    if {[llength $members] > 100000} { error "stitch: chain $chain does not end" }
  }
  if {![llength $members]} {
    error "stitch: chain $chain is empty"
  }
  return [list $members $buffers]
}

# Buffers and inverters that drive nothing once the chain is joined anew
proc remove_idle_buffers {buffers} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    set kept {}
    foreach inst $buffers {
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
        lappend kept $inst
        continue
      }
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
      odb::dbInst_destroy $inst
      incr removed
      set again 1
    }
    set buffers $kept
  }
  return $removed
}

proc order_chains_by_leaf {report_file} {
  global scan_chain_clocks
  set report [open $report_file w]
  puts $report [format "%-6s %-10s %8s %8s %8s   %s" chain clock length leaves removed "first / last"]
  for {set chain 0} {$chain < [llength $scan_chain_clocks]} {incr chain} {
    lassign [chain_members $chain] members buffers
    set tail [lindex $members end]

    set leaves [dict create]
    foreach inst [lrange $members 0 end-1] {
      lassign [$inst getLocation] x y
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list [dbu $x] [dbu $y] $inst]
    }
    set centres {}
    dict for {leaf entries} $leaves {
      set x [mean_of [lmap entry $entries { lindex $entry 0 }]]
      set y [mean_of [lmap entry $entries { lindex $entry 1 }]]
      lappend centres [list $x $y $leaf]
    }
    set order {}
    foreach centre [serpentine $centres 10.0] {
      foreach entry [serpentine [dict get $leaves [lindex $centre 2]] 2.0] {
        lappend order [lindex $entry 2]
      }
    }
    lappend order $tail

    foreach inst $order {
      [$inst findITerm SI] disconnect
    }
    set net [[ord::get_db_block] findNet scan_in_${chain}_chain]
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
    }
    set removed [remove_idle_buffers $buffers]
    puts $report [format "%-6d %-10s %8d %8d %8d   %s / %s" $chain [lindex $scan_chain_clocks $chain] \
      [llength $order] [dict size $leaves] $removed [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
  close $report
}
