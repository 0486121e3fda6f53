# Bad case of check_rail_stacks (flow/top/checks.tcl)
# CASE_DB is a top floorplan whose rails all reach the straps. The check must pass on it,
# then fail once the rail vias of the lowest row's VSS rail are removed from x 30 to 60 um,
# where in t16g the tap ports stood in the straps' columns.
source $::env(TOP_SETTINGS)
source [file dirname [info script]]/../../flow/top/checks.tcl
read_db $::env(CASE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [$block getDbUnitsPerMicron]

if {[catch {check_rail_stacks {VDD VSS} $rail_layer $rail_stack_max_gap} message]} {
  puts "FAIL: the good floorplan fails: $message"
  exit 1
}
set lowest ""
foreach row [$block getRows] {
  set y [[$row getBBox] yMin]
  if {$lowest eq "" || $y < $lowest} {
    set lowest $y
  }
}
set rail_level [[$tech findLayer $rail_layer] getRoutingLevel]
set removed 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [via_bottom_level $box] != $rail_level} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {abs($y - $lowest) <= 300 && $x > 30 * $unit && $x < 60 * $unit} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "Removed $removed rail vias on the lowest row's rails from x 30 to 60 um"
if {!$removed} {
  puts "FAIL: no rail via to remove"
  exit 1
}
if {[catch {check_rail_stacks {VDD VSS} $rail_layer $rail_stack_max_gap} message]} {
  puts "check_rail_stacks rejects the rails without stacks: [string range $message 0 300]"
  exit 0
}
puts "FAIL: check_rail_stacks passed rails without stacks over 30 um"
exit 1
