# =============================================================================
# grid.tcl : power grid of sru_top on M1 to M7
# =============================================================================
source flow/common.tcl
load_stage floorplan

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------
# The M7 straps are the block's supply pins, where the chip grid lands.
define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach layer {M5 M6 M7} strap [list $m5_strap $m6_strap $m7_strap] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
    -offset [dict get $strap offset] -extend_to_core_ring
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's own V6 arrays stand 34 nm apart, and the deck wants 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $v6_cut_pitch $v6_cut_pitch]

# -----------------------------------------------------------------------------
# Memories
# -----------------------------------------------------------------------------
# The macros' supply pins are M4 bars across the whole macro, under the M5 straps.
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeram_256x128} -orient {R0 MX MY R180} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Share of each layer's tracks that the straps take, a strap blocking every
# track that it or its spacing covers
set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
file mkdir $build_dir/grid
set report [open $build_dir/grid/straps.rpt w]
set core   [$block getCoreArea]
puts $report [format "%-6s %8s %8s %8s" layer tracks blocked share]
foreach name {M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set grid [$block findTrackGrid $layer]
  set low  [expr {$vertical ? [$core xMin] : [$core yMin]}]
  set high [expr {$vertical ? [$core xMax] : [$core yMax]}]
  set inside {}
  foreach track [lsort -integer [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]] {
    if {$track >= $low && $track <= $high} { lappend inside $track }
  }
  set spacing [$layer getSpacing]
  set blocked [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $name} continue
        if {$vertical} {
          set a [expr {[$box xMin] - $spacing}]
          set b [expr {[$box xMax] + $spacing}]
          set long [expr {[$box yMax] - [$box yMin] > ([$core yMax] - [$core yMin]) / 2}]
        } else {
          set a [expr {[$box yMin] - $spacing}]
          set b [expr {[$box yMax] + $spacing}]
          set long [expr {[$box xMax] - [$box xMin] > ([$core xMax] - [$core xMin]) / 2}]
        }
        if {!$long} continue
        foreach track $inside {
          if {$track > $a && $track < $b} { dict set blocked $track 1 }
        }
      }
    }
  }
  set share [expr {[llength $inside] ? double([dict size $blocked]) / [llength $inside] : 0.0}]
  puts $report [format "%-6s %8d %8d %7.1f%%" $name [llength $inside] [dict size $blocked] [expr {100 * $share}]]
  if {$share > $strap_share_max} {
    close $report
    error "grid: straps take [format %.1f [expr {100 * $share}]]% of the $name tracks"
  }
}
close $report

save_stage grid
