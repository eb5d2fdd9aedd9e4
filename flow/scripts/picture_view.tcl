# ============================================================================
# picture_view.tcl           View settings of the layout picture
# ============================================================================

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
# PICTURE_LAYERS names routing layers to draw as well (wires shown)
if {[info exists ::env(PICTURE_LAYERS)]} {
  foreach layer $::env(PICTURE_LAYERS) {
    gui::set_display_controls "Layers/$layer" visible true
  }
}
gui::fit
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
exit
