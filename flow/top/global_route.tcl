# mirror_top global route and repair on its parasitics

source $::env(TOP_SETTINGS)
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/hold_mend.tcl
source [file dirname [info script]]/summary.tcl
source [file dirname [info script]]/overflow.tcl
set build $::env(TOP_BUILD)
set reports $build/reports
set_thread_count $thread_count

source $platform_dir/liberty_suppressions.tcl
define_corners {*}$timing_corners
foreach corner $timing_corners {
  foreach library [cell_libraries $corner] {
    read_liberty -corner $corner $library
  }
  read_liberty -corner $corner [partition_library $corner]
}
read_db $build/4_cts.odb
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance -capacitance 0
set_layer_rc -layer M9 -resistance $m9_resistance -capacitance 0
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_dont_use $scan_dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Without -allow_congestion, overflow that the iterations cannot clear stops the stage
# here with the congestion report written.
global_route -congestion_iterations $global_route_iterations \
  -congestion_report_file $reports/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
stage_summary $reports/global_route_initial_summary.txt

# Repair
# TOP_ROUTE_REPAIR=0 leaves it out: in run t13 the incremental router stopped after the
# setup repair with GRT-0229 (an edge usage of 65535 against 3400), and a first pass
# goes on to the detailed route with the tree's repair only.
set route_repair [expr {![info exists ::env(TOP_ROUTE_REPAIR)] || $::env(TOP_ROUTE_REPAIR)}]
if {!$route_repair} {
  puts "Repair at global route left out (TOP_ROUTE_REPAIR=0)"
} else {
  # The repair runs on the placement's wire estimate and then routes every net again from the
  # start (reroute, the default since t16 and t17 were built so), since the incremental router
  # stopped with GRT-0229 on t13; TOP_ROUTE_REPAIR_MODE=incremental gives the other way.
  set repair_mode [expr {[info exists ::env(TOP_ROUTE_REPAIR_MODE)] ? $::env(TOP_ROUTE_REPAIR_MODE) : "reroute"}]
  if {$repair_mode eq "reroute"} {
    # Clock wires as in the tree stage: with the platform's 51 ohm/um the trunk's arrivals
    # moved so far that hold repair on t16's first try put 17,976 buffers in.
    set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance
    estimate_parasitics -placement
  } elseif {$repair_mode eq "incremental"} {
    global_route -start_incremental
  } else {
    error "TOP_ROUTE_REPAIR_MODE is $repair_mode, not incremental or reroute"
  }
  repair_design_static_too
  repair_timing -setup -setup_margin $setup_margin_ps -max_passes $repair_passes
  # A first pass on a tree that is known to be unbalanced may leave hold to the later
  # stages with TOP_ROUTE_HOLD_REPAIR=0: hold repair against hundreds of picoseconds of
  # skew did not end within an hour at global route.
  if {![info exists ::env(TOP_ROUTE_HOLD_REPAIR)] || $::env(TOP_ROUTE_HOLD_REPAIR)} {
    unset_dont_use $hold_delay_cells
    repair_timing -hold -hold_margin $hold_margin_ps -max_passes $repair_passes
    set estimate [expr {$repair_mode eq "reroute" ? "-placement" : "-global_routing"}]
    puts "Hold delay cells ahead of endpoints under the margin: [mend_hold $hold_margin_ps [lindex $hold_delay_cells 0] $estimate]"
    set_dont_use $hold_delay_cells
  } else {
    puts "Hold repair left out at global route (TOP_ROUTE_HOLD_REPAIR=0)"
  }
  detailed_placement
  # TOP_ROUTE_ALLOW_CONGESTION=1 (make's default) lets the stage go on past overflow after
  # the repair: the overflow is written below for check-top-global-route, and the detailed
  # route must clear it. The recorded top (t19) left 36 over capacity in 24 gcells here.
  set congestion_options {}
  if {[info exists ::env(TOP_ROUTE_ALLOW_CONGESTION)] && $::env(TOP_ROUTE_ALLOW_CONGESTION)} {
    set congestion_options -allow_congestion
  }
  if {$repair_mode eq "reroute"} {
    global_route -congestion_iterations $global_route_iterations \
      -congestion_report_file $reports/global_route_congestion.rpt {*}$congestion_options
  } else {
    global_route -end_incremental -congestion_iterations $global_route_iterations \
      -congestion_report_file $reports/global_route_congestion.rpt {*}$congestion_options
  }
}
# The overflow that the last global route leaves, for check-top-global-route
write_overflow $reports/global_route_congestion.rpt $reports/global_route_overflow.txt

# global_connect skips cells marked dont_touch (the clock trunk's buffers, ODB-0383), and
# clock_trunk.tcl creates them without supply connections, so their mark is lifted while it runs.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
check_placement -verbose
check_supply_pins

estimate_parasitics -global_routing
report_checks -path_delay max -scenes SS -group_path_count 10 -digits 1 > $reports/global_route_setup_ss.txt
report_checks -path_delay min -scenes FF -group_path_count 10 -digits 1 > $reports/global_route_hold_ff.txt
stage_summary $reports/global_route_summary.txt
write_db $build/5_1_global_route.odb

# Paths through the scan ports are left out of this judgment. Their functional budget
# of 400 ps cannot carry a wire from the west edge to the far partitions, and the
# reg_clk chain's first flop cannot meet its crossing bound however it is placed, so
# they are read from the reports instead.
set setup_slack ""
foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 2000 -endpoint_path_count 1] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  if {![string match scan_in* $start] && ![string match scan_out* $end]} {
    set setup_slack [get_property $path slack]
    break
  }
}
puts "Setup slack without the scan ports: $setup_slack"

# A first pass may carry a top that misses timing on to GDS, to try the later stages,
# with TOP_ROUTE_SETUP_FLOOR_PS set lower on make's command line.
if {[info exists ::env(TOP_ROUTE_SETUP_FLOOR_PS)]} {
  set route_setup_floor_ps $::env(TOP_ROUTE_SETUP_FLOOR_PS)
}
if {$setup_slack ne "" && $setup_slack < $route_setup_floor_ps} {
  error [format "setup is %.1f ps at global route, below %.1f ps, so detailed route is not started" \
    $setup_slack $route_setup_floor_ps]
}
