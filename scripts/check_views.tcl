# Pins of one Liberty cell, printed for check_views.py

set library_file $::env(CHECK_LIBERTY)
set cell_name $::env(CHECK_CELL)
read_liberty $library_file

foreach library [get_libs *] {
  foreach cell [get_lib_cells -quiet [get_name $library]/*] {
    puts "views_cell [get_name $library] [get_name $cell]"
    if {[get_name $cell] ne $cell_name} continue
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
      set port [$ports next]
      if {[$port is_pwr_gnd]} {
        puts "views_supply [$port name]"
        continue
      }
      set bits [list $port]
      if {[$port is_bus] || [$port is_bundle]} {
        set bits {}
        set members [$port member_iterator]
        while {[$members has_next]} {
          lappend bits [$members next]
        }
        $members finish
      }
      foreach bit $bits {
        puts "views_pin [$bit name] [get_property $bit direction]"
      }
    }
    $ports finish
  }
}
puts "views_done"
