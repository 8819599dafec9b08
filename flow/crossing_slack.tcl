# =============================================================================
# crossing_slack.tcl : core_clk and cfg_clk crossing slacks at one corner
# =============================================================================
source flow/settings.tcl
set_thread_count 4

set corner  $::env(CROSSING_CORNER)
set run_dir $::env(SIGNOFF_RUN)
set stage   $::env(CROSSING_STAGE)
set out_dir $::env(CROSSING_DIR)
file mkdir $out_dir

# One corner a session, with the parasitics that sign-off extracted
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}
read_db $stage/$design_top.odb
read_spef $run_dir/parasitics/$corner.spef
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# Worst path each way, setup and hold
set summary [open $out_dir/${corner}.txt w]
foreach {from to} {core_clk cfg_clk cfg_clk core_clk} {
  foreach check {max min} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $check \
                 -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      error "crossing_slack: no $check path from $from to $to at $corner"
    }
    set slack [get_property [lindex $paths 0] slack]
    set name  [expr {$check eq "max" ? "setup" : "hold"}]
    puts $summary [format "%s %s %s %s %.1f" $corner $from $to $name $slack]
    report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay $check \
      -format full_clock_expanded -digits 1 > $out_dir/${corner}_${from}_${to}_${name}.rpt
    report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay $check \
      -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 \
      >> $out_dir/${corner}_${from}_${to}_${name}.rpt
  }
}
close $summary
