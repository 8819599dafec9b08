# =============================================================================
# cts.tcl : clock trees, scan enable tree and repair
# =============================================================================
source flow/scenes.tcl
source flow/vt.tcl
load_scenes place 0

set block      [ord::get_db_block]
set report_dir $build_dir/cts
file mkdir $report_dir

# -----------------------------------------------------------------------------
# Memory clock pins off the tree
# -----------------------------------------------------------------------------
# The tree builder gives macros a tree of their own that arrives well before
# the registers, so their clock pins are taken off now and hung on the
# register tree once it stands. Where a macro's clock comes from a clock gate
# of its own, the gate's clock pin is taken off instead, and the gate serves
# as the macro's buffer.
proc memory_gate {pin} {
  set net [$pin getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 2} { return "" }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "GCLK"} {
      return $inst
    }
  }
  return ""
}

set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set gate [memory_gate $pin]
  set taken [expr {$gate eq "" ? $pin : [$gate findITerm CLK]}]
  lappend memory_clocks $pin $gate [$taken getNet]
  $taken disconnect
}

# -----------------------------------------------------------------------------
# Trees
# -----------------------------------------------------------------------------
estimate_parasitics -placement

# SLVT buffers keep the tree short. Left to choose, the builder took LVT ones,
# and the registers' mean latency at SS rose from 242 to 324 ps, so that the
# 5% derates on both sides of every path took 8 ps more.
set clock_buffers [lmap size {2 3 4f 6f 8 12f 16f} { string cat BUFx $size _ASAP7_75t_SL }]
clock_tree_synthesis {*}$cts_options -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_SL

# -----------------------------------------------------------------------------
# Memory clock pins on the register tree
# -----------------------------------------------------------------------------
# Each macro gets a buffer of its own beside its clock pin, fed from the net
# that feeds the nearest register leaf, so that it is clocked at the leaves'
# level. Leaves behind a lane's clock gate are left out, because the macros
# run whenever core_clk runs.
proc gated {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return 0 }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} { return 1 }
    set net [[$cell findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}

set leaves {}
foreach net [$block getNets] {
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$driver eq "" || !$registers} continue
  if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  if {[clock_root $driver] ne "core_clk" || [gated $net]} continue
  lassign [$driver getAvgXY] found x y
  lappend leaves [list $x $y [$driver getInst]]
}
if {![llength $leaves]} {
  error "cts: core_clk has no register leaf"
}

# Tree buffer that drives a clock net, if any
proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}
if {![info exists memory_gate_levels]} { set memory_gate_levels 0 }

set hung [open $report_dir/memory_clocks.rpt w]
puts $hung [format "%-62s %-28s %10s" memory "leaf beside" distance_um]
set index 0
foreach {pin gate old} $memory_clocks {
  lassign [$pin getAvgXY] found px py
  set nearest 1e12
  foreach leaf $leaves {
    lassign $leaf x y buffer
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $nearest} {
      set nearest $distance
      set best $buffer
    }
  }
  set feed [[$best findITerm A] getNet]
  if {$gate ne ""} {
    # A gate is slower than a tree buffer, so it taps the tree the set number
    # of buffers above the leaf, and its macro is clocked near the registers.
    for {set level 0} {$level < $memory_gate_levels} {incr level} {
      set above [tree_driver $feed]
      if {$above eq ""} break
      set feed [[$above findITerm A] getNet]
    }
    [$gate findITerm CLK] connect $feed
    $gate setLocation $px $py
    $gate setPlacementStatus PLACED
  } else {
    set buffer [odb::dbInst_create $block [$best getMaster] memory_clock_buffer_$index]
    set net [odb::dbNet_create $block memory_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $px $py
    $buffer setPlacementStatus PLACED
  }
  puts $hung [format "%-62s %-28s %10.1f" [[$pin getInst] getName] [$best getName] [dbu $nearest]]
  incr index
}
close $hung
global_connect
detailed_placement
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# cfg_clk delayed to core_clk at the crossing registers
# -----------------------------------------------------------------------------
# cfg_clk and core_clk are timed as related clocks, so cfg_clk's small tree is
# delayed at its root by a chain of buffers until it arrives with core_clk at
# the registers that cross between the two.
source flow/clock_report.tcl
find_crossings

proc crossing_gap {} {
  set core [mean_of [dict values [clock_arrivals core_clk $::crossing_core func_slow]]]
  set cfg  [mean_of [dict values [clock_arrivals cfg_clk  $::crossing_cfg  func_slow]]]
  expr {$core - $cfg}
}

set delay_cell BUFx4_ASAP7_75t_L
set cfg_port   [$block findBTerm cfg_clk]
lassign [$cfg_port getFirstPinLocation] found port_x port_y
# The chain stops where one more buffer would leave a larger gap than it
# closes, so the gap ends within half a buffer's delay.
set gap [crossing_gap]
set step 16.0
set inserted 0
while {$gap > $step / 2 && $inserted < 24} {
  insert_buffer -net [[$cfg_port getNet] getName] -buffer_cell $delay_cell \
    -buffer_name cfg_clk_delay -net_name cfg_clk_delayed \
    -location [list [dbu $port_x] [expr {[dbu $port_y] - 4.0}]]
  incr inserted
  detailed_placement
  estimate_parasitics -placement
  set last $gap
  set gap [crossing_gap]
  set step [expr {max($last - $gap, 1.0)}]
}
puts "cts: $inserted delay buffers on cfg_clk, [format %.1f $gap] ps left to core_clk"

# -----------------------------------------------------------------------------
# Output port bank clocked after the mean
# -----------------------------------------------------------------------------
# out_tready arrives 464 ps after the registers' mean clock arrival and selects
# every register of the output bank. The packer's registers, the skid buffer's
# among them, get leaf buffers of their own until they are clocked about
# bank_skew after the mean. No leaf goes past bank_limit, which keeps the
# port registers within the specification's limit of 35.7 ps (5% of the
# period). The skid buffer moves with the bank, so that hold between the
# two needs no delay cells, which would sit on the out_tready path at the
# bank's inputs. The paths from the bank to the out_* pins have time to spare.
set bank_skew  22.0
set bank_limit 32.0
set bank_cell  BUFx2_ASAP7_75t_SL
set bank_group 12
set bank_pins  {}
foreach pin [register_clock_pins core_clk] {
  if {[string match u_packer.* [get_full_name $pin]]} { lappend bank_pins $pin }
}
set core_mean  [mean_of [dict values [clock_arrivals core_clk [register_clock_pins core_clk] func_slow]]]

# Each leaf is judged on its own, since the tree's leaves already spread by
# some 40 ps. A small buffer goes in front of every few of a leaf's packer
# registers while the latest of them stays within bank_limit after the mean
# with the buffer's delay added. That delay is taken as the largest step seen.
set step 25.0
set inserted 0
set arrivals [clock_arrivals core_clk $bank_pins func_slow]
for {set round 0} {$round < 3} {incr round} {
  set leaves {}
  foreach pin $bank_pins {
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
  }
  set early {}
  dict for {net pins} $leaves {
    set offsets [lmap pin $pins { expr {[dict get $arrivals $pin] - $core_mean} }]
    if {[mean_of $offsets] < $bank_skew && [tcl::mathfunc::max {*}$offsets] + $step < $bank_limit} {
      dict set early $net $pins
    }
  }
  if {![dict size $early]} break

  dict for {net pins} $early {
    for {set first 0} {$first < [llength $pins]} {incr first $bank_group} {
      insert_buffer -net $net -load_pins [lrange $pins $first [expr {$first + $bank_group - 1}]] \
        -buffer_cell $bank_cell -buffer_name bank_clock_delay -net_name bank_clock
      incr inserted
    }
  }
  detailed_placement
  estimate_parasitics -placement
  set before $arrivals
  set arrivals [clock_arrivals core_clk $bank_pins func_slow]
  dict for {net pins} $early {
    foreach pin $pins {
      set step [expr {max($step, [dict get $arrivals $pin] - [dict get $before $pin])}]
    }
  }
}
set offsets [lmap {pin at} [clock_arrivals core_clk $bank_pins func_slow] { expr {$at - $core_mean} }]
puts [format "cts: %d registers of the packer, %d buffers of up to %.1f ps, %.1f ps after the mean, %.1f to %.1f" \
  [llength $bank_pins] $inserted $step [mean_of $offsets] \
  [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]

# The port budgets' reference registers are chosen anew on the final trees.
read_constraints_after_tree
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Scan chains by clock leaf
# -----------------------------------------------------------------------------
if {[info exists chains_by_leaf] && $chains_by_leaf} {
  source flow/stitch.tcl
  order_chains_by_leaf $report_dir/chains.rpt
}

# -----------------------------------------------------------------------------
# Setup repair
# -----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $setup_margin
limit_slvt_share $slvt_share_max

# -----------------------------------------------------------------------------
# Scan enable tree
# -----------------------------------------------------------------------------
# Functional mode holds scan_en at 0, so only shift mode makes its net a load
# that repair_design buffers into a tree of its own.
add_shift_mode
set_mode shift
repair_design
set_mode func

# -----------------------------------------------------------------------------
# Write data at the line buffers
# -----------------------------------------------------------------------------
# Every line-buffer memory shares one write-data bus, whose bits run the length
# of the spine. A buffer at each memory's pin keeps the hold buffers that the
# memories' 50 ps hold needs on short nets beside the pins. Placed at the root
# instead, one hold buffer drove six memories across the spine and broke the
# slew limit.
if {[info exists write_data_macros]} {
  set inserted 0
  foreach cell [get_cells *] {
    if {![get_property $cell is_memory] || ![string match $write_data_macros [get_full_name $cell]]} continue
    foreach pin [get_pins -of_objects $cell] {
      if {![string match */wd_in* [get_full_name $pin]]} continue
      set iterm [sta::sta_to_db_pin $pin]
      lassign [$iterm getAvgXY] found x y
      insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -load_pins [list [get_full_name $pin]] \
        -buffer_cell $write_data_cell -buffer_name write_data_buffer -net_name write_data \
        -location [list [dbu $x] [dbu $y]]
      incr inserted
    }
  }
  if {!$inserted} {
    error "cts: no write-data pin matches $write_data_macros"
  }
  detailed_placement
  estimate_parasitics -placement
  puts "cts: $inserted write-data buffers at the line-buffer memories"
}

# -----------------------------------------------------------------------------
# Hold repair
# -----------------------------------------------------------------------------
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
save_stage cts
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
foreach scene {func_slow func_fast} {
  report_clock_latency -scene $scene > $report_dir/latency_$scene.rpt
  report_clock_skew    -scene $scene > $report_dir/skew_$scene.rpt
}
report_stage $report_dir

# Memory clock arrival against the registers' mean, for each gate and macro
proc pin_named {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[string match */$name [get_full_name $pin]]} { return $pin }
  }
  error "cts: [get_full_name $cell] has no pin $name"
}

set memory_pins {}
foreach cell [get_cells *] {
  if {![get_property $cell is_memory]} continue
  set macro_pin [pin_named $cell clk]
  set driver [get_pins -of_objects [get_nets -of_objects $macro_pin] -filter "direction == output"]
  set gate [get_cells -of_objects $driver]
  if {![get_property $gate is_clock_gate]} continue
  lappend memory_pins [get_full_name $cell] $macro_pin [pin_named $gate CLK]
}
if {[llength $memory_pins]} {
  set arrival_report [open $report_dir/memory_arrivals.rpt w]
  foreach scene {func_slow func_fast} {
    set core_mean [mean_of [dict values [clock_arrivals core_clk [register_clock_pins core_clk] $scene]]]
    puts $arrival_report "Scene $scene, clock arrival against the register mean of [format %.1f $core_mean] ps"
    puts $arrival_report [format "  %-62s %10s %10s" memory "gate (ps)" "macro (ps)"]
    foreach {name macro_pin gate_pin} $memory_pins {
      set at_macro [dict values [clock_arrivals core_clk [list $macro_pin] $scene]]
      set at_gate  [dict values [clock_arrivals core_clk [list $gate_pin] $scene]]
      if {![llength $at_macro] || ![llength $at_gate]} {
        error "cts: no clock arrival at $name or its gate"
      }
      puts $arrival_report [format "  %-62s %+10.1f %+10.1f" $name \
        [expr {$at_gate - $core_mean}] [expr {$at_macro - $core_mean}]]
    }
  }
  close $arrival_report
}
