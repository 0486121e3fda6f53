# mirror_top placement and timing at SS

source $::env(TOP_SETTINGS)
source [file dirname [info script]]/checks.tcl
set build $::env(TOP_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $thread_count

# Views
foreach library [cell_libraries SS] {
  read_liberty $library
}
read_liberty [partition_library SS]
read_db $build/2_floorplan.odb
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance -capacitance 0
set_layer_rc -layer M9 -resistance $m9_resistance -capacitance 0
read_constraints $::env(TOP_SDC)
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells

# Long port nets
# An input that reaches only partition pins far from its port (scan_in) gets a buffer
# here, since repair_design never buffers a net that has no standard cell on it. Tap
# and verdict ports stand right over their pins and need none.
set block [ord::get_db_block]
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
  set net [$bterm getNet]
  set far 0
  set cells 0
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      incr cells
      continue
    }
    set pin [$iterm getBBox]
    set port [$bterm getBBox]
    set distance [expr {abs([$pin xMin] - [$port xMin]) + abs([$pin yMin] - [$port yMin])}]
    if {$distance > 20000} {
      set far 1
    }
  }
  if {$far && !$cells} {
    # Explicit names, because insert_buffer crashes making its own in a flat netlist.
    insert_buffer -net [$net getName] -buffer_cell $buffer_cell \
      -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers
    incr port_buffers
  }
}
puts "Input ports buffered: $port_buffers"

# Spine pipeline registers
# A register with one driver and one load lies anywhere on the line between them, and
# the placer left the configuration returns beside the far slices, so the register port
# read across the whole spine in one cycle. Each return is fixed halfway between its
# partition's configuration pins and the region of the register port's clk side for
# global placement, and so is each copy of a merge-end counter, halfway between the
# merge region and that region.
set dbu [$block getDbUnitsPerMicron]
proc region_centre {name} {
  set box [lindex [[[ord::get_db_block] findRegion $name] getBoundaries] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
lassign [region_centre register_core] register_x register_y
lassign [region_centre merge] merge_x merge_y
set pipeline_registers {}
set counter_copies 0
foreach inst [$block getInsts] {
  if {[regexp {^config_(rdata|done)_returned\\?\[(\d+)\\?\]} [$inst getName] -> kind bit]} {
    set slice [expr {$kind eq "rdata" ? $bit / 32 : $bit}]
    set pin [[[$block findInst u_partition$slice] findITerm cfg_done] getBBox]
    set x [expr {([$pin xMin] + $register_x) / 2 + ($bit % 32) * $dbu}]
    set y [expr {([$pin yMin] + $register_y) / 2}]
  } elseif {[regexp {^u_register_port\.top_registers\\?\[(\d+)\\?\]} [$inst getName] -> bit]} {
    set x [expr {($merge_x + $register_x) / 2 + ($counter_copies - 56) * $dbu / 2}]
    set y [expr {($merge_y + $register_y) / 2}]
    incr counter_copies
  } else {
    continue
  }
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend pipeline_registers $inst
}
puts "Spine pipeline registers placed halfway: [llength $pipeline_registers], of them counter copies: $counter_copies"
if {!$counter_copies} {
  error "no copy of a merge-end counter found to place halfway"
}

# Global placement
global_placement -density $place_density
foreach inst $pipeline_registers {
  $inst setPlacementStatus PLACED
}

# Regions guide global placement only
# Their groups are dissolved here, so that repair buffers may sit among the members and
# the legaliser need not keep them out. How many members stay inside is reported.
set guided {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} continue
  set box [lindex [$region getBoundaries] 0]
  set inside 0
  set members [$group getInsts]
  foreach inst $members {
    set cell [$inst getBBox]
    if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] && [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
      incr inside
    }
  }
  lappend guided "[$region getName] $inside/[llength $members]"
  odb::dbGroup_destroy $group
}

# Repair and legalisation
# Every port but the clocks gets a buffer of its own at its pin (sign-off's port-buffer
# rule): repair_design leaves a net alone when a partition pin drives it (scan_out runs
# from the east partitions to the west edge), and the tap, verdict and register-port
# inputs would otherwise meet the partitions' pins and the merge logic directly.
# buffer_ports skips an input under case analysis, and repair_design leaves such a net
# alone, yet test_mode and scan_en fan out over the whole die, so the analysis is lifted
# while the ports are buffered and the design is repaired.
estimate_parasitics -placement
set static_ports {}
foreach port [all_inputs] {
  set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
  if {$value in {0 1}} {
    lappend static_ports $port $value
    unset_case_analysis $port
  }
}
buffer_ports -inputs -outputs -buffer_cell $buffer_cell
# An input that nothing reads yet (the top's own scan_in, until stitching) keeps no buffer.
set unloaded 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $buffer_cell} continue
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr unloaded
  }
}
puts "Port buffers without a load removed: $unloaded"
repair_design -max_wire_length $max_wire_length
foreach {port value} $static_ports {
  set_case_analysis $value $port
}
repair_timing -setup -setup_margin 0

global_connect
detailed_placement
check_placement -verbose
check_macros $origin_grid_x [list $upper_orientation $lower_orientation] \
  [expr {$channel_width - $origin_grid_x}] $channel_limit

# Timing at SS
estimate_parasitics -placement
check_constrained $reports/place_unconstrained.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $reports/place_setup_ss.txt
report_checks -path_delay max -group_path_count 500 -endpoint_path_count 1 -format end \
  > $reports/place_endpoints_ss.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold_ss.txt
report_check_types -max_slew -max_capacitance -violators > $reports/place_electrical_ss.txt
report_design_area

set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] ni {CORE_WELLTAP ENDCAP}} {
      incr cells
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set handle [open $reports/place_summary.txt w]
puts $handle "worst_slack_ps [format %.1f [worst_slack -max]]"
puts $handle "total_negative_slack_ps [format %.1f [total_negative_slack -max]]"
puts $handle "hold_worst_slack_ps [format %.1f [worst_slack -min]]"
puts $handle "standard_cells $cells"
puts $handle "cell_area_um2 [format %.0f $cell_area]"
puts $handle "core_area_um2 [format %.0f $core_area]"
puts $handle "utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]]"
puts $handle "region_members_inside [join $guided {, }]"
puts $handle "spine_utilization_pct [format %.1f [expr {100 * $cell_area / ($core_area - $macro_area)}]]"
close $handle

# Power grid with the cells on their rails
check_supply_pins
check_grid {VDD VSS}

write_db $build/3_place.odb
