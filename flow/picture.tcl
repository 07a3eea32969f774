# ============================================================================
# picture.tcl
# Pictures of the placed layout and its cell density
# ============================================================================

source flow/settings.tcl
read_physical_libraries
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Pins/*" visible true
save_image -resolution 0.25 $::env(PICTURE_LAYOUT)

gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -resolution 0.25 $::env(PICTURE_DENSITY)
