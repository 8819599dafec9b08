# =============================================================================
# layout_image.tcl : picture of a layout stage from its DEF
# =============================================================================
# openroad -no_init -gui scripts/layout_image.tcl, with DEF and PNG set and
# QT_QPA_PLATFORM=offscreen
read_lef build/platform/asap7_tech_7m.lef
foreach lef [glob $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_{L,SL}_1x_220121a.lef \
                  $::env(FLOW_HOME)/platforms/asap7/lef/fakeram_256x*.lef] {
  read_lef $lef
}
read_def $::env(DEF)

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M7" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true

set resolution 0.25
if {[info exists ::env(RESOLUTION)]} {
  set resolution $::env(RESOLUTION)
}

set die [[ord::get_db_block] getDieArea]
save_image -resolution $resolution \
  -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] $::env(PNG)
exit
