# =============================================================================
# handoff_layout.tcl : LEF abstract and netlist of the routed block
# =============================================================================
source flow/handoff_common.tcl
read_db $build_dir/$::env(HANDOFF_STAGE)/$design_top.odb

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
# Each layer that the block uses is blocked over the whole die. The supply
# pins are the M7 straps, where the chip grid lands.
write_abstract_lef -bloat_occupied_layers $handoff_dir/$design_top.lef

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
# Fillers, taps and decaps have no signal pin and no timing view, so they are
# left out of the netlist.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set mterm
    }]
    if {![llength $signals]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $handoff_dir/$design_top.v
