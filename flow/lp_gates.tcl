# =============================================================================
# lp_gates.tcl : memory clock gates' enable timing at one corner
# =============================================================================
source flow/settings.tcl
set_thread_count 4

set corner  $::env(LP_CORNER)
set run_dir $::env(SIGNOFF_RUN)
set out_dir $::env(LP_GATES)
file mkdir $out_dir

# One corner a session, with the parasitics that sign-off extracted
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}
read_db build/lp/final/$design_top.odb
read_spef $run_dir/parasitics/$corner.spef
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# Enable pins of the gates in front of the memories
set enables {}
foreach cell [get_cells *u_ram.u_clock_gate.u_icg] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[string match */ENA [get_full_name $pin]]} { lappend enables $pin }
  }
}
if {[llength $enables] != 26} {
  error "lp_gates: found [llength $enables] memory gate enables, expected 26"
}

foreach check {max min} {
  report_checks -to $enables -path_delay $check -group_path_count 26 -endpoint_path_count 1 \
    -format end > $out_dir/${corner}_$check.rpt
  report_checks -to $enables -path_delay $check -format full_clock_expanded -digits 1 \
    > $out_dir/${corner}_${check}_worst.rpt
}
