# Top layout picture

source $::env(PICTURE_KIT)
read_kit_lefs
read_lef $::env(PICTURE_SLICE_LEF)
read_def $::env(PICTURE_DEF)
puts "picture: read $::env(PICTURE_DEF)"

# Show cells, slices, pins, the lane regions and the supply layers above the
# slices, without rails. Where PICTURE_WIRES asks for wiring, show the clock
# wiring on Metal4 and Metal5 and the TopMetal2 straps; the spine's signal
# wiring would cover the whole spine at this scale.
set wires [expr {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES)}]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
set layers [expr {$wires ? {Metal4 Metal5 TopMetal2} : {TopMetal1 TopMetal2}}]
gui::set_display_controls "Layers/*" visible false
foreach layer $layers {
    gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible $wires
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Regions" visible [expr {!$wires}]
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] -width $width $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
