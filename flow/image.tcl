source $::env(FLOW_DIR)/read_lef.tcl
read_def $::env(DEF)

# cells and macros without the supply grid, which would hide them; one row a pixel, since
# cells smaller than a pixel are left out of the picture
save_image -resolution 0.27 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/names false} $::env(IMAGE)
