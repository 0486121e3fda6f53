# mirror_top clock tree and timing repair in functional mode

source $::env(TOP_SETTINGS)
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/summary.tcl
source [file dirname [info script]]/clock_split.tcl
set build $::env(TOP_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $thread_count

define_corners {*}$timing_corners
foreach corner $timing_corners {
  foreach library [cell_libraries $corner] {
    read_liberty -corner $corner $library
  }
  read_liberty -corner $corner [partition_library $corner]
}
read_db $build/3_stitch.odb
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance -capacitance 0
set_layer_rc -layer M9 -resistance $m9_resistance -capacitance 0
set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance
set_routing_layers -signal $min_routing_layer-$max_routing_layer
read_constraints $::env(TOP_SDC)
set_dont_use $scan_dont_use_cells

# Scan clocks
# In the test modes each root is driven through its mux from a scan clock, which has
# no part in the functional tree and so none of the delay that balances the roots.
# The scan clock nets lose the buffers that placement gave them, the scan clocks are
# defined beside the functional ones with test_mode left free, and one run of the
# tree builder balances both.
set scan_clock_buffers {}
foreach port {scan_clk0 scan_clk1 scan_clk2 scan_clk3} {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      lappend scan_clock_buffers [$inst getName]
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}
if {[llength $scan_clock_buffers]} {
  remove_buffers {*}$scan_clock_buffers
}
unset_case_analysis [get_ports test_mode]
foreach port {scan_clk0 scan_clk1 scan_clk2 scan_clk3} phase {0 1 2 3} {
  set rise [expr {$phase * 1250}]
  create_clock -name $port -period 5000 -waveform [list $rise [expr {$rise + 2500}]] [get_ports $port]
}

# Trunks
source [file dirname [info script]]/clock_trunk.tcl

# Tree below the mux copies and the other roots
set tree_nets [lmap net $copy_nets {$net getName}]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_clock_partition*.u_mux [$inst getName]] || [$inst getName] eq "u_clock_register.u_mux"} {
    lappend tree_nets [[[$inst findITerm Y] getNet] getName]
  }
}
foreach port {reg_clk scan_clk0 scan_clk1 scan_clk2 scan_clk3} {
  lappend tree_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]
}
foreach name $tree_nets {
  if {[[ord::get_db_block] findNet $name] eq "NULL"} {
    error "clock tree: no net $name"
  }
}
puts "Clock tree nets: [join $tree_nets]"
configure_cts_characterization -max_slew [expr {$clock_max_slew_ps * 1e-12}]
# Without a cluster size and diameter the builder chooses them itself.
set clustering {}
if {$clock_sink_cluster_size ne ""} {
  set clustering [list -sink_clustering_size $clock_sink_cluster_size \
    -sink_clustering_max_diameter $clock_sink_cluster_diameter]
}
clock_tree_synthesis -buf_list $clock_buffer_cells -root_buf $clock_root_buffer \
  -clk_nets [join $tree_nets] -sink_clustering_enable {*}$clustering \
  -distance_between_buffers $clock_buffer_distance \
  -branching_point_buffers_distance $clock_branch_buffer_distance -repair_clock_nets
report_cts -out_file $reports/cts_tree.txt

# Split of slow tree nets (clock_split.tcl), functional and test clocks together
# The builder sizes each net on its own model of the wire, and on the estimate at the
# measured clock wire resistance its H-tree nets below the core's muxes read up to 186.7 ps
# at TT (t18a: one BUFx12f driving 11 to 14 branch buffers over 67 to 102 um), while its
# slew settings do not change the tree (runs/top_clock_tree.rst). Each net with a pin over
# the target is split here, before the roots are balanced, so that the balance strings
# take up the latency that the split adds instead of the routed tree's skew, as an ECO
# split does. The session has SS and FF: the target is read at SS, where a wire-bound net's
# slew is about a tenth above TT's.
set tree_split_slew_ps 55
set tree_split_passes 2
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set handle [open $reports/cts_split.txt w]
for {set pass 1} {$pass <= $tree_split_passes} {incr pass} {
  estimate_parasitics -placement
  lassign [slow_clock_nets [expr {$tree_split_slew_ps * 1e-12}]] pins worst nets
  puts $handle "pass $pass clock_pins_over_target $pins clock_nets_over_target [dict size $nets] worst_ps [format %.1f $worst]"
  puts "Tree split pass $pass: $pins clock pins over $tree_split_slew_ps ps at SS on [dict size $nets] nets, worst [format %.1f $worst] ps"
  if {![dict size $nets]} break
  lassign [split_clock_nets $block $nets $eco_clock_copy_reach] split skipped marked
  puts $handle "pass $pass clock_nets_split $split clock_nets_left [llength $skipped]"
  foreach line $skipped {
    puts $handle "left $line"
  }
  # global_connect skips dont_touch cells, so the copies of trunk cells get their mark after it.
  global_connect
  foreach object $marked {
    $object setDoNotTouch 1
  }
}
estimate_parasitics -placement
lassign [slow_clock_nets [expr {$tree_split_slew_ps * 1e-12}]] pins worst nets
puts $handle "after clock_pins_over_target $pins clock_nets_over_target [dict size $nets] worst_ps [format %.1f $worst]"
close $handle

delete_clock [get_clocks {scan_clk0 scan_clk1 scan_clk2 scan_clk3}]
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
global_connect
detailed_placement
estimate_parasitics -placement

# Each tap's spine driver, with all the copies below it, and then every mux and mux
# copy are brought to the latest root (balance.tcl). The test clocks are balanced in
# the shift session (test_hold.tcl).
source [file dirname [info script]]/balance.tcl
set clock_roots {}
foreach inst $spine_drivers {
  lappend clock_roots [list [$inst getName] clk]
}
for {set partition 0} {$partition < 8} {incr partition} {
  lappend clock_roots [list u_clock_partition$partition.u_mux clk]
}
puts "Spine balance buffers: [balance_clock_roots $clock_roots SS $clock_balance_buffer $reports/cts_balance_spine.txt]"
set clock_roots {}
foreach inst [concat $mux_copies [[ord::get_db_block] findInst u_clock_core.u_mux]] {
  lappend clock_roots [list [$inst getName] clk]
}
for {set partition 0} {$partition < 8} {incr partition} {
  lappend clock_roots [list u_clock_partition$partition.u_mux clk]
}
puts "Clock balance buffers: [balance_clock_roots $clock_roots SS $clock_balance_buffer $reports/cts_balance.txt]"
global_connect
detailed_placement

# Port budgets now count from the built tree's mean arrival.
read_constraints $::env(TOP_SDC)
estimate_parasitics -placement

# Repair
# Test modes get their own hold repair afterwards, in a session of their own.
puts "Port nets kept from repair: [keep_partition_port_nets]"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_design_static_too
unset_dont_use $hold_delay_cells
repair_timing -setup -hold -setup_margin $setup_margin_ps -hold_margin $hold_margin_ps \
  -max_passes $repair_passes
set_dont_use $hold_delay_cells

global_connect
detailed_placement
check_placement -verbose

write_db $build/4_1_cts.odb

# Timing
estimate_parasitics -placement
check_constrained $reports/cts_unconstrained.txt
report_checks -path_delay max -scenes SS -group_path_count 10 -digits 1 > $reports/cts_setup_ss.txt
report_checks -path_delay min -scenes FF -group_path_count 10 -digits 1 > $reports/cts_hold_ff.txt
report_clock_skew -digits 1 > $reports/cts_skew.txt
report_clock_latency -digits 1 > $reports/cts_latency.txt
stage_summary $reports/cts_summary.txt
