# =============================================================================
# place.tcl : global placement, scan stitching and placed timing
# =============================================================================
source flow/common.tcl
source flow/stitch.tcl
source flow/vt.tcl
source tools/pnr_options.tcl
load_stage scan
source $platform_dir/fastroute.tcl

set reports $build_dir/place
file mkdir $reports

# scan_en is held low in the functional constraints. Freed here, it gets its
# buffer tree from the repair below like any other wide net.
unset_case_analysis [get_ports scan_en]

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------
# Every port but the clocks gets a buffer at its pin before placement, so that
# the logic behind it sees one known driver or load. The scan ports get theirs
# when the chains are stitched. The buffer on out_tready is the root of that
# input's tree, which repair builds and sizes below.
keep_port_buffers
buffer_ports -inputs -outputs

# Timing-driven placement would otherwise turn some port buffers into pairs of
# inverters, which leaves logic at the pin. out_tready's buffer drives the
# select logic of the whole output bank, so it is sized up before it is held.
proc buffer_of_port {port} {
  set pins [get_pins -of_objects [get_nets -of_objects $port]]
  if {[llength $pins] != 1} { return "" }
  set cell [get_cells -of_objects $pins]
  if {![string match BUF* [get_property $cell ref_name]]} { return "" }
  return $cell
}
replace_cell [buffer_of_port [get_ports out_tready]] BUFx6f_ASAP7_75t_SL
foreach port [get_ports *] {
  set cell [buffer_of_port $port]
  if {$cell ne ""} { set_dont_touch $cell }
}

# -----------------------------------------------------------------------------
# Global placement and scan chains
# -----------------------------------------------------------------------------
global_placement -density $placement_density -timing_driven -routability_driven

stitch_scan_chains $reports/chains.rpt

# Every port but the clocks and supplies now has one buffer and nothing else
set unbuffered {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {$name in {core_clk cfg_clk npu_clk} || [get_property $port direction] ni {input output}} continue
  if {[buffer_of_port $port] eq ""} { lappend unbuffered $name }
}
if {[llength $unbuffered]} {
  error "place: [llength $unbuffered] ports without a buffer of their own: [lrange $unbuffered 0 9]"
}

# -----------------------------------------------------------------------------
# Repair and legalization
# -----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100

# SLVT cells on the paths with the most slack go back to LVT until SLVT is
# within its share of the cells.
limit_slvt_share $slvt_share_max

# Rebuffering for timing can leave slews over the library limit.
repair_design

# Spare cells of the derivative, fixed before the cells around them are
# legalized
if {[info exists spare_rows]} {
  source flow/spares.tcl
  place_spare_cells $reports/spares.rpt
}

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage place

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]

report_checks -path_delay max -group_path_count 30 -sort_by_slack -format end \
  -digits 1 > $reports/worst_endpoints.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
  -digits 1 > $reports/worst_paths.rpt
file delete $reports/worst_paths_by_clock.rpt
foreach clock {core_clk cfg_clk npu_clk} {
  report_checks -path_delay max -path_group $clock -fields {slew cap fanout} \
    -digits 1 >> $reports/worst_paths_by_clock.rpt
}
report_checks -path_delay max -from [get_ports out_tready] -group_path_count 5 \
  -fields {slew cap fanout} -digits 1 > $reports/out_tready.rpt
report_worst_slack -max -digits 1 > $reports/summary.rpt
report_tns -digits 1 >> $reports/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/summary.rpt

set summary [open $reports/summary.rpt a]
lassign [cell_counts] cells slvt area
puts $summary [format "cells %d slvt %d share %.1f%%" $cells $slvt [expr {100.0 * $slvt / $cells}]]
puts $summary [format "cell area %.1f um2" $area]
close $summary

# Global route for congestion only; the placed database is saved above.
tee -file $reports/global_route.rpt [list global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt]

if {$slvt > $slvt_share_max * $cells} {
  error "place: SLVT takes more than [expr {100 * $slvt_share_max}]% of the cells"
}
