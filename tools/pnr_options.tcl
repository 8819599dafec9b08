# =============================================================================
# pnr_options.tcl : laypnr's own options used by the back-end stages
# =============================================================================
# The flow's scripts keep to OpenROAD's commands. The options below exist only
# in laypnr, so they stand here and are spliced into those commands.

# laypnr's tree builder spends skew on timing unless -max_skew bounds it. The
# bound covers the tree's own skew and its reserve for routing.
#
# Clock gates are not copied beside their leaves. With the SLVT tree, copies of
# the gates (-clone_clock_gates) left eqcheck without an answer after 30
# minutes, because it could no longer pair the registers, while the same tree
# without copies was proved in about a minute. The copies once served the
# output port bank, which synthesis no longer gates.
set cts_options {-max_skew 25}

# Repairs keep the buffer on every port, which the electrical sign-off check
# asks for, instead of removing those that do not pay for themselves.
proc keep_port_buffers {} {
  set_opt_config -keep_port_buffers 1
}

# Setup repair on global routes sizes every cell for slack and area unless
# -few_cells limits it to a few cells at a time on failing paths. Where the
# settings ask for it (few_cell_setup_repair), the limit keeps the repair from
# speeding up short paths that then need hold buffers.
proc setup_repair_options {} {
  if {[info exists ::few_cell_setup_repair] && $::few_cell_setup_repair} {
    return {-few_cells}
  }
  return {}
}
