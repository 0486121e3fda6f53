# mirror_partition global placement and electrical repair

set flow_dir [file dirname [file normalize [info script]]]
source $::env(PARTITION_SETTINGS)
source $flow_dir/partition_checks.tcl
set build $::env(PARTITION_BUILD)
set reports $build/reports
set_thread_count $thread_count

# Views and constraints
source $platform_dir/liberty_suppressions.tcl
foreach library [concat [cell_libraries SS] $macro_libraries] {
  read_liberty $library
}
read_db $build/floorplan.odb
set ::partition_flow 1
read_constraints $::env(PARTITION_SDC)
set_max_fanout $max_fanout [current_design]
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# Placement
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 0 [join $tie_low_cell /]
repair_tie_fanout -separation 0 [join $tie_high_cell /]
detailed_placement
check_placement -verbose
global_connect
check_supplies
check_constraints

# Reports
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set flops 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  if {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
    incr flops
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set slvt_pct [expr {100.0 * $slvt / $cells}]

set handle [open $reports/place_summary.txt w]
puts $handle [format "cells %d" $cells]
puts $handle [format "flops %d" $flops]
puts $handle [format "cell_area_um2 %.1f" $cell_area]
puts $handle [format "macro_area_um2 %.1f" $macro_area]
puts $handle [format "core_um %.3f %.3f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $handle [format "utilization_pct %.1f" $utilization]
puts $handle [format "slvt_pct %.1f" $slvt_pct]
puts $handle [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $handle [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $handle [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
close $handle

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_design_area

if {$slvt_pct > $slvt_limit_pct} {
  error [format "place: SLVT is %.1f%% of the cells, over %d%%" $slvt_pct $slvt_limit_pct]
}

write_db $build/place.odb
