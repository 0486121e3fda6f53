# mirror_top repair on the routed database, one mode a session, from TOP_INPUT to TOP_OUTPUT
#
# The tree's hold repair and the last slew repair ran on wire estimates. This stage
# repairs on the extraction of the routed database: slew, capacitance and setup in
# functional mode, hold in every mode. Existing cells are locked, so only new and
# resized cells move; eco_route.py then reroutes the nets that changed.
# TOP_ECO_SIGNATURE names the file of each net's pins that the first session writes
# from the routed database, against which eco_route.py finds the changed nets.

source $::env(TOP_SETTINGS)
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/summary.tcl
source [file dirname [info script]]/eco_common.tcl
source [file dirname [info script]]/hold_mend.tcl
set build $::env(TOP_BUILD)
set reports $build/reports
set mode $::env(SIGNOFF_MODE)
# The summaries' name, per ECO round (eco_round.sh)
set summary_name [expr {[info exists ::env(TOP_ECO_REPAIR_REPORT)] ? $::env(TOP_ECO_REPAIR_REPORT) : "eco_repair_$mode"}]
set_thread_count $thread_count

source $platform_dir/liberty_suppressions.tcl
define_corners {*}$timing_corners
foreach corner $timing_corners {
  foreach library [cell_libraries $corner] {
    read_liberty -corner $corner $library
  }
  read_liberty -corner $corner [partition_library $corner]
}
read_db $build/$::env(TOP_INPUT)
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance -capacitance 0
set_layer_rc -layer M9 -resistance $m9_resistance -capacitance 0
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_dont_use $scan_dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set signature $::env(TOP_ECO_SIGNATURE)
if {![file exists $signature]} {
  write_net_signature $signature
}

# Parasitics of the routed nets, from eco_extract.tcl's session on the same database,
# since an extraction here would drop the router's patches from the database that this
# session writes. Nets that an earlier session changed have their old wires or none
# until eco_route.py, so their figures here are estimates.
foreach corner $timing_corners {
  read_spef -corner $corner $::env(TOP_ECO_SPEF)
}
stage_summary $reports/${summary_name}_before_summary.txt [expr {$mode eq "func"}]

set block [ord::get_db_block]
set masters [cell_masters $block]
# Cells in the narrow channels between the partitions and the die's edges stay as routed: the
# channels are full, and on t17's round r2 the setup repair's margin made a hold buffer on
# tap0_data[186] a BUFx12f, whose legalisation moved three neighbours by 5 to 9 um; the round's
# routes then left 30 to 62 violations there, with tap-0 nets on M6 over partition 0.
set channel_cells [edge_channel_cells $block $eco_channel_limit_um]
foreach inst $channel_cells {
  $inst setDoNotTouch 1
}
puts "Channel cells left as routed: [llength $channel_cells]"
# As in the tree stage, only the nets into the partitions are kept from repair, since
# their ports stand over the partition pins where there are no rows. Every other input,
# the scan inputs among them, gets hold repair in each mode.
puts "Port nets kept from repair: [keep_partition_port_nets]"
set kept_nets [keep_nets_of_kept_loads $block]
puts "Nets whose every load is kept, left as routed: [llength $kept_nets]"
# Slew is repaired again after setup, whose larger and faster cells load their drivers
# more, and to a margin, since nets that the session adds have no wire yet: t16g's repair
# had slew once, before setup, and its routed database read 72 pins over 320 ps at SS
# (worst 380.3 ps), in the flow and in sign-off alike.
if {$mode eq "func"} {
  repair_design -slew_margin $eco_slew_margin_pct
  repair_timing -setup -setup_margin $eco_setup_margin_ps -max_passes $repair_passes
  repair_design -slew_margin $eco_slew_margin_pct
}
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin_ps -max_passes $repair_passes
# What the repair leaves under the margin (RSZ-0064, t17: -27.7 ps on scan inputs) gets delay
# cells ahead of the pins (hold_mend.tcl).
set tag [expr {[info exists ::env(TOP_ECO_TAG)] ? $::env(TOP_ECO_TAG) : "eco"}]
# The mend puts a cell ahead of a pin, which it cannot do on a kept net (RSZ-3017 on
# u_partition6/verdict_tag[11] in t19's first repair stopped the session), so in this session
# the partition pins of the kept nets are left out of the mend's search by a hold false path.
# The exclusion steers the mend only and is lifted after it, so the summaries read these pins:
# the SDC has no such exception and sign-off checks hold at these pins as before.
set kept_pins [kept_partition_pins $kept_nets]
puts "Partition pins on kept nets, left out of the mend: [llength $kept_pins]"
if {[llength $kept_pins]} {
  set_false_path -hold -to [get_pins $kept_pins]
}
puts "Hold delay cells ahead of endpoints under the margin: [mend_hold $hold_margin_ps \
  [lindex $hold_delay_cells 0] {} $eco_hold_mend_rounds $eco_hold_mend_count hold_mend_${tag}_$mode]"
set_dont_use $hold_delay_cells
if {[llength $kept_pins]} {
  unset_path_exceptions -hold -to [get_pins $kept_pins]
}
# Cells that repair neither added nor resized stay where they are routed.
set locked [lock_unchanged_cells $block $masters]
detailed_placement
unlock_cells $locked
foreach inst $channel_cells {
  $inst setDoNotTouch 0
}
foreach net $kept_nets {
  $net setDoNotTouch 0
}
global_connect
check_placement -verbose
check_supply_pins
write_db $build/$::env(TOP_OUTPUT)
stage_summary $reports/${summary_name}_summary.txt [expr {$mode eq "func"}]
