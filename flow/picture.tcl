source [file join [file dirname [info script]] settings.tcl]
env_default DEF $::env(BUILD_DIR)/5_detail_place.def
env_default IMAGE [file rootname $::env(DEF)].png

# Cells smaller than a pixel are not drawn, so a block of this size needs about
# 1000 pixels across before the placement shows.
env_default IMAGE_WIDTH 1000

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(DEF)

# PLACEMENT VIEW
# Supply straps hide the cells, so the supply nets are left out.
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE)

# GRID VIEW
if {[info exists ::env(GRID_IMAGE)]} {
  save_image -width $::env(IMAGE_WIDTH) \
    -display_option {Nets/Power true} \
    -display_option {Nets/Ground true} \
    $::env(GRID_IMAGE)
}
