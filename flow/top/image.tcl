# Picture of a mirror_top database, openroad -gui

source $::env(TOP_SETTINGS)
set_thread_count $thread_count
read_db $::env(TOP_IMAGE_DB)

# Supply straps hide everything below them
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/names" visible true

# Standard cells are below a pixel at this scale, so a placed database is shown by its
# placement density
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isPlaced] && ![$inst isBlock] && [[$inst getMaster] getType] eq "CORE"} {
    set placed 1
    break
  }
}
if {$placed} {
  gui::set_display_controls "Heat Maps/Placement Density" visible true
}

# save_image needs an explicit area in a session without a window
set die [[ord::get_db_block] getDieArea]
set unit [[ord::get_db_block] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($unit)}] [expr {[$die yMax] / double($unit)}]]
set width [expr {[info exists ::env(TOP_IMAGE_WIDTH)] ? $::env(TOP_IMAGE_WIDTH) : 1200}]
save_image -area $area -width $width $::env(TOP_IMAGE)
