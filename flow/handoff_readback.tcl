# =============================================================================
# handoff_readback.tcl : hand-off constraints read alone in a fresh session
# =============================================================================
source flow/handoff_common.tcl

set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set name   ${mode}_${corner}
set sdc    $handoff_dir/${design_top}_${name}.sdc
set faults {}

# -----------------------------------------------------------------------------
# Nothing sourced
# -----------------------------------------------------------------------------
set number 0
foreach line [read_lines $sdc] {
  incr number
  if {[regexp {^\s*#} $line]} continue
  if {[regexp {(^|[\s\[;])(source|at_mean_arrival|mean_clock_arrival|set_port_budget)\M|-reference_pin|/opt/} $line]} {
    lappend faults "line $number leans on another file or a helper: [string range $line 0 80]"
  }
}

# -----------------------------------------------------------------------------
# Read alone
# -----------------------------------------------------------------------------
# The session reads no project constraints and no helper, so a command that
# the file does not define stops the read.
load_corner $corner
if {[catch {with_output_to_variable messages { read_sdc $sdc }} message]} {
  lappend faults "read_sdc stopped: $message"
  set messages ""
}
foreach line [split $messages \n] {
  if {[regexp {WARNING|ERROR} $line]} {
    lappend faults "read_sdc: $line"
  }
}

# -----------------------------------------------------------------------------
# Ports against the project constraints
# -----------------------------------------------------------------------------
# Both must leave exactly the same gaps, and time exactly the same ports.
set gaps_file $work_dir/gaps_${name}_handoff.txt
write_constraint_gaps $gaps_file
if {[read_lines $gaps_file] ne [read_lines $work_dir/gaps_${name}_project.txt]} {
  lappend faults "check_setup finds other gaps than in the project constraints (see $gaps_file)"
}

set slacks_file $work_dir/slacks_${name}_handoff.tsv
write_port_slacks $slacks_file
foreach kind {project project_no_crpr} {
  set $kind [dict create]
  foreach line [read_lines $work_dir/slacks_${name}_${kind}.tsv] {
    dict set $kind [lindex [split $line \t] 0] [lrange [split $line \t] 1 end]
  }
}

# An input's slack must be sign-off's. An output's must be sign-off's less the
# reconvergence credit that it gets from sharing clock buffers with the
# reference register, which no port delay can carry.
set tolerance 0.5
set widest(setup) 0.0
set widest(hold) 0.0
set credit(setup) 0.0
set credit(hold) 0.0
set groups [dict create]
set hand_off [dict create]
set ports 0
foreach line [read_lines $slacks_file] {
  set fields [split $line \t]
  lassign $fields port direction
  dict set hand_off $port [lrange $fields 1 end]
  incr ports
  if {![dict exists $project $port] || ![dict exists $project_no_crpr $port]} {
    lappend faults "port $port is not in the project's port list"
    continue
  }
  set way [dict get {input in output out} $direction]
  if {[regexp {^(isp|npu_map|axil|out|scan)_} $port -> interface]} {
    dict lappend groups "${interface}_* $way" $port
  } elseif {[string match *_rst_n $port]} {
    dict lappend groups "*_rst_n $way" $port
  } else {
    dict lappend groups "$port $way" $port
  }
  foreach side {setup hold} here [lrange $fields 2 end] signoff [lrange [dict get $project $port] 1 end] \
          bare [lrange [dict get $project_no_crpr $port] 1 end] {
    if {($here eq "-") != ($signoff eq "-") || ($here eq "-") != ($bare eq "-")} {
      lappend faults "$side of port $port is timed in one set of constraints only"
      continue
    }
    if {$here eq "-"} continue
    set expected [expr {$direction eq "input" ? $signoff : $bare}]
    set gap [expr {$here - $expected}]
    if {abs($gap) > $tolerance} {
      lappend faults [format "%s slack of %s %s is %.3f ps, the project constraints give %.3f ps (%.3f ps without the reconvergence credit)" \
        $side $direction $port $here $signoff $bare]
    }
    if {abs($gap) > abs($widest($side))} {
      set widest($side) $gap
    }
    if {$direction eq "output"} {
      set credit($side) [expr {max($credit($side), $signoff - $bare)}]
    }
  }
}
if {$ports != [dict size $project]} {
  lappend faults "$ports ports against [dict size $project] in the project session"
}

# -----------------------------------------------------------------------------
# Worst slack by interface
# -----------------------------------------------------------------------------
proc worst {slacks ports column} {
  set values [lsearch -all -inline -not -exact [lmap port $ports {lindex [dict get $slacks $port] $column}] -]
  expr {[llength $values] ? [format %.3f [tcl::mathfunc::min {*}$values]] : "-"}
}

set columns {"group" ports "setup: project" "no CRPR" "hand-off" "hold: project" "no CRPR" "hand-off"}
set table [list [format "%-14s %5s %15s %9s %9s %15s %9s %9s" {*}$columns]]
foreach group [lsort [dict keys $groups]] {
  set members [dict get $groups $group]
  set row [list $group [llength $members]]
  foreach column {1 2} {
    foreach slacks [list $project $project_no_crpr $hand_off] {
      lappend row [worst $slacks $members $column]
    }
  }
  if {[lrange $row 2 end] eq {- - - - - -}} continue
  lappend table [format "%-14s %5d %15s %9s %9s %15s %9s %9s" {*}$row]
}
write_lines $work_dir/groups_${name}.txt $table

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------
set result [list [format "%s\t%s\t%d\t%.3f\t%.3f\t%.3f\t%.3f\t%d" $mode $corner $ports \
  $widest(setup) $widest(hold) $credit(setup) $credit(hold) [llength $faults]]]
write_lines $work_dir/readback_${name}.tsv [concat $result $faults]
foreach row $table {
  puts "readback $name: $row"
}
foreach fault $faults {
  puts "readback $name: $fault"
}
if {[llength $faults]} {
  error "$sdc does not read back alone: [llength $faults] faults"
}
puts [format "readback %s: %d ports, slacks within %.3f ps (setup) and %.3f ps (hold) of the project constraints', less sign-off's CRPR credit at the outputs (up to %.1f ps setup, %.1f ps hold)" \
  $name $ports [expr {abs($widest(setup))}] [expr {abs($widest(hold))}] $credit(setup) $credit(hold)]
