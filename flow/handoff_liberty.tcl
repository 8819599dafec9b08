# =============================================================================
# handoff_liberty.tcl : functional timing model of the block at one corner
# =============================================================================
source flow/handoff_common.tcl

set corner $::env(HANDOFF_CORNER)
load_corner $corner

read_sdc $work_dir/${design_top}_func_${corner}_model.sdc

# -----------------------------------------------------------------------------
# Ports whose arcs pass through a memory
# -----------------------------------------------------------------------------
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories [$inst getName]
  }
}
set memories [get_cells $memories]

set memory_ports {}
foreach port [get_ports -filter "direction == input"] {
  if {[llength [find_timing_paths -from $port -to $memories -group_path_count 1]]} {
    lappend memory_ports [get_name $port]
  }
}
foreach end [find_timing_paths -from $memories -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
  lappend memory_ports [get_full_name [get_property $end endpoint]]
}
set memory_ports [lsort -unique -dictionary $memory_ports]
write_lines $work_dir/memory_ports_${corner}.txt $memory_ports

# -----------------------------------------------------------------------------
# Model
# -----------------------------------------------------------------------------
set model $handoff_dir/${design_top}_${corner}.lib
set library ${design_top}_[string tolower $corner]
write_timing_model -library_name $library -cell_name $design_top $model

# The memories have one typical view, which serves every corner. The file
# itself names the ports whose arcs pass through one and rest on that view.
set memory_masters [lsort -unique [lmap cell $memories {get_property [get_property $cell liberty_cell] name}]]
set note [list \
  "/* $design_top, functional mode, $corner corner" \
  " * Written from the routed database with sign-off's $corner parasitics, only the" \
  " * $corner cell libraries loaded and the functional constraints at $corner without" \
  " * their port drivers." \
  " *" \
  " * Estimates: the SRAMs ([join $memory_masters {, }]) have one typical view," \
  " * used at every corner. Arcs through an SRAM rest on it and are estimates."]
if {[llength $memory_ports]} {
  lappend note " * The arcs of these ports pass through an SRAM:"
  foreach port $memory_ports {
    lappend note " *   $port"
  }
} else {
  lappend note " * No arc of this model passes through an SRAM. Their views enter only as" \
               " * pin loads on the clock tree."
}
lappend note " */"
write_lines $model [concat $note [read_lines $model]]
puts "model $model: [llength $memory_ports] ports with arcs through an SRAM"
