# =============================================================================
# vt.tcl : SLVT share of the placed cells
# =============================================================================

# Placed cells (taps and macros left out), SLVT cells, and cell area in um2
proc cell_counts {} {
  set cells 0
  set slvt 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    set area [expr {$area + [dbu [$master getWidth]] * [dbu [$master getHeight]]}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
  return [list $cells $slvt $area]
}

# Swaps SLVT cells to their LVT twins, those on paths of most slack first,
# until SLVT is at most the given share of the cells
proc limit_slvt_share {share} {
  set db [ord::get_db]
  lassign [cell_counts] cells slvt area
  set excess [expr {$slvt - int($share * $cells) + int(0.01 * $cells)}]
  if {$excess <= 0} {
    puts "vt: SLVT [format %.1f [expr {100.0 * $slvt / $cells}]]% of $cells cells"
    return
  }
  set ranked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $name]} continue
    set slack 1e9
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
      set pin_slack [get_property $pin slack_max]
      if {$pin_slack ne "" && $pin_slack ne "INF" && $pin_slack < $slack} { set slack $pin_slack }
    }
    lappend ranked [list $slack $inst [regsub {_SL$} $name _L]]
  }
  set swapped 0
  foreach entry [lsort -real -decreasing -index 0 $ranked] {
    if {$swapped >= $excess} break
    lassign $entry slack inst twin_name
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr swapped }
  }
  lassign [cell_counts] cells slvt area
  puts "vt: $swapped cells to LVT, SLVT [format %.1f [expr {100.0 * $slvt / $cells}]]% of $cells cells"
}
