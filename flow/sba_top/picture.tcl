# Top layout picture

source $::env(PICTURE_KIT)
read_kit_lefs
read_lef $::env(PICTURE_SLICE_LEF)
read_def $::env(PICTURE_DEF)
puts "picture: read $::env(PICTURE_DEF)"

# Show cells, slices, pins, the lane regions and the supply layers above the
# slices, without rails or signal wiring
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/TopMetal1" visible true
gui::set_display_controls "Layers/TopMetal2" visible true
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Regions" visible true
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] -width 1600 $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
