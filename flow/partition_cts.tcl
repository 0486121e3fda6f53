# mirror_partition clock tree, then setup repair at SS and hold repair at FF

set flow_dir [file dirname [file normalize [info script]]]
source $::env(PARTITION_SETTINGS)
source $flow_dir/partition_checks.tcl
source $flow_dir/partition_timing.tcl
set build $::env(PARTITION_BUILD)
set reports $build/reports
set_thread_count $thread_count

# Views and constraints
source $platform_dir/liberty_suppressions.tcl
load_corners $timing_corners
read_db $build/stitch.odb
set ::partition_flow 1
read_constraints $::env(PARTITION_SDC)
set_max_fanout $max_fanout [current_design]
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M4 to M6.
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# Macro clock pins
# Left on the clock net, the tree builder gives the nine macros a tree of their own that
# arrives well before the registers, which costs hold buffers on every macro input. They
# are taken off here and later joined to the register tree next to them.
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clock_pins $iterm
  }
}
foreach iterm $macro_clock_pins {
  $iterm disconnect
}

# Tree
clock_tree_synthesis -buf_list $clock_buffer_cells -root_buf [lindex $clock_buffer_cells 0] \
  -sink_clustering_enable -sink_clustering_size $clock_sink_cluster_size \
  -sink_clustering_max_diameter $clock_sink_cluster_diameter
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets

# Drivers beside their loads
# Where the tree's last branch buffers stand by a macro's edge, they sit up to 40 um from
# the leaf buffers that they drive, and the slew at those leaves reached 108 ps at TT after
# routing, against 60 at the registers. A clock buffer whose slowest load is over
# clock_driver_slew_ps goes to the centre of its loads; three rounds, since a move can slow
# the net above it.
set dbu [$block getDbUnitsPerMicron]
for {set round 1} {$round <= 3} {incr round} {
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq "NULL" || [llength $loads] < 4} continue
    if {![string match clkbuf* [$driver getName]]} continue
    set worst 0.0
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
      set inst [$iterm getInst]
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
      set box [$inst getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {$worst < $clock_driver_slew_ps} continue
    set box [$driver getBBox]
    set x [expr {$sum_x / [llength $loads] - ([$box xMax] - [$box xMin]) / 2}]
    set y [expr {$sum_y / [llength $loads]}]
    puts [format "cts: round %d, %s (slowest load %.1f ps, %d loads) from %.1f %.1f to %.1f %.1f um" $round \
      [$driver getName] $worst [llength $loads] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    $driver setLocation $x $y
    incr moved
  }
  if {!$moved} break
  detailed_placement
  estimate_parasitics -placement
}

# Each macro clock pin gets a buffer of its own
# A macro's clock pin loads 25 fF, as much as fifty register clock pins, so joined to a
# leaf of the register tree it slowed that leaf's registers (96 ps at TT on p9's
# global-route estimate, against 60). Each pin now takes a buffer of the leaf's master,
# driven from the branch net above the nearest leaf, so that it arrives with the leaves.
proc pin_centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver NULL
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$driver ne "NULL" && $registers} {
    set box [$driver getBBox]
    lappend leaves [list $driver [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {![llength $leaves]} {
  error "cts: no leaf nets found for the macro clock pins"
}
set macro_buffer 0
foreach iterm $macro_clock_pins {
  lassign [pin_centre $iterm] x y
  set best {}
  set best_distance {}
  foreach leaf $leaves {
    lassign $leaf driver leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set branch NULL
  foreach driver_iterm [$best getITerms] {
    if {[$driver_iterm isInputSignal] && [$driver_iterm getNet] ne "NULL"} {
      set branch [$driver_iterm getNet]
    }
  }
  if {$branch eq "NULL"} {
    error "cts: leaf buffer [$best getName] has no input net for [[$iterm getInst] getName]"
  }
  set master [$best getMaster]
  set name clkbuf_macro_$macro_buffer
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block clknet_macro_$macro_buffer]
  $net setSigType CLOCK
  foreach buffer_iterm [$buffer getITerms] {
    if {[$buffer_iterm isInputSignal]} {
      $buffer_iterm connect $branch
    } elseif {[$buffer_iterm isOutputSignal]} {
      $buffer_iterm connect $net
    }
  }
  $iterm connect $net
  # Beside the pin, outside the macro's edge that holds it; legalisation finds the nearest
  # free site.
  set macro_box [[$iterm getInst] getBBox]
  if {$x - [$macro_box xMin] <= [$macro_box xMax] - $x} {
    set buffer_x [expr {[$macro_box xMin] - [$master getWidth] - round(($macro_halo + 0.5) * $dbu)}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + round(($macro_halo + 0.5) * $dbu)}]
  }
  $buffer setLocation $buffer_x [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s/%s on %s, driven from %s above %s, %.1f um from that leaf" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] $name [$branch getName] [$best getName] \
    [expr {$best_distance / double($dbu)}]]
  incr macro_buffer
}
detailed_placement

# Port budgets now count from the tree's mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $::env(PARTITION_SDC)
estimate_parasitics -placement
report_clock_latency -digits 1 > $reports/cts_latency_before_repair.txt

# Timing repair
# The HB delay cells are freed for hold repair only, where they cost a third of the area of
# a buffer chain.
repair_design
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
unset_dont_use $hold_buffer_cells
repair_timing -hold -hold_margin $hold_margin_ps -allow_setup_violations
set_dont_use $hold_buffer_cells
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
detailed_placement
check_placement -verbose
global_connect
check_supplies
check_constraints

# Reports
estimate_parasitics -placement
stage_summary cts $timing_corners
report_clock_latency -digits 1 > $reports/cts_latency.txt
report_clock_skew -setup -digits 1 >> $reports/cts_latency.txt
report_clock_skew -hold -digits 1 >> $reports/cts_latency.txt
report_cts -out_file $reports/cts_tree.txt
write_db $build/cts.odb
