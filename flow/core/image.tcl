read_db $::env(CORE_BUILD_DIR)/$::env(IMAGE_DATABASE)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# Routed databases show their signal layers, placed ones their cells
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Blockages/*" visible true
if { $::env(IMAGE_DATABASE) != "3_place.odb" } {
  gui::set_display_controls "Instances/Physical/*" visible false
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    gui::set_display_controls "Layers/$layer" visible true
  }
}

# A picture that cannot be written gives only a warning, and the Makefile
# looks for the file, so an old one is removed first
set image_file $::env(CORE_BUILD_DIR)/$::env(IMAGE_FILE)
file delete $image_file

# Without an area save_image draws nothing in batch mode.
save_image -width 640 -area [list 0 0 [expr { [$die xMax] / double($dbu) }] [expr { [$die yMax] / double($dbu) }]] \
  $image_file

exit
