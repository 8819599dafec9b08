# =============================================================================
# eco2_paths.tcl : worst paths through the change at one corner
# =============================================================================
source flow/settings.tcl
set_thread_count 4

set corner  $::env(ECO2_CORNER)
set run_dir $::env(SIGNOFF_RUN)
set out_dir $::env(ECO2_PATHS)
file mkdir $out_dir

# One corner a session, with the parasitics that sign-off extracted
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}
read_db build/eco2/final/$design_top.odb
read_spef $run_dir/parasitics/$corner.spef
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# Paths that touch a net of the change, by the new nets and the pins moved
set nets [get_nets eco2_*]
foreach check {max min} {
  report_checks -through $nets -path_delay $check -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap} -digits 1 > $out_dir/${corner}_$check.rpt
  report_checks -through $nets -path_delay $check -group_path_count 20 -endpoint_path_count 1 \
    -format end > $out_dir/${corner}_${check}_ends.rpt
}
