# mirror_partition scan chains, stitched by location, and port buffers

set flow_dir [file dirname [file normalize [info script]]]
source $::env(PARTITION_SETTINGS)
source $flow_dir/partition_checks.tcl
source $flow_dir/partition_timing.tcl
set build $::env(PARTITION_BUILD)
set reports $build/reports
set_thread_count $thread_count

# Views and constraints
source $platform_dir/liberty_suppressions.tcl
load_corners SS
read_db $build/place.odb
set ::partition_flow 1
read_constraints $::env(PARTITION_SDC)
set_max_fanout $max_fanout [current_design]
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Flops in the order of a Hilbert curve
# The die is about 2:1, so it is taken as two squares side by side. Each square's curve
# runs from its lower left to its lower right corner, which joins the two.
proc curve_index {side x y} {
  set index 0
  for {set step [expr {$side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set right [expr {($x & $step) > 0}]
    set up [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

set side 1024
set square_width [expr {[$die dx] / 2.0}]
set keyed {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}]
  set square [expr {$x >= $square_width ? 1 : 0}]
  set column [expr {min($side - 1, int(($x - $square * $square_width) / $square_width * $side))}]
  set row [expr {min($side - 1, int($y / [$die dy] * $side))}]
  lappend keyed [list [expr {$square * $side * $side + [curve_index $side $column $row]}] [$inst getName]]
}
set order {}
foreach item [lsort -integer -index 0 $keyed] {
  lappend order [lindex $item 1]
}

# Synchronizers
# A first stage is followed by its own second stage, so its output reaches no other flop,
# and no chain ends on it.
proc first_stage {name} {
  foreach pattern $::synchronizer_first_stages {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set synchronizers 0
foreach name $order {
  if {![first_stage $name]} continue
  set second [string map {stage1 stage2} $name]
  set position [lsearch -exact $order $second]
  if {$position < 0} {
    error "stitch: $name has no second stage $second"
  }
  set order [lreplace $order $position $position]
  set order [linsert $order [expr {[lsearch -exact $order $name] + 1}] $second]
  incr synchronizers
}

# Chains of equal length along the curve
set flop_count [llength $order]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set end [expr {($chain + 1) * $flop_count / $scan_chain_count}]
  while {$end < $flop_count && [first_stage [lindex $order [expr {$end - 1}]]]} {
    incr end
  }
  set flops [lrange $order $start [expr {$end - 1}]]
  if {[llength $flops] > $scan_chain_limit} {
    error "stitch: chain $chain has [llength $flops] flops, over $scan_chain_limit"
  }
  lappend chains $flops
  set start $end
}

# Stitching
# SI leaves the flop's own QN for the previous flop's QN. The tie cell and buffer that
# drove each scan_out in the RTL are removed before the port joins the last QN.
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc remove_tie {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set doomed_nets {}
  set doomed_insts {}
  set load NULL
  while {$net ne "NULL"} {
    lappend doomed_nets $net
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $load} continue
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        error "stitch: $port is tied through [$net getName], which has other loads"
      }
    }
    if {$driver eq "NULL"} break
    if {![regexp {^(TIELO|BUF)} [[$driver getMaster] getName]]} {
      error "stitch: $port is driven by [$driver getName] ([[$driver getMaster] getName]), not a tie"
    }
    lappend doomed_insts $driver
    set load $driver
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  $bterm disconnect
  foreach inst $doomed_insts {
    odb::dbInst_destroy $inst
  }
  foreach net $doomed_nets {
    odb::dbNet_destroy $net
  }
  return [llength $doomed_insts]
}

# The chains end on data flops without reset, so scan_out would be unknown after a reset. Each
# scan_out is the chain's last QN gated by scan_en: 0 in functional and capture mode, the chain
# in shift. The gate stands at the port and joins no chain.
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
set scan_out_gate_master [[ord::get_db] findMaster $scan_out_gate_cell]
if {$scan_out_gate_master eq "NULL"} {
  error "stitch: no master $scan_out_gate_cell"
}
set core [$block getCoreArea]

set removed 0
set index 0
foreach flops $chains {
  set previous [port_net "scan_in\[$index\]"]
  foreach name $flops {
    set inst [$block findInst $name]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  incr removed [remove_tie "scan_out\[$index\]"]
  set port [$block findBTerm "scan_out\[$index\]"]
  set gate [odb::dbInst_create $block $scan_out_gate_master "scan_out_gate_$index"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable_net
  set gated [odb::dbNet_create $block "scan_out_gated_$index"]
  [$gate findITerm Y] connect $gated
  $port connect $gated
  set box [$port getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$scan_out_gate_master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$scan_out_gate_master getHeight])}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  incr index
}
puts "stitch: $flop_count flops in [llength $chains] chains, $synchronizers synchronizers kept whole, $removed tie cells and buffers removed"

# Port buffers
# buffer_ports skips the clock and test_mode, which is under case analysis, so test_mode
# gets its buffer by hand. Every other port then has one.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
set test_net [[$block findBTerm test_mode] getNet]
set test_loads [$test_net getITerms]
if {[llength $test_loads] != 1 || [[[lindex $test_loads 0] getInst] getMaster] ne [[ord::get_db] findMaster $port_buffer_cell]} {
  insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$test_net getName]] -buffer_name test_mode_buffer
}

# Repair and legalization
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect
check_supplies
check_constraints

# Chain definitions
# SDFH has only QN, so every flop inverts and scan_out carries scan_in inverted once per flop.
set handle [open $build/scan_chains.txt w]
puts $handle "# chain scan_in scan_out flops inversions, then the flops from scan_in to scan_out"
set index 0
set longest 0
set chain_wire_um {}
foreach flops $chains {
  set length [llength $flops]
  set longest [expr {max($longest, $length)}]
  puts $handle "chain $index scan_in\[$index\] scan_out\[$index\] $length $length"
  set wire 0
  set last {}
  foreach name $flops {
    puts $handle "  [string map {\\ {}} $name]"
    set box [[$block findInst $name] getBBox]
    set here [list [$box xMin] [$box yMin]]
    if {$last ne ""} {
      incr wire [expr {abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1])}]
    }
    set last $here
  }
  lappend chain_wire_um [expr {$wire / double($dbu)}]
  puts $handle "end"
  incr index
}
close $handle
set total_wire [tcl::mathop::+ {*}$chain_wire_um]
puts [format "stitch: longest chain %d flops, flop to flop wire %.0f um in all, %.0f um at most in one chain" \
  $longest $total_wire [tcl::mathfunc::max {*}$chain_wire_um]]

stage_summary stitch SS
write_verilog $build/scan.v
write_db $build/stitch.odb
