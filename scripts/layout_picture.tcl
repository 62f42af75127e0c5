# Layout picture

source $::env(PICTURE_KIT)
read_kit_lefs
read_def $::env(PICTURE_DEF)
puts "picture: read $::env(PICTURE_DEF)"

# Show cells, macros, pins and the supply straps, without rails or signal wiring
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Layers/Metal1" visible false
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] -width 1000 $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
