# =============================================================================
# settings_lp.tcl : layout settings of the low-power base
# =============================================================================
source flow/settings_compact.tcl

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# 2.0's outline, and its pins taken from its floorplan, place for place. The
# pin placer would spread the same groups over the same spans in another
# order, since it follows the netlist. The spine moves north, so that the south strip,
# where lane 1 meets the tile maps and global routing ran tightest, gets the
# rows that the north strip left free.
set spine_shift     5.4
set pin_source      [file join [file dirname $build_dir] compact floorplan $design_top.def]

# -----------------------------------------------------------------------------
# Clock tree and hold repair
# -----------------------------------------------------------------------------
# Chains run leaf by leaf once the tree stands, the line-buffer write data gets
# a buffer at each memory pin before hold repair, the first repair round
# repairs slew again behind its hold buffers, and later rounds repair hold
# only where it is below zero.
set chains_by_leaf           1
set write_data_macros        {u_line_buffer.g_*.u_ram.u_macro}
set write_data_cell          BUFx2_ASAP7_75t_L
set repair_design_after_hold 1
set late_hold_margin         0

# A memory's gate taps the tree three buffers above its leaf, and setup repair
# on global routes changes a few cells at a time on failing paths.
set memory_gate_levels       3
set few_cell_setup_repair    1

# Hold on global routes is repaired to half the margin, since the repair stage
# repairs it to the whole margin again on the routed wires.
set route_hold_margin        5
