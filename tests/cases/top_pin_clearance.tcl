# Bad case of check_pin_clearance (flow/top/checks.tcl)
# CASE_DB is a top floorplan whose ports clear the grid. The check must pass on it, then
# fail once a VSS strap on M5 is added 0.24 to 0.36 um from the west edge, where t15's
# first strap lay over the M4 side pins.
source $::env(TOP_SETTINGS)
source [file dirname [info script]]/../../flow/top/checks.tcl
read_db $::env(CASE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [$block getDbUnitsPerMicron]

if {[catch {check_pin_clearance {VDD VSS} $rail_layer $rail_stack_layer $pin_grid_clearance} message]} {
  puts "FAIL: the good floorplan fails: $message"
  exit 1
}
set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
set die [$block getDieArea]
odb::dbSBox_create $swire [$tech findLayer M5] [expr {round(0.24 * $unit)}] [$die yMin] \
  [expr {round(0.36 * $unit)}] [$die yMax] STRIPE
if {[catch {check_pin_clearance {VDD VSS} $rail_layer $rail_stack_layer $pin_grid_clearance} message]} {
  puts "check_pin_clearance rejects the strap at the west edge: [string range $message 0 300]"
  exit 0
}
puts "FAIL: check_pin_clearance passed a VSS strap over the west edge's M4 pins"
exit 1
