# =============================================================================
# pnr_options.tcl : laypnr's own options used by the back-end stages
# =============================================================================
# The flow's scripts keep to OpenROAD's commands. The options below exist only
# in laypnr, so they stand here and are spliced into those commands.

# laypnr's tree builder spends skew on timing unless -max_skew bounds it. The
# bound covers the tree's own skew and its reserve for routing.
set cts_options {-max_skew 25}
