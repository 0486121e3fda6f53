# Checks that stop the top flow

# Constraints
# OpenSTA only warns about a name that matches nothing, so the log of read_sdc is
# searched and any such warning is an error.
proc read_constraints {path} {
  utl::teeStringBegin
  set failed [catch {read_sdc $path} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "reading $path failed: $message"
  }
  set misses [regexp -all -line -inline {^\[WARNING STA-\d+\] .*(not found|no valid objects).*$} $log]
  if {[llength $misses]} {
    error "$path names objects that do not exist:\n[join $misses \n]"
  }
}

# An endpoint that no path reaches at all (scan_out before the partition has scan
# chains, whose model then gives those pins no arc) is listed as a warning. Every
# endpoint that some path reaches without a constraint fails.
proc check_constrained {report} {
  utl::teeStringBegin
  check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set log [utl::teeStringEnd]
  if {![regexp -line {^Warning: .*} $log line]} {
    return
  }
  sta::redirect_file_begin $report
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  sta::redirect_file_end
  if {![regexp -line {unconstrained endpoints?\.$} $line] || [regexp -all -line {^Warning: } $log] > 1} {
    error "check_setup: $line, listed in $report"
  }
  set handle [open $report]
  set endpoints [regexp -all -line -inline {^  \S+$} [read $handle]]
  close $handle
  set unreached {}
  foreach endpoint $endpoints {
    set name [string trim $endpoint]
    set objects [get_ports -quiet $name]
    if {![llength $objects]} {
      set objects [get_pins $name]
    }
    sta::redirect_string_begin
    report_checks -to $objects -unconstrained -format end
    set paths [sta::redirect_string_end]
    if {![string match "*No paths found*" $paths]} {
      error "$name is an unconstrained endpoint, all listed in $report"
    }
    lappend unreached $name
  }
  utl::warn FLW 1 "[llength $unreached] endpoints are reached by no path, first [lindex $unreached 0]"
}

# Macros
# Every partition is inside the die, on the origin grid, in an allowed orientation,
# fixed, and overlaps nothing. Channels to the east neighbour must lie between the
# clearance and the channel limit.
proc check_macros {grid orientations clearance channel_limit} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set grid_dbu [expr {round($grid * $unit)}]
  set boxes {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni $orientations} {
      lappend faults "$name has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend faults "$name lies outside the die"
    }
    if {[$box xMin] % $grid_dbu != 0} {
      lappend faults "$name is off the $grid um origin grid at x [expr {double([$box xMin]) / $unit}]"
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {![llength $boxes]} {
    lappend faults "no partition is placed"
  }
  set channels {}
  foreach first $boxes {
    lassign $first name x0 y0 x1 y1
    set nearest {}
    foreach second $boxes {
      lassign $second other u0 v0 u1 v1
      if {$other eq $name} continue
      if {$u0 < $x1 && $x0 < $u1 && $v0 < $y1 && $y0 < $v1} {
        lappend faults "$name overlaps $other"
      }
      if {$v0 < $y1 && $y0 < $v1 && $u0 >= $x1} {
        if {$nearest eq "" || $u0 - $x1 < $nearest} {
          set nearest [expr {$u0 - $x1}]
        }
      }
    }
    if {$nearest eq ""} continue
    set width [expr {double($nearest) / $unit}]
    if {$width < $clearance || $width > $channel_limit} {
      lappend faults "channel of $width um east of $name"
    }
    lappend channels $width
  }
  if {[llength $faults]} {
    error "illegal macro placement:\n[join $faults \n]"
  }
  return $channels
}

# Supplies
# Every supply pin of every instance must be on a net of its kind.
proc check_supply_pins {} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      } elseif {[$net getSigType] ne $type} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "[llength $faults] supply pins unconnected, first: [lrange $faults 0 9]"
  }
}

# Ports against the grid
# A grid shape on a port's layer must keep the clearance from the port's shape, and no
# port may lie under a strap of the layer whose via stacks go down to the rails, on a
# layer that those stacks pass through. In t15 the first VSS strap on M5 took its
# stack to the M2 rails through the west edge's M4 pins: 430 shorts that the router
# did not see. A stack is assumed wherever the strap runs.
proc check_pin_clearance {nets rail_layer stack_layer clearance} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu_um [$tech getDbUnitsPerMicron]
  set gap [expr {round($clearance * $dbu_um)}]
  set rail_level [[$tech findLayer $rail_layer] getRoutingLevel]
  set stack_level [[$tech findLayer $stack_layer] getRoutingLevel]
  set bucket [expr {5 * $dbu_um}]
  # Port shapes
  set pins {}
  set pin_levels {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        lappend pins [list [$bterm getName] $level [[$box getTechLayer] getName] \
          [expr {[$box xMin] - $gap}] [expr {[$box yMin] - $gap}] [expr {[$box xMax] + $gap}] [expr {[$box yMax] + $gap}]]
        dict set pin_levels $level 1
      }
    }
  }
  if {![llength $pins]} {
    error "check_pin_clearance: no port shapes"
  }
  # Grid shapes that can meet a port, in buckets of 5 um
  set grid [dict create]
  set count 0
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "check_pin_clearance: no net $name"
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set level [[$box getTechLayer] getRoutingLevel]
        if {![dict exists $pin_levels $level] && $level != $stack_level} continue
        set shape [list $name $level [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        incr count
        for {set bx [expr {[$box xMin] / $bucket}]} {$bx <= [$box xMax] / $bucket} {incr bx} {
          for {set by [expr {[$box yMin] / $bucket}]} {$by <= [$box yMax] / $bucket} {incr by} {
            dict lappend grid $bx,$by $shape
          }
        }
      }
    }
  }
  if {!$count} {
    error "check_pin_clearance: no grid shapes of [join $nets {, }] on the ports' layers"
  }
  set faults {}
  foreach pin $pins {
    lassign $pin port level layer x0 y0 x1 y1
    set under [expr {$level > $rail_level && $level < $stack_level}]
    set seen {}
    for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
      for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
        if {![dict exists $grid $bx,$by]} continue
        foreach shape [dict get $grid $bx,$by] {
          lassign $shape net shape_level shape_layer sx0 sy0 sx1 sy1
          if {$shape_level != $level && !($under && $shape_level == $stack_level)} continue
          if {$sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0 && $shape ni $seen} {
            lappend seen $shape
            lappend faults "$port on $layer against $net on $shape_layer at\
              [format {(%.3f, %.3f)} [expr {double($sx0) / $dbu_um}] [expr {double($y0 + $gap) / $dbu_um}]] um"
          }
        }
      }
    }
  }
  set ::pin_clearance_faults $faults
  if {[llength $faults]} {
    error "[llength $faults] ports too close to the grid, first: [join [lrange $faults 0 4] {; }]"
  }
  puts "Pin clearance: [llength $pins] port shapes clear of $count grid shapes by $clearance um"
}

# Via stacks along every row's rails
# Each rail of each row must reach the straps by a via from the rail layer at least once
# in every max_gap um of its length, counted from both ends of the row. check_power_grid
# passes a rail that is fed only along itself from far away: in t16g the rows on the die's
# south and north edges lacked a stack wherever a tap port stood in a strap's column (the
# strap stops short of the port's keep-out), 49 of 182 columns, and the top's worst VSS
# drop (1.879%) lay on such a row.
# Routing level of a via's bottom layer
proc via_bottom_level {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [[$via getBottomLayer] getRoutingLevel]
}

proc check_rail_stacks {nets rail_layer max_gap} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu_um [$tech getDbUnitsPerMicron]
  set limit [expr {round($max_gap * $dbu_um)}]
  set rail_level [[$tech findLayer $rail_layer] getRoutingLevel]
  # Vias whose bottom layer is the rail layer, by net and rail centre line
  set stacks [dict create]
  set count 0
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "check_rail_stacks: no net $name"
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] || [via_bottom_level $box] != $rail_level} continue
        dict lappend stacks $name,[expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]
        incr count
      }
    }
  }
  if {!$count} {
    error "check_rail_stacks: no via on $rail_layer for [join $nets {, }]"
  }
  # Each row's two rails, on its bottom and top edges, with the net of each rail read from
  # the rail shapes themselves
  set rails [dict create]
  foreach name $nets {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getRoutingLevel] != $rail_level} continue
        dict set rails [expr {([$box yMin] + [$box yMax]) / 2}] $name
      }
    }
  }
  set faults {}
  set rows 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    incr rows
    foreach y [list [$box yMin] [$box yMax]] {
      if {![dict exists $rails $y]} {
        lappend faults "[$row getName] has no rail at [format %.3f [expr {double($y) / $dbu_um}]]"
        continue
      }
      set name [dict get $rails $y]
      set xs {}
      if {[dict exists $stacks $name,$y]} {
        foreach x [dict get $stacks $name,$y] {
          if {$x >= [$box xMin] && $x <= [$box xMax]} {
            lappend xs $x
          }
        }
      }
      set previous [$box xMin]
      foreach x [concat [lsort -integer $xs] [$box xMax]] {
        if {$x - $previous > $limit} {
          lappend faults [format "%s %s rail at %.3f um: %.3f um without a stack from x %.3f" [$row getName] \
            $name [expr {double($y) / $dbu_um}] [expr {double($x - $previous) / $dbu_um}] [expr {double($previous) / $dbu_um}]]
          break
        }
        set previous $x
      }
    }
  }
  set ::rail_stack_faults $faults
  if {[llength $faults]} {
    error "[llength $faults] rails with a stretch over $max_gap um without a via stack, first: [join [lrange $faults 0 4] {; }]"
  }
  puts "Rail stacks: every rail of $rows rows reaches a strap within $max_gap um ($count vias on $rail_layer)"
}

# check_power_grid stops with an error on a floating shape or instance.
proc check_grid {nets} {
  foreach net $nets {
    check_power_grid -net $net
  }
}

# Nets that cannot take a buffer
# A tap or verdict port stands right over its partition pin, where there are no rows,
# so repair must leave its net alone. Its hold is met by the clock arrival at the
# partition instead.
proc keep_partition_port_nets {} {
  set kept 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} continue
    set cells 0
    set pins 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        incr pins
      } else {
        incr cells
      }
    }
    if {$pins && !$cells} {
      $net setDoNotTouch 1
      incr kept
    }
  }
  return $kept
}

# repair_design leaves a net under case analysis alone, yet test_mode and its inverted
# copies reach every clock mux and mux copy along the spine (3.8 ns of slew at TT on a
# trial of the trunk), so the analysis on the static inputs is lifted while it runs.
proc repair_design_static_too {} {
  set static_ports {}
  foreach port [all_inputs] {
    set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
    if {$value in {0 1}} {
      lappend static_ports $port $value
      unset_case_analysis $port
    }
  }
  repair_design -max_wire_length $::max_wire_length
  foreach {port value} $static_ports {
    set_case_analysis $value $port
  }
}

# pdngen runs the vertical M9 mesh straps and their pin shapes 9 nm past the die's
# north and south edges (t16: 275 straps and both supply pins), so the GDS was larger
# than the abstract. Every supply shape is cut back to the die.
proc clip_supply_to_die {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set clipped 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        if {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]} continue
        odb::dbSBox_create $swire [$box getTechLayer] [expr {max([$box xMin], [$die xMin])}] \
          [expr {max([$box yMin], [$die yMin])}] [expr {min([$box xMax], [$die xMax])}] \
          [expr {min([$box yMax], [$die yMax])}] [$box getWireShapeType] [$box getDirection]
        odb::dbSBox_destroy $box
        incr clipped
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]} continue
          odb::dbBox_create $bpin [$box getTechLayer] [expr {max([$box xMin], [$die xMin])}] \
            [expr {max([$box yMin], [$die yMin])}] [expr {min([$box xMax], [$die xMax])}] \
            [expr {min([$box yMax], [$die yMax])}]
          odb::dbBox_destroy $box
          incr clipped
        }
      }
    }
  }
  return $clipped
}
