# ============================================================================
# path_picture_view.tcl      View settings of the worst-path picture
# ============================================================================

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::show_worst_path -setup
gui::fit
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
exit
