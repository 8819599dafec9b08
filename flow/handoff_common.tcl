# =============================================================================
# handoff_common.tcl : one corner of the routed block for the views
# =============================================================================
source flow/settings.tcl
set_thread_count 4

set handoff_dir $::env(HANDOFF_DIR)
set work_dir    $handoff_dir/work
set signoff_run $::env(SIGNOFF_RUN)
file mkdir $work_dir

# The slow libraries of the settings, renamed for the corner. The memories
# have one view, which every corner shares.
proc corner_libs {corner} {
  lmap lib $::slow_libs {string map [list _SS_ _${corner}_] $lib}
}

# Libraries of the corner alone, the routed database and the parasitics that
# sign-off extracted for that corner
proc load_corner {corner} {
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
  read_db $::build_dir/$::env(HANDOFF_STAGE)/$::design_top.odb
  read_spef $::signoff_run/parasitics/$corner.spef
}

proc write_lines {path lines} {
  set out [open $path w]
  puts $out [join $lines \n]
  close $out
}

proc read_lines {path} {
  set in [open $path]
  set lines [split [string trimright [read $in] \n] \n]
  close $in
  return $lines
}

# Worst setup and hold slack of the paths from each input and to each output,
# in ps, with "-" where no path is timed
proc write_port_slacks {path} {
  set lines {}
  foreach port [get_ports -filter "direction == input"] {
    lappend lines [port_slacks "[get_name $port]\tinput" -from $port]
  }
  foreach port [get_ports -filter "direction == output"] {
    lappend lines [port_slacks "[get_name $port]\toutput" -to $port]
  }
  write_lines $path $lines
}

proc port_slacks {line args} {
  foreach side {max min} {
    set paths [find_timing_paths {*}$args -path_delay $side -group_path_count 1]
    if {[llength $paths]} {
      append line [format "\t%.3f" [get_property [lindex $paths 0] slack]]
    } else {
      append line "\t-"
    }
  }
  return $line
}

# What check_setup finds missing in the constraints, one item a line
proc write_constraint_gaps {path} {
  with_output_to_variable text {
    check_setup -verbose -no_input_delay -no_output_delay -no_clock -unconstrained_endpoints -generated_clocks
  }
  # Messages that the timer's first update prints, such as the estimator's
  # note on closed layers, land in the same text and are no gaps
  set gaps [lsearch -all -inline -not -regexp [split [string trim $text] \n] {^\[(INFO|WARNING) }]
  write_lines $path $gaps
}
