# Layout picture

source $::env(PICTURE_KIT)
read_kit_lefs
read_def $::env(PICTURE_DEF)
puts "picture: read $::env(PICTURE_DEF)"

# Show cells, macros, pins and the supply straps without rails; signal and
# clock wiring only where PICTURE_WIRES asks for it
set wires [expr {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES)}]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1000}]
gui::set_display_controls "Nets/Signal" visible $wires
gui::set_display_controls "Nets/Clock" visible $wires
gui::set_display_controls "Layers/Metal1" visible false
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] -width $width $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
