# =============================================================================
# clock_report.tcl : latency, skew and port-register skew of the trees
# =============================================================================

# Clock gate that a register clock pin sits behind, through tree buffers
proc clock_gate_of {pin} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [get_nets -of_objects $pin]
    if {![llength $net]} { return "" }
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {![llength $driver]} { return "" }
    set cell [get_cells -of_objects $driver]
    if {[get_property $cell is_clock_gate]} { return [get_full_name $cell] }
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} { return "" }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
  return ""
}

# Registers that cross between the related clocks, on either side
proc find_crossings {} {
  set ::crossing_core [concat \
    [path_registers endpoint   -from [get_clocks cfg_clk]  -to [get_clocks core_clk]] \
    [path_registers startpoint -from [get_clocks core_clk] -to [get_clocks cfg_clk]]]
  set ::crossing_cfg [concat \
    [path_registers endpoint   -from [get_clocks core_clk] -to [get_clocks cfg_clk]] \
    [path_registers startpoint -from [get_clocks cfg_clk]  -to [get_clocks core_clk]]]
  if {![llength $::crossing_core] || ![llength $::crossing_cfg]} {
    error "no register crosses between cfg_clk and core_clk"
  }
}

# Branch of a register: free, behind a lane's clock gate or one of its copies,
# or behind one of the clock gates of synthesis
proc branch_of {gate} {
  if {$gate eq ""} { return "free" }
  if {[regexp {glane(\d+)ulaneuclockgate} [regsub -all {[^a-z0-9]} $gate ""] -> lane]} {
    return "lane $lane clock gate"
  }
  return "other clock gates"
}

proc spread_line {out name arrivals} {
  set values [dict values $arrivals]
  puts $out [format "  %-34s %6d %8.1f %8.1f %8.1f %8.1f" $name [llength $values] \
    [mean_of $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}

# Port groups by clock, as the constraints budget them
set ::port_groups {
  core_clk {isp_* out_*}
  cfg_clk  {axil_*}
  npu_clk  {npu_map_*}
}

# Registers on port paths may lie at most this far from the clock's mean
# arrival: 5% of the period or 30 ps, whichever is more.
proc port_skew_limit {clock} {
  tcl::mathfunc::max 30.0 [expr {0.05 * [get_property [get_clocks $clock] period]}]
}

proc report_clocks {file} {
  set out [open $file w]
  set failures 0
  foreach scene {func_slow func_fast} {
    puts $out "Scene $scene (ps, rising edge, midway between early and late)"
    puts $out [format "  %-34s %6s %8s %8s %8s %8s" group registers mean min max spread]
    set means {}
    foreach clock {core_clk cfg_clk npu_clk} {
      set arrivals [clock_arrivals $clock [register_clock_pins $clock] $scene]
      dict set means $clock [mean_of [dict values $arrivals]]
      spread_line $out "$clock registers" $arrivals
      if {$clock eq "core_clk"} {
        set branches [dict create]
        dict for {pin time} $arrivals {
          dict set branches [branch_of [clock_gate_of [get_pins $pin]]] $pin $time
        }
        dict for {branch members} $branches {
          spread_line $out "  behind $branch" $members
        }
      }
    }

    # Memories on the register tree
    set memory_pins [get_pins -of_objects [get_cells * -filter "is_memory == 1"] -filter "is_register_clock == 1"]
    spread_line $out "core_clk memories" [clock_arrivals core_clk $memory_pins $scene]

    # Crossings between the related clocks
    set core [clock_arrivals core_clk $::crossing_core $scene]
    set cfg  [clock_arrivals cfg_clk  $::crossing_cfg  $scene]
    spread_line $out "core_clk at cfg crossings" $core
    spread_line $out "cfg_clk at core crossings" $cfg
    puts $out [format "  %-34s %8.1f" "core_clk less cfg_clk, mean" \
      [expr {[mean_of [dict values $core]] - [mean_of [dict values $cfg]]}]]
    puts $out [format "  %-34s %8.1f" "largest skew at the crossings" \
      [expr {max([tcl::mathfunc::max {*}[dict values $core]] - [tcl::mathfunc::min {*}[dict values $cfg]], \
                 [tcl::mathfunc::max {*}[dict values $cfg]] - [tcl::mathfunc::min {*}[dict values $core]])}]]

    # Registers on port paths against the mean of their clock
    puts $out [format "  %-34s %6s %8s %8s %8s %8s" "port registers" registers mean worst limit result]
    dict for {clock patterns} $::port_groups {
      set ports [get_ports $patterns]
      set pins [concat [path_registers endpoint -from $ports] [path_registers startpoint -to $ports]]
      set arrivals [clock_arrivals $clock $pins $scene]
      set mean [dict get $means $clock]
      set worst 0.0
      foreach time [dict values $arrivals] {
        set worst [expr {max($worst, abs($time - $mean))}]
      }
      set limit [port_skew_limit $clock]
      set result [expr {$worst <= $limit ? "pass" : "FAIL"}]
      if {$worst > $limit} { incr failures }
      puts $out [format "  %-34s %6d %8.1f %8.1f %8.1f %8s" "$patterns" [dict size $arrivals] $mean $worst $limit $result]
    }
    puts $out ""
  }
  close $out
  return $failures
}

# Buffer tree of scan_en: levels, buffers, loads and widest fanout
proc report_scan_enable {file} {
  set block [ord::get_db_block]
  set level [list [[$block findBTerm scan_en] getNet]]
  set depth 0
  set buffers 0
  set sinks 0
  set widest 0
  while {[llength $level]} {
    set next {}
    foreach net $level {
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set cell [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} {
          incr buffers
          lappend next [[$cell findITerm Y] getNet]
        } else {
          incr sinks
        }
      }
      set widest [expr {max($widest, $loads)}]
    }
    set level $next
    if {[llength $level]} { incr depth }
  }
  set out [open $file w]
  puts $out [format "%-16s %8d" levels $depth]
  puts $out [format "%-16s %8d" buffers $buffers]
  puts $out [format "%-16s %8d" loads $sinks]
  puts $out [format "%-16s %8d" widest_fanout $widest]
  close $out
}
