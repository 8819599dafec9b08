# =============================================================================
# synth.tcl : gatesyn synthesis of sru_top at the slow corner
# =============================================================================
# gatesyn tools/synth.tcl FILE_LIST LANES NETLIST REPORT_DIR PLATFORM_DIR MAX_CELLS
lassign $argv file_list lanes netlist report_dir platform_dir max_cells

set_thread_count 8
file mkdir $report_dir

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
set kit      $env(FLOW_HOME)/platforms/asap7
set lib_dir  $kit/lib/NLDM

# LVT first, so that it sets the units and gives the tie cells
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib

read_lef -tech $platform_dir/asap7_tech_7m.lef
read_lef -library [list $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                        $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                        $kit/lef/fakeram_256x64.lef \
                        $kit/lef/fakeram_256x128.lef]
source $platform_dir/setRC.tcl

# -----------------------------------------------------------------------------
# Cells barred
# -----------------------------------------------------------------------------
# Thin cells crowd M1 pins, as in the kit's own flow. DFFHQx4 has no scan twin
# (SDFH has only QN), so every register maps to DFFHQN and is swapped for SDFH
# after the floorplan. Scan, latch and asynchronous cells come only by hand;
# clock gates are instantiated in the source and kept as they stand.
set_dont_use {
  *x1p*_ASAP7_75t_*  *xp*_ASAP7_75t_*
  DFFHQx4_ASAP7_75t_*  DFFLQ*_ASAP7_75t_*  DFFASRHQN*_ASAP7_75t_*
  SDF*_ASAP7_75t_*  DHL*_ASAP7_75t_*  DLL*_ASAP7_75t_*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
# Registers stay one for one with the source, so that the sign-off RTL check
# and equivalence can pair them, and none holds its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set sources {}
set list_handle [open $file_list]
foreach line [split [read $list_handle] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} { lappend sources $line }
}
close $list_handle

read_rtl -top sru_top -parameter LANES=$lanes {*}$sources
link_design sru_top

read_sdc -read_dir /opt/signoff constraints/sru_func.sdc

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------
# Enables of 64 bits or more become clock gates: the record and beat queues
# and window registers then lose their hold multiplexers (about 14,000 cells
# at two lanes), while the clock tree gets some 180 gates rather than 700.
# The output port bank stays on an enable multiplexer: it loads on the raw
# out_tready, which arrives too late for a gate clocked ahead of its leaves.
set_clock_gating -cells ICGx2_ASAP7_75t_L -min_bits 64 -except {u_packer.out_t*}

# The inner stages and the clock-gate hints beside the netlist guide eqcheck
# from the source to this netlist. They leave the netlist as it is.
set hints_dir [file dirname $netlist]/hints
file delete -force $hints_dir
synthesize -effort medium -stages $hints_dir

write_netlist -flat $netlist
write_hints $hints_dir
report_results                > $report_dir/results.txt
report_cell_usage -flat       > $report_dir/cells.txt
report_checks -path_count 20  > $report_dir/paths.txt
report_memories               > $report_dir/memories.txt

# -----------------------------------------------------------------------------
# Size
# -----------------------------------------------------------------------------
# Sign-off fits this machine up to about 110,000 synthesized cells in one level.
set results_handle [open $report_dir/results.txt]
set results [read $results_handle]
close $results_handle
if {![regexp -line {^cells (\d+)$} $results -> cells]} {
  error "synthesis: no cell count in $report_dir/results.txt"
}
set slvt 0
set usage_handle [open $report_dir/cells.txt]
foreach line [split [read $usage_handle] "\n"] {
  if {[regexp {^\s*(\d+)\s+[\d.]+\s+\S+_ASAP7_75t_SL\s*$} $line -> count]} { incr slvt $count }
}
close $usage_handle
set size_handle [open $report_dir/size.txt w]
puts $size_handle [format "%-10s %8d" lanes $lanes]
puts $size_handle [format "%-10s %8d" cells $cells]
puts $size_handle [format "%-10s %8d" slvt $slvt]
puts $size_handle [format "%-10s %8d" limit $max_cells]
close $size_handle
if {$cells > $max_cells} {
  error "synthesis: $cells cells, over the limit of $max_cells"
}
