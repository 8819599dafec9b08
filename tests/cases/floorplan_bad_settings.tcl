# =============================================================================
# floorplan_bad_settings.tcl : layout settings that route above M7
# =============================================================================
source flow/settings.tcl
set max_routing_layer M8
