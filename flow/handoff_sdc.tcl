# =============================================================================
# handoff_sdc.tcl : one mode's constraints resolved at one corner
# =============================================================================
source flow/handoff_common.tcl

set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set source_sdc [dict get [dict create func $func_sdc shift constraints/sru_shift.sdc] $mode]
load_corner $corner

# -----------------------------------------------------------------------------
# Project constraints behind the tree
# -----------------------------------------------------------------------------
set clock_tree_built 1
read_sdc $source_sdc
set_propagated_clock [all_clocks]

set raw_sdc $work_dir/${design_top}_${mode}_${corner}_raw.sdc
write_sdc -digits 6 $raw_sdc

# The hand-off file is held to these when it is read back. Sign-off credits an
# output path with the reconvergence pessimism that its clock shares with the
# reference register. A port delay at the clock port cannot carry that credit,
# so the output slacks are also taken without it.
write_constraint_gaps $work_dir/gaps_${mode}_${corner}_project.txt
write_port_slacks $work_dir/slacks_${mode}_${corner}_project.tsv
sta::set_crpr_enabled 0
write_port_slacks $work_dir/slacks_${mode}_${corner}_project_no_crpr.tsv
sta::set_crpr_enabled 1

# -----------------------------------------------------------------------------
# Reference registers
# -----------------------------------------------------------------------------
# Early and late arrival of the rising clock at each reference pin that the
# budgets name. The mean over each clock's registers goes to the manifest.
set reference [dict create]
set table {}
foreach line [read_lines $raw_sdc] {
  if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]*)\}\]} $line -> clock name]} continue
  if {[dict exists $reference $name]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "reference pin $name is not one pin of the block"
  }
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || $early <= 0 || $late < $early} {
    error "no clock arrival at reference pin $name at $corner: early $early, late $late"
  }
  dict set reference $name [list $early $late]
  lappend table [format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%.3f" \
    $mode $corner $clock $name $early $late [mean_clock_arrival $clock]]
}
write_lines $work_dir/latency_${mode}_${corner}.tsv $table

# -----------------------------------------------------------------------------
# Port delays from the clock ports
# -----------------------------------------------------------------------------
# An input delay gets the reference's late latency added for -max and its
# early one for -min, as the launching clock. The timer takes the reference of
# an output delay as the capturing clock instead, early for -max and late for
# -min, so those latencies are taken off there. A delay written once for both
# sides is split in two.
set resolved {}
set count 0
foreach line [read_lines $raw_sdc] {
  if {[regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\](.*)$} \
         $line -> command value before name after]} {
    if {[regexp -- {-(max|min) } $before -> side]} {
      set sides [list $side $before]
    } elseif {[regexp {^(-clock \[get_clocks \{[^\}]+\}\])(.*)$} $before -> clock rest]} {
      set sides [list max "$clock -max$rest" min "$clock -min$rest"]
    } else {
      error "port delay with no clock: $line"
    }
    lassign [dict get $reference $name] early late
    foreach {side words} $sides {
      if {$command eq "set_input_delay"} {
        set shift [expr {$side eq "max" ? $late : $early}]
      } else {
        set shift [expr {$side eq "max" ? -$early : -$late}]
      }
      lappend resolved [format "%s %.3f %s%s" $command [expr {$value + $shift}] $words $after]
    }
    incr count
    continue
  } elseif {[regexp {^set_(input|output)_delay } $line]} {
    error "port delay without a reference pin, so not from a register's arrival: $line"
  }
  lappend resolved $line
}
if {!$count} {
  error "no port delay in $raw_sdc counts from a reference pin"
}

# -----------------------------------------------------------------------------
# Hand-off file
# -----------------------------------------------------------------------------
set rule [string repeat = 77]
set header [list \
  "# $rule" \
  "# ${design_top}_${mode}_${corner}.sdc : $mode mode of $design_top at $corner" \
  "# $rule" \
  "# Read from $source_sdc on the routed database, with sign-off's $corner parasitics." \
  "# The project's port budgets count from a reference register's clock pin. Here" \
  "# they count from the clock ports, with that register's latency at $corner added" \
  "# to each input delay (late for -max, early for -min) and taken off each output" \
  "# delay (early for -max, late for -min), as the timer reads the project's file." \
  "# Input slacks are sign-off's. Output slacks are lower than sign-off's by the" \
  "# reconvergence pessimism that an output path's clock shares with the reference" \
  "# register, which sign-off credits and a port delay cannot carry." \
  "# Times in ps, capacitance in fF." \
  "#" \
  "# Reference registers at $corner, clock arrival (ps)" \
  [format "#   %-10s %9s %9s %9s   %s" clock early late mean pin]]
foreach row $table {
  lassign [split $row \t] - - clock name early late mean
  lappend header [format "#   %-10s %9.3f %9.3f %9.3f   %s" $clock $early $late $mean $name]
}
lappend header ""

set handoff_sdc $handoff_dir/${design_top}_${mode}_${corner}.sdc
write_lines $handoff_sdc [concat $header $resolved]
puts "resolved $count port delays into $handoff_sdc"

# The timing model takes the same constraints without the port drivers, whose
# delay would otherwise be counted into every arc from the clock port.
if {$mode eq "func"} {
  set model_sdc $work_dir/${design_top}_${mode}_${corner}_model.sdc
  write_lines $model_sdc [lsearch -all -inline -not -regexp $resolved {^set_driving_cell }]
}
