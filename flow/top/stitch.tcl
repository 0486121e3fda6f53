# mirror_top scan flops and chains on the placed database

source $::env(TOP_SETTINGS)
source [file dirname [info script]]/checks.tcl
set build $::env(TOP_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $thread_count

foreach library [cell_libraries SS] {
  read_liberty $library
}
read_liberty [partition_library SS]
read_db $build/3_place.odb
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance -capacitance 0
set_layer_rc -layer M9 -resistance $m9_resistance -capacitance 0
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set block [ord::get_db_block]
set db [ord::get_db]
set unit [$block getDbUnitsPerMicron]

# Scan enable
# Every scan flop takes the net behind the port buffer, which already reaches the partitions.
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set loads [$enable_net getITerms]
if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
  set enable_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}

# Flop swap
# Each flop keeps its name, place and orientation, and the legaliser makes room for
# the wider scan twin afterwards.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} $master_name -> base flavour]} continue
  set twin [$db findMaster [dict get $scan_swap $base]_ASAP7_75t_$flavour]
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_scan]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  $flop setOrient $orient
  $flop setLocation $x $y
  $flop setPlacementStatus PLACED
  [$flop findITerm D] connect $data
  [$flop findITerm CLK] connect $clock
  [$flop findITerm QN] connect $output
  [$flop findITerm SE] connect $enable_net
  incr swapped
}
puts "Flops swapped to SDFH: $swapped"

# Clock group of each flop
# A flop belongs to the clock mux that drives its tree, and the clock ports behind
# the mux name the group (scan_clk1 clk, scan_clk0 reg_clk). Placement may have
# buffered the scan clocks, which are no clocks in functional mode.
proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return ""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc clock_port {net} {
  for {set level 0} {$level < 16} {incr level} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $::clock_ports} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "" || [set net [single_input $driver]] eq ""} {
      return ""
    }
  }
  return ""
}

proc clock_group {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set level 0} {$level < 16} {incr level} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "no clock mux drives [$flop getName]"
    }
    set input [single_input $driver]
    if {$input ne ""} {
      set net $input
      continue
    }
    set ports {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set port [clock_port [$iterm getNet]]
        if {$port ne ""} {
          lappend ports $port
        }
      }
    }
    if {[llength $ports] != 2} {
      error "[$flop getName] is clocked through [$driver getName], which is no clock mux"
    }
    return [list [lsort -decreasing $ports] [$driver getName]]
  }
  error "no clock mux found for [$flop getName]"
}

set groups {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [clock_group $inst] group root
  lassign [$inst getLocation] x y
  dict lappend groups $group [list $inst $x $y $root]
}

# Chains per group
# Each further chain goes to the group whose chains are longest at that point.
set chain_counts {}
dict for {group flops} $groups {
  dict set chain_counts $group 1
}
set total [dict size $groups]
if {$total > $scan_chain_count} {
  error "[dict size $groups] clock groups need more than $scan_chain_count chains"
}
while {$total < $scan_chain_count} {
  set longest ""
  set length 0
  dict for {group count} $chain_counts {
    set size [expr {([llength [dict get $groups $group]] + $count - 1) / $count}]
    if {$size > $length} {
      set length $size
      set longest $group
    }
  }
  dict incr chain_counts $longest
  incr total
}

# Flops of a chain
# The scan ports are timed in functional mode with 400 ps, which leaves too little for
# a wire from the far end of the spine. Every chain therefore begins and ends at one
# of its group's flops nearest the scan pins, and its body is a run of the group's
# other flops, taken root by root and then from west to east, walked from the flop
# nearest the head to its nearest neighbour in turn.
set box [[$block findBTerm "scan_in\[$scan_first_bit\]"] getBBox]
set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

proc pin_distance {flop} {
  return [expr {[lindex $flop 1] + abs([lindex $flop 2] - $::pin_y)}]
}

proc nearest_order {flops x0 y0} {
  set order {}
  set left $flops
  while {[llength $left]} {
    set best ""
    set next 0
    set i 0
    foreach flop $left {
      set distance [expr {abs([lindex $flop 1] - $x0) + abs([lindex $flop 2] - $y0)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set next $i
      }
      incr i
    }
    set flop [lindex $left $next]
    lappend order $flop
    set left [lreplace $left $next $next]
    lassign $flop inst x0 y0
  }
  return $order
}

# A chain must not end on a synchronizer's first stage, so none serves as a chain end.
proc first_stage {inst} {
  foreach pattern $::synchronizer_first_stages {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# Groups on clk come first, in phase order, so the reg_clk chain takes the last port.
set chains {}
foreach group [lsort -command {apply {{a b} {string compare [lreverse $a] [lreverse $b]}}} [dict keys $groups]] {
  set count [dict get $chain_counts $group]
  set ends {}
  set body {}
  foreach flop [lsort -command {apply {{a b} {expr {[pin_distance $a] - [pin_distance $b]}}}} [dict get $groups $group]] {
    if {[llength $ends] < 2 * $count && ![first_stage [lindex $flop 0]]} {
      lappend ends $flop
    } else {
      lappend body $flop
    }
  }

  set roots {}
  foreach flop $body {
    dict lappend roots [lindex $flop 3] $flop
  }
  set ranked {}
  dict for {root flops} $roots {
    set sum 0.0
    foreach flop $flops {
      set sum [expr {$sum + [lindex $flop 1]}]
    }
    lappend ranked [list [expr {$sum / [llength $flops]}] $root]
  }
  set ordered {}
  foreach entry [lsort -real -index 0 $ranked] {
    lappend ordered {*}[lsort -integer -index 1 [dict get $roots [lindex $entry 1]]]
  }

  set size [llength [dict get $groups $group]]
  set first 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set length [expr {$size / $count + ($chain < $size % $count ? 1 : 0) - 2}]
    set head [lindex $ends [expr {2 * $chain}]]
    set tail [lindex $ends [expr {2 * $chain + 1}]]
    set members [lrange $ordered $first [expr {$first + $length - 1}]]
    incr first $length
    set order [list [lindex $head 0]]
    foreach flop [nearest_order $members [lindex $head 1] [lindex $head 2]] {
      lappend order [lindex $flop 0]
    }
    lappend order [lindex $tail 0]
    if {[first_stage [lindex $order end]]} {
      error "chain [llength $chains] ends on the synchronizer stage [[lindex $order end] getName]"
    }
    lappend chains [list $group $order]
  }
}

set scan_out_gate_master [[ord::get_db] findMaster $scan_out_gate_cell]
if {$scan_out_gate_master eq "NULL"} {
  error "stitch: no master $scan_out_gate_cell"
}

# Stitching
# scan_in gets a buffer at its pin. scan_out keeps the buffer from placement, whose
# input leaves the RTL's tie-low for the chain's last flop.
set bit $scan_first_bit
set lengths {}
foreach chain $chains {
  lassign $chain group order
  set port_in [$block findBTerm "scan_in\[$bit\]"]
  set port_out [$block findBTerm "scan_out\[$bit\]"]
  set net [$port_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$bit\]"]
    $port_in connect $net
  }
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }
  set out_net [$port_out getNet]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  # The chain ends on a data flop without reset, so its scan_out is gated by scan_en: 0 in
  # functional and capture mode, the chain in shift.
  set gate [odb::dbInst_create $block $scan_out_gate_master "scan_out_gate_$bit"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $enable_net
  set net [odb::dbNet_create $block "scan_out_gated_$bit"]
  [$gate findITerm Y] connect $net
  set anchor [expr {$driver ne "" ? [$driver getBBox] : [$port_out getBBox]}]
  set core [$block getCoreArea]
  set x [expr {min(max([$anchor xMin], [$core xMin]), [$core xMax] - [$scan_out_gate_master getWidth])}]
  set y [expr {min(max([$anchor yMin], [$core yMin]), [$core yMax] - [$scan_out_gate_master getHeight])}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    $input disconnect
    $input connect $net
  } else {
    if {$driver ne ""} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm disconnect
        }
      }
    }
    $port_out disconnect
    $port_out connect $net
  }
  lappend lengths [llength $order]
  incr bit
}

# Tie cells left without a load
set removed 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm [expr {[string match TIEHI* [[$inst getMaster] getName]] ? "H" : "L"}]] getNet]
  if {$output eq "NULL" || [llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
  }
}
puts "Tie cells removed: $removed"

read_constraints $::env(TOP_SDC)
set_dont_use $scan_dont_use_cells

set port_x [expr {round(1.0 * $unit)}]
for {set bit $scan_first_bit} {$bit < $scan_first_bit + $scan_chain_count} {incr bit} {
  set box [[$block findBTerm "scan_in\[$bit\]"] getBBox]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $unit}]
  insert_buffer -net "scan_in\[$bit\]" -buffer_cell $scan_port_buffer_cell \
    -buffer_name scan_in_buffer_$bit -net_name scan_in_net_$bit -location [list 1.0 $y]
}

# Repair and legalisation
# As in placement, test_mode and scan_en are freed from case analysis while
# repair_design buffers their nets and the new chain wires.
estimate_parasitics -placement
set static_ports {}
foreach port [all_inputs] {
  set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
  if {$value in {0 1}} {
    lappend static_ports $port $value
    unset_case_analysis $port
  }
}
set_max_fanout $max_fanout [current_design]
repair_design
foreach {port value} $static_ports {
  set_case_analysis $value $port
}

global_connect
detailed_placement
check_placement -verbose

# Chains
set handle [open $build/scan_chains.txt w]
puts $handle "# chain scan_in scan_out clock_group flops, scan_in side first; every SDFH inverts (QN to SI)"
set bit $scan_first_bit
foreach chain $chains {
  lassign $chain group order
  set names {}
  foreach flop $order {
    lappend names [$flop getName]
  }
  puts $handle "[expr {$bit - $scan_first_bit}] scan_in\[$bit\] scan_out\[$bit\] [join $group /] [llength $names] [join $names]"
  incr bit
}
close $handle

set longest [tcl::mathfunc::max {*}$lengths]
if {$longest > $scan_chain_limit} {
  error "the longest chain has $longest flops, over the limit of $scan_chain_limit"
}
if {$longest > $scan_chain_target} {
  utl::warn FLW 2 "the longest chain has $longest flops, over the aim of $scan_chain_target"
}

# Timing at SS
estimate_parasitics -placement
check_constrained $reports/stitch_unconstrained.txt
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/stitch_setup_ss.txt

set handle [open $reports/stitch_summary.txt w]
puts $handle "flops_swapped $swapped"
puts $handle "chains [llength $chains]"
dict for {group count} $chain_counts {
  puts $handle "chains_[join $group _] $count of [llength [dict get $groups $group]] flops"
}
puts $handle "chain_length_min [tcl::mathfunc::min {*}$lengths]"
puts $handle "chain_length_max $longest"
puts $handle "worst_slack_ps [format %.1f [worst_slack -max]]"
puts $handle "total_negative_slack_ps [format %.1f [total_negative_slack -max]]"
close $handle

write_verilog $build/scan.v
write_db $build/3_stitch.odb
