# Top placement picture

# Draw the placed top with its cells
# At the top's size the stage report's picture leaves the cells out, so this
# one turns on the detailed view and leaves out the wires and the grid.
read_db $::env(BUILD_DIR)/3_place.odb
save_image -width 640 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {{Misc/Detailed view} true} \
  [file normalize $::env(BUILD_DIR)/3_place_cells.png]
