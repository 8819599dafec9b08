# =============================================================================
# tools.mk : commands that run synthesis and layout
# =============================================================================
SYNTHESIS_VERSION := gatesyn 0.19.0
LAYOUT_VERSION    := laypnr 0.25.0

# $(SYNTHESIS) FILE_LIST LANES NETLIST REPORT_DIR PLATFORM_DIR MAX_CELLS
SYNTHESIS := gatesyn tools/synth.tcl

# $(LAYOUT) SCRIPT
LAYOUT    := laypnr -exit
