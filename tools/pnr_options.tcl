# =============================================================================
# pnr_options.tcl : laypnr's own options used by the back-end stages
# =============================================================================
# The flow's scripts keep to OpenROAD's commands. The options below exist only
# in laypnr, so they stand here and are spliced into those commands.

# laypnr's tree builder spends skew on timing unless -max_skew bounds it. The
# bound covers the tree's own skew and its reserve for routing.
#
# Synthesis gates banks of up to 64 registers, the port register bank behind
# out_tready among them. One gate for a bank sits a level above the bank's
# leaves and takes its clock about 100 ps before the registers, which left the
# out_tready path to the gate's enable 15 ps short. Copies of the gates beside
# their leaves take the clock later (-15.5 ps became +0.6 ps at SS).
set cts_options {-max_skew 25 -clone_clock_gates}

# Repairs keep the buffer on every port, which the electrical sign-off check
# asks for, instead of removing those that do not pay for themselves.
proc keep_port_buffers {} {
  set_opt_config -keep_port_buffers 1
}
