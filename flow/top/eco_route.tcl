# mirror_top: the routed database's changed nets routed again after eco_repair.tcl
#
# Every net whose pins differ from the routed database's (TOP_ECO_SIGNATURE) loses its
# wires and is routed again, incrementally in global route, then in detailed route.
# Its pins are reconnected inside the incremental window, which is how the global
# router learns of a change made in an earlier session.

source $::env(TOP_SETTINGS)
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/eco_common.tcl
set build $::env(TOP_BUILD)
set reports $build/reports
set_thread_count $thread_count

foreach library [cell_libraries SS] {
  read_liberty $library
}
read_liberty [partition_library SS]
read_db $build/$::env(TOP_INPUT)
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set before [read_net_signature $::env(TOP_ECO_SIGNATURE)]
set changed {}
foreach net [signal_nets $block] {
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
    lappend changed $net
  }
}
puts "ECO: [llength $changed] of [dict size $before] nets changed"
if {![llength $changed]} {
  error "no net changed; the ECO stage has nothing to route"
}

global_route -start_incremental
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
}
global_route -end_incremental -congestion_iterations $global_route_iterations \
  -congestion_report_file $reports/eco_global_route_congestion.rpt

detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter $detailed_route_iterations -verbose 1
set drc_count 0
if {[file exists $reports/eco_route_drc.rpt]} {
  set handle [open $reports/eco_route_drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
set open_nets 0
foreach net [signal_nets $block] {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr open_nets
  }
}
write_db $build/$::env(TOP_OUTPUT)
set handle [open $reports/eco_route_summary.txt w]
puts $handle "changed_nets [llength $changed]"
puts $handle "drc_count $drc_count"
puts $handle "nets_without_wire $open_nets"
close $handle
if {$drc_count && !([info exists ::env(TOP_ROUTE_ALLOW_DRC)] && $::env(TOP_ROUTE_ALLOW_DRC))} {
  error "$drc_count violations after the ECO's detailed route, listed in $reports/eco_route_drc.rpt"
}
