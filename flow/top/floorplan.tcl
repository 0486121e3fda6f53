# mirror_top floorplan, power grid and pins

source $::env(TOP_SETTINGS)
source [file dirname [info script]]/checks.tcl
set build $::env(TOP_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $thread_count

# Views
read_lef $tech_lef
foreach lef [cell_lefs] {
  read_lef $lef
}
read_lef [partition_lef]
foreach library [cell_libraries SS] {
  read_liberty $library
}
read_liberty [partition_library SS]
read_verilog $build/synth.v
link_design $design_top
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance -capacitance 0
set_layer_rc -layer M9 -resistance $m9_resistance -capacitance 0

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [$block getDbUnitsPerMicron]
proc dbu {microns} {
  return [expr {round($microns * $::unit)}]
}
proc microns {dbu} {
  return [expr {double($dbu) / $::unit}]
}
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# Partitions, by the number at the end of their instance names
set master [[ord::get_db] findMaster $block_name]
set partitions {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $master} {
    regexp {(\d+)$} [$inst getName] -> number
    lappend partitions [list $number $inst]
  }
}
set partitions [lsort -integer -index 0 $partitions]
if {[llength $partitions] != 2 * $columns} {
  error "expected [expr {2 * $columns}] instances of $block_name, found [llength $partitions]"
}
set partition_width [microns [$master getWidth]]
set partition_height [microns [$master getHeight]]

# Spine height
proc pin_count {master prefix} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[string match $prefix* [$mterm getName]]} {
      incr count
    }
  }
  return $count
}
set link_wires [pin_count $master lnk_]
set crossing_wires [expr {$crossing_links * $link_wires + $crossing_partitions * ([pin_count $master cfg_] + [pin_count $master scan_])}]
set tracks_per_micron 0.0
foreach pitch $horizontal_pitches {
  set tracks_per_micron [expr {$tracks_per_micron + 1.0 / $pitch}]
}
set spine_height [snap_up [expr {$crossing_wires / ($tracks_per_micron * $crossing_track_share)}] $row_height]

# Die
set column_step [snap [expr {$partition_width + $channel_width}] $origin_grid_x]
set first_x [snap_up $edge_margin_x $origin_grid_x]
set lower_y [snap_up $edge_margin_y $row_height]
set upper_y [snap_up [expr {$lower_y + $partition_height + $spine_height}] $row_height]
set die_width [snap_up [expr {$first_x + ($columns - 1) * $column_step + $partition_width + $edge_margin_x}] $origin_grid_x]
set die_height [snap_up [expr {$upper_y + $partition_height + $edge_margin_y}] $row_height]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

set handle [open $reports/floorplan_sizes.txt w]
puts $handle "partition_um [format %.3f $partition_width] x [format %.3f $partition_height]"
puts $handle "link_wires $link_wires"
puts $handle "spine_crossing_wires $crossing_wires"
puts $handle "spine_um [format %.2f [expr {$upper_y - $lower_y - $partition_height}]]"
puts $handle "channel_um [format %.3f [expr {$column_step - $partition_width}]]"
puts $handle "die_um [format %.3f $die_width] x [format %.3f $die_height]"
close $handle

# Partition placement
# Upper row R0 keeps the tap edge north, lower row MX turns it south.
foreach entry $partitions {
  lassign $entry number inst
  set column [expr {$number % $columns}]
  set x [expr {$first_x + $column * $column_step}]
  if {$number < $columns} {
    place_macro -macro_name [$inst getName] -location [list $x $upper_y] -orientation $upper_orientation
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $lower_y] -orientation $lower_orientation
  }
  $inst setPlacementStatus FIRM
}
set channels [check_macros $origin_grid_x [list $upper_orientation $lower_orientation] \
  [expr {$channel_width - $origin_grid_x}] $channel_limit]
puts "Channels (um): [lsort -unique $channels]"

set spine_bottom [dbu [expr {$lower_y + $partition_height}]]
set spine_top [dbu $upper_y]

# Rows and taps
# Rows stop short of the partitions. The thin strips along the north and south edges
# keep the rows outside the halo, to hold the buffer of each tap and verdict port beside
# its pin (sign-off's port-buffer rule). They also stop short of the ports themselves:
# an M5 strap ends at a port's keep-out, which reaches side_pin_length plus the clearance
# into the die, so a rail that close to the edge had no via stack wherever a port stood
# in the strap's column (t16g: the rows at 0.27 and 0.54 um and their mirror at the north
# edge, with the top's worst VSS drop). check_rail_stacks below holds every rail to it.
set macro_halo 1.08
set edge_row_clearance [expr {$side_pin_length + $pin_grid_clearance + 0.1}]
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < [dbu $edge_row_clearance] || [$box yMax] > [dbu [expr {$die_height - $edge_row_clearance}]]} {
    odb::dbRow_destroy $row
  }
}
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Merge and register port regions
# The merge scheduler and the write-port registers sit at the spine's east end beside
# the shared-buffer pins, the register port's reg_clk side at its west end beside the
# csr pins, and its clk side east of that. The clk side's configuration requests are
# registered mid-spine and its returns halfway, so that neither crosses the whole spine
# in one core cycle, and the read multiplexer then finds its sources beside it. The
# copies of the merge end's counters are left out and fixed halfway in placement.
# The placers honour a
# region only through a group, so the members join a group in it.
# Each region stops at the edge strip, which is left to the port buffers.
proc port_neighbours {patterns} {
  set found {}
  foreach pattern $patterns {
    foreach bterm [$::block getBTerms] {
      if {![string match $pattern [$bterm getName]]} continue
      set net [$bterm getNet]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} {
          lappend found [$iterm getInst]
        }
      }
    }
  }
  return $found
}
# Ports that reach the clock pin of a register through one cell (the clock muxes)
proc clock_source {inst} {
  set sources {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
    foreach driver [[$iterm getNet] getITerms] {
      if {![$driver isOutputSignal]} continue
      foreach input [[$driver getInst] getITerms] {
        if {[$input getNet] eq "NULL"} continue
        foreach bterm [[$input getNet] getBTerms] {
          lappend sources [$bterm getName]
        }
      }
    }
  }
  return [lsort -unique $sources]
}
proc make_region {name prefixes clock neighbours side} {
  global block spine_bottom spine_top region_density minimum_region_width die_width edge_margin_x region_exclude
  set members $neighbours
  foreach inst [$block getInsts] {
    foreach prefix $prefixes {
      set instance [$inst getName]
      set excluded 0
      foreach pattern $region_exclude {
        if {[string match $pattern $instance]} {
          set excluded 1
        }
      }
      if {$excluded} continue
      if {![string match $prefix.* $instance] && ![string match "$prefix\\\\\\\[*" $instance] && ![string match $prefix\$* $instance]} continue
      if {$clock eq "" || $clock in [clock_source $inst]} {
        lappend members $inst
      }
    }
  }
  set members [lsort -unique $members]
  if {![llength $members]} {
    error "no instance found for region $name ($prefixes)"
  }

  # Gates lose their module's name in synthesis, so a gate joins when every cell that
  # it drives is already a member. This takes in the logic cones in front of the
  # member registers.
  foreach inst $members {
    set member($inst) 1
  }
  set queue $members
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[llength [$net getBTerms]]} continue
      foreach source [$net getITerms] {
        set driver [$source getInst]
        if {![$source isOutputSignal] || [info exists member($driver)]} continue
        if {[[$driver getMaster] isBlock] || [[$driver getMaster] isSequential]} continue
        set inside 1
        foreach output [$driver getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          if {[llength [[$output getNet] getBTerms]]} {
            set inside 0
          }
          foreach sink [[$output getNet] getITerms] {
            if {[$sink getInst] ne $driver && ![info exists member([$sink getInst])]} {
              set inside 0
            }
          }
        }
        if {$inside} {
          set member($driver) 1
          lappend members $driver
          lappend queue $driver
        }
      }
    }
  }

  set area 0.0
  foreach inst $members {
    set area [expr {$area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
  }
  set width [expr {max($minimum_region_width, $area / $region_density / [microns [expr {$spine_top - $spine_bottom}]])}]
  set site [[lindex [$block getRows] 0] getSpacing]
  if {$side eq "east"} {
    set x1 [expr {[dbu [expr {$die_width - $edge_margin_x}]] / $site * $site}]
    set x0 [expr {$x1 - [dbu $width] / $site * $site}]
  } elseif {[string match after:* $side]} {
    # East of a region made before
    set previous [$block findRegion [string range $side 6 end]]
    set x0 [[lindex [$previous getBoundaries] 0] xMax]
    set x1 [expr {$x0 + [dbu $width] / $site * $site}]
  } else {
    set x0 [expr {[dbu $edge_margin_x] / $site * $site}]
    set x1 [expr {$x0 + [dbu $width] / $site * $site}]
  }
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x0 $spine_bottom $x1 $spine_top
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts "Region $name: [llength $members] instances, [format %.1f $width] um wide"
}
make_region merge $merge_prefixes "" [port_neighbours {sbuf* credit*}] east
make_region register_port $register_port_prefixes $register_port_clock [port_neighbours {csr_*}] west
make_region register_core $register_port_prefixes $register_core_clock {} after:register_port

# Clock muxes
# Each partition's mux is placed beside the partition's clock pin on the spine edge,
# the core and register-port muxes at the die centre where the top's tree is rooted.
# A mux that would land on a tap cell moves east past it.
proc place_cell {inst x y} {
  global block
  set site_width [[lindex [$block getRows] 0] getSpacing]
  set width [[$inst getMaster] getWidth]
  set x [expr {($x / $site_width) * $site_width}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      foreach tap [$block getInsts] {
        if {![string match TAP_* [$tap getName]]} continue
        set tap_box [$tap getBBox]
        if {[$tap_box yMin] != [$box yMin]} continue
        if {$x < [$tap_box xMax] && $x + $width > [$tap_box xMin]} {
          set x [expr {(([$tap_box xMax] + $site_width - 1) / $site_width) * $site_width}]
        }
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus FIRM
      return
    }
  }
  error "no row at ([microns $x], [microns $y]) for [$inst getName]"
}
set clock_nets {}
foreach port $clock_ports {
  lappend clock_nets [[$block findBTerm $port] getNet]
}
set centre_x [dbu [expr {$die_width / 2}]]
set centre_y [expr {($spine_bottom + $spine_top) / 2}]
set root_offset 0
set row_pitch [dbu $row_height]
foreach inst [$block getInsts] {
  set fed 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] in $clock_nets} {
      set fed 1
    }
  }
  if {!$fed || [[$inst getMaster] isBlock]} continue
  set target ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach sink [[$iterm getNet] getITerms] {
      if {[[[$sink getInst] getMaster] isBlock]} {
        set target $sink
      }
    }
  }
  if {$target eq ""} {
    place_cell $inst $centre_x [expr {$centre_y + $root_offset}]
    incr root_offset [expr {2 * $row_pitch}]
    continue
  }
  set pin [$target getBBox]
  set partition_box [[$target getInst] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  if {[$partition_box yMin] >= $spine_top} {
    set y [expr {[$partition_box yMin] - [dbu $macro_halo] - $row_pitch / 2}]
  } else {
    set y [expr {[$partition_box yMax] + [dbu $macro_halo] + $row_pitch / 2}]
  }
  place_cell $inst $x $y
}

# Pins
# Pin shapes are written straight into the database, since place_pin takes about a
# tenth of a second a pin and the top has over 7,000.
proc make_pin {name layer_name x0 y0 x1 y1} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$::tech findLayer $layer_name] $x0 $y0 $x1 $y1
  $bpin setPlacementStatus PLACED
}

# Pins on the north and south edges
# Each tap and verdict port stands straight over the partition pin that it feeds.
set edge_layer [$tech findLayer $edge_pin_layer]
set pin_depth $side_pin_length
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(tap|verdict)\d} $name]} continue
  set target ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set target $iterm
    }
  }
  if {$target eq ""} {
    error "$name reaches no partition pin"
  }
  set pin [$target getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set half [expr {[$edge_layer getWidth] / 2}]
  if {[[$target getInst] getOrient] eq $upper_orientation} {
    make_pin $name $edge_pin_layer [expr {$x - $half}] [expr {[dbu $die_height] - [dbu $pin_depth]}] [expr {$x + $half}] [dbu $die_height]
  } else {
    make_pin $name $edge_pin_layer [expr {$x - $half}] 0 [expr {$x + $half}] [dbu $pin_depth]
  }
}

# Clock pins, north edge in the channel between columns 1 and 2
set left [[lindex $partitions 1 1] getBBox]
set right [[lindex $partitions 2 1] getBBox]
set channel_centre [microns [expr {([$left xMax] + [$right xMin]) / 2}]]
set clock_spacing 1.008
set x [expr {$channel_centre - $clock_spacing * ([llength $clock_ports] - 1) / 2.0}]
set half [expr {[$edge_layer getWidth] / 2}]
foreach port $clock_ports {
  set centre [dbu [expr {0.012 + [snap [expr {$x - 0.012}] 0.048]}]]
  make_pin $port $edge_pin_layer [expr {$centre - $half}] [expr {[dbu $die_height] - [dbu $pin_depth]}] [expr {$centre + $half}] [dbu $die_height]
  set x [expr {$x + $clock_spacing}]
}

# Pins on the east and west edges
# They are spread over the spine's height, alternating between M4 and M6, each on a
# track of its layer.
proc bus_order {names} {
  return [lsort -dictionary $names]
}
proc place_side {names x} {
  global side_pin_layers side_pin_length spine_bottom spine_top tech
  set count [llength $names]
  set margin [dbu 1.0]
  set step [expr {double($spine_top - $spine_bottom - 2 * $margin) / max(1, $count - 1)}]
  set index 0
  foreach name $names {
    set layer_name [lindex $side_pin_layers [expr {$index % [llength $side_pin_layers]}]]
    set layer [$tech findLayer $layer_name]
    set grid [$::block findTrackGrid $layer]
    set pitch [lindex [$grid getGridPatternY 0] 2]
    set offset [lindex [$grid getGridPatternY 0] 0]
    set y [expr {$spine_bottom + $margin + round($index * $step)}]
    set y [expr {$offset + round(double($y - $offset) / $pitch) * $pitch}]
    set half [expr {[$layer getWidth] / 2}]
    if {$x == 0} {
      make_pin $name $layer_name 0 [expr {$y - $half}] [dbu $side_pin_length] [expr {$y + $half}]
    } else {
      make_pin $name $layer_name [expr {$x - [dbu $side_pin_length]}] [expr {$y - $half}] $x [expr {$y + $half}]
    }
    incr index
  }
}
proc ports_matching {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [bus_order $names]
}
place_side [concat [ports_matching {credit0_*}] [ports_matching {sbuf0_*}] \
  [ports_matching {sbuf1_*}] [ports_matching {credit1_*}]] [dbu $die_width]

# West edge, top to bottom: the upper partitions' chains, the register port and test
# controls, then the lower partitions' and the top's own chains.
proc scan_bits {first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  return $names
}
set west [concat [scan_bits 0 159] [ports_matching {csr_*}] \
  [ports_matching {rst_n reg_rst_n test_mode scan_en}] [scan_bits 160 359]]
place_side [lreverse $west] 0

# Unplaced ports would fail later stages silently
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin"
  }
}

# Reserved M6 bands
# The partitions leave their bands open for the chip's buses, which cross each row from
# edge to edge, so the top blocks them across the whole die width, channels and margins
# too. t16 blocked them over the partitions only, and its own M6 straps ran through the
# channels at the bands' heights. They are the gaps in each partition's M6 obstruction.
set m6 [$tech findLayer M6]
set band_count 0
set band_spans {}
set die_width_dbu [[$block getDieArea] xMax]
foreach entry $partitions {
  set inst [lindex $entry 1]
  set spans {}
  foreach obstruction [$master getObstructions] {
    if {[$obstruction getTechLayer] eq $m6} {
      lappend spans [list [$obstruction yMin] [$obstruction yMax]]
    }
  }
  set spans [lsort -integer -index 0 $spans]
  set box [$inst getBBox]
  for {set i 1} {$i < [llength $spans]} {incr i} {
    set bottom [lindex $spans [expr {$i - 1}] 1]
    set top [lindex $spans $i 0]
    if {$top <= $bottom} continue
    if {[$inst getOrient] eq $upper_orientation} {
      set y0 [expr {[$box yMin] + $bottom}]
      set y1 [expr {[$box yMin] + $top}]
    } else {
      set y0 [expr {[$box yMax] - $top}]
      set y1 [expr {[$box yMax] - $bottom}]
    }
    if {[list $y0 $y1] ni $band_spans} {
      lappend band_spans [list $y0 $y1]
      odb::dbObstruction_create $block $m6 0 $y0 $die_width_dbu $y1
      incr band_count
    }
  }
}
puts "Reserved M6 bands blocked across the die: $band_count"

# Power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Keep-outs over the ports on the straps' layers
# pdngen does not treat a port's shape as an obstruction, so in t15 M5 straps ran over
# 149 tap and verdict pins on M5 and M6 straps over 203 side pins on M6. An obstruction
# on the port's layer, its shape grown by the clearance, stops the straps short of it
# while the grid is built; it is removed again after pdngen, so that routing can reach
# the pin.
set strap_layers {M5 M6 M7}
set pin_keepouts {}
set keepout [dbu $pin_grid_clearance]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getName] ni $strap_layers} continue
      lappend pin_keepouts [odb::dbObstruction_create $block $layer \
        [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
        [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
    }
  }
}
puts "Port keep-outs for the grid: [llength $pin_keepouts]"

define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap] {
  lassign $strap width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# The M8 and M9 pitch is the bump pitch over seven, so every bump has three straps
# of its own net under it. The lattice starts within one pitch of the south and west
# edges: started at half a bump pitch (t15), the mesh left the lower row's southern
# straps 20 um of M7 from the nearest M8 strap, and they read the top's worst drop.
set mesh_pitch [format %.3f [expr {$bump_pitch / 7.0}]]
set mesh_offset [expr {fmod($bump_pitch / 2.0 - $mesh_strap_width / 2.0, $mesh_pitch)}]
set mesh_spacing [expr {$mesh_pitch / 2.0 - $mesh_strap_width}]
foreach layer {M8 M9} {
  add_pdn_stripe -grid core -layer $layer -width $mesh_strap_width -spacing $mesh_spacing \
    -pitch $mesh_pitch -offset $mesh_offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cut pitches above M6 keep the via arrays within the deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $m7_m8_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

define_pdn_grid -name partitions -macro -cells $block_name -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
pdngen
foreach obstruction $pin_keepouts {
  odb::dbObstruction_destroy $obstruction
}
puts "Supply shapes cut back to the die: [clip_supply_to_die]"

# Bumps
# Each net has a bump every 50 um, VSS offset by half a pitch in both directions.
# A bump feeds the M9 straps of its net that run under its pad, at its centre.
set sources {}
foreach net {VDD VSS} shift {0.5 1.0} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
  set points {}
  for {set bump_x [expr {$bump_pitch * $shift}]} {$bump_x < $die_width} {set bump_x [expr {$bump_x + $bump_pitch}]} {
    for {set bump_y [expr {$bump_pitch * $shift}]} {$bump_y < $die_height} {set bump_y [expr {$bump_y + $bump_pitch}]} {
      foreach strap_x [lsort -real -unique $straps] {
        if {abs($strap_x - $bump_x) <= $bump_size / 2} {
          lappend points [format {["M9", %.3f, %.3f]} $strap_x $bump_y]
        }
      }
    }
  }
  if {![llength $points]} {
    error "no M9 strap of $net under any bump"
  }
  lappend sources "sources.$net = \[[join $points {, }]\]"
}
set handle [open $reports/power_sources.toml w]
puts $handle [join $sources \n]
close $handle

# Checks
# The grid itself is checked after placement, where check_power_grid also sees the
# cells on their rails. It takes about five minutes a net here.
check_supply_pins
check_pin_clearance {VDD VSS} $rail_layer $rail_stack_layer $pin_grid_clearance
check_rail_stacks {VDD VSS} $rail_layer $rail_stack_max_gap
read_constraints $::env(TOP_SDC)
report_design_area

write_db $build/2_floorplan.odb
