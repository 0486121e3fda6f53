# mirror_top clock nets split on the routed database's extraction, from TOP_INPUT to TOP_OUTPUT
#
# Sign-off holds every clock pin to 60 ps of slew at TT. The tree stage sizes its nets on
# an estimate of the clock wire, and the routed wire differs from it net by net: t16g's
# sign-off found 22 register clock pins at up to 128.2 ps, and the own check on t16e 267
# tree pins over 60 ps, each at the far end of a long leaf or H-tree net. This session
# reads the extraction at TT (eco_extract.tcl's SPEF, since an extraction here would drop
# the router's patches) and splits each clock net that has a pin over the target: the
# net's loads are cut in two along the net's longer side, and the far half goes to a copy
# of the net's driver, driven from the same input and placed at that half's centre. Both
# halves keep the driver's level of the tree, so the split leaves latency nearly as it was.
# Nets driven by anything but a buffer or an inverter are reported and left alone.
# eco_route.py then routes the changed nets again, with TOP_ECO_SIGNATURE as in eco_repair.tcl.
# SIGNOFF_MODE picks the mode whose clocks are read (func when unset). The test clocks reach
# the partitions' tap muxes through balance strings that carry no functional clock, so a
# split that reads func alone never sees them: t17's own check after its split read 28 tree
# pins over 60 ps in shift (183.2 ps at the head of two balance strings, fed by one net of
# 145 um), against 5 in func. The ECO round therefore splits in func, extracts, and splits
# in shift; capture's clocks take the same tree as shift's.

source $::env(TOP_SETTINGS)
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/eco_common.tcl
set build $::env(TOP_BUILD)
set reports $build/reports
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set clock_report [expr {[info exists ::env(TOP_ECO_CLOCK_REPORT)] ? $::env(TOP_ECO_CLOCK_REPORT) : "$reports/eco_clock.txt"}]
set_thread_count $thread_count

source $platform_dir/liberty_suppressions.tcl
define_corners TT
foreach library [cell_libraries TT] {
  read_liberty -corner TT $library
}
read_liberty -corner TT [partition_library TT]
read_db $build/$::env(TOP_INPUT)
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
set_propagated_clock [all_clocks]

set signature $::env(TOP_ECO_SIGNATURE)
if {![file exists $signature]} {
  write_net_signature $signature
}
read_spef -corner TT $::env(TOP_ECO_SPEF)

set block [ord::get_db_block]
set target [expr {$eco_clock_slew_ps * 1e-12}]

source [file dirname [info script]]/clock_split.tcl

lassign [slow_clock_nets $target] pins worst nets
set handle [open $clock_report w]
puts $handle "mode $mode"
puts $handle "clock_pins_over_target_before $pins"
puts $handle "clock_slew_worst_before_ps [format %.1f $worst]"
puts $handle "clock_nets_over_target [dict size $nets]"
puts "Clock pins over $eco_clock_slew_ps ps at TT in $mode: $pins on [dict size $nets] nets, worst [format %.1f $worst] ps"

set masters [cell_masters $block]
lassign [split_clock_nets $block $nets $eco_clock_copy_reach] split skipped marked
puts $handle "clock_nets_split $split"
puts $handle "clock_nets_left [llength $skipped]"
foreach line $skipped {
  puts $handle "left $line"
}
close $handle
puts "Clock nets split: $split; left alone: [llength $skipped] [lrange $skipped 0 9]"

# Only the copies move into legal places.
set locked [lock_unchanged_cells $block $masters]
detailed_placement
unlock_cells $locked
# global_connect skips dont_touch cells, so the copies of trunk cells get their mark after it.
global_connect
foreach object $marked {
  $object setDoNotTouch 1
}
check_placement -verbose
check_supply_pins
write_db $build/$::env(TOP_OUTPUT)
