# ============================================================================
# picture.tcl
# Pictures of the placed layout and its cell density
# ============================================================================

source flow/settings.tcl
read_physical_libraries
read_def $::env(PICTURE_DEF)

# The supply nets are hidden, so the cells and macros show, and the detailed
# view draws standard cells that are too small to show at this scale.
save_image -width 600 \
  -display_option [list Nets/Power false] \
  -display_option [list Nets/Ground false] \
  -display_option [list "Misc/Detailed view" true] \
  $::env(PICTURE_LAYOUT)

save_image -width 600 \
  -display_option [list Layers/* false] \
  -display_option [list Nets/* false] \
  -display_option [list "Heat Maps/Placement Density" true] \
  $::env(PICTURE_DENSITY)
