# Procedures that the routed-database repair (eco_repair.tcl, eco_route.tcl) shares

# Each signal net's pins: instance, pin, master, place and orientation, and the ports.
# A net whose signature differs from the routed database's lost its wires' meaning.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "port [$bterm getName]"
  }
  return [lsort $pins]
}

proc signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    lappend nets $net
  }
  return $nets
}

proc write_net_signature {path} {
  set handle [open $path w]
  set count 0
  foreach net [signal_nets [ord::get_db_block]] {
    puts $handle [list [$net getName] [net_signature $net]]
    incr count
  }
  close $handle
  puts "Net signature of $count nets written to $path"
}

proc read_net_signature {path} {
  set signature [dict create]
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    dict set signature [lindex $line 0] [lindex $line 1]
  }
  close $handle
  if {![dict size $signature]} {
    error "$path holds no net"
  }
  return $signature
}

proc cell_masters {block} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Placed cells that were there before the repair with the same master are locked.
proc lock_unchanged_cells {block masters} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "Locked [llength $locked] unchanged cells"
  return $locked
}

proc unlock_cells {cells} {
  foreach inst $cells {
    $inst setPlacementStatus PLACED
  }
}

proc changed_net_names {path} {
  set before [read_net_signature $path]
  set names {}
  foreach net [signal_nets [ord::get_db_block]] {
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
      lappend names $name
    }
  }
  return $names
}

# Instances that the repair added, resized or moved, from the pins that the signature lists.
# A pin reads "instance/pin master {x y} orient"; names keep their backslashes, so the
# line is cut as a string, not as a list.
proc changed_instance_names {path} {
  set before [dict create]
  dict for {name pins} [read_net_signature $path] {
    foreach pin $pins {
      if {[string match "port *" $pin]} continue
      set space [string first " " $pin]
      set terminal [string range $pin 0 [expr {$space - 1}]]
      set instance [string range $terminal 0 [expr {[string last / $terminal] - 1}]]
      dict set before $instance [string range $pin [expr {$space + 1}] end]
    }
  }
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    # Taps and other cells without a signal pin are in no net's signature.
    set signal 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {!$signal} continue
    set name [$inst getName]
    set now "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
      lappend names $name
    }
  }
  return $names
}

# Cells in the channels between a partition and the die's north or south edge, where that
# channel is narrower than the limit (um). From t17's route on these channels are full: 1,053
# buffers on the tap-0 inputs in the 5.1 um over partition 0.
proc edge_channel_cells {block limit} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set reach [expr {round($limit * $dbu)}]
  set regions {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$die yMax] - [$box yMax] < $reach} {
      lappend regions [list [$box xMin] [$box yMax] [$box xMax] [$die yMax]]
    }
    if {[$box yMin] - [$die yMin] < $reach} {
      lappend regions [list [$box xMin] [$die yMin] [$box xMax] [$box yMin]]
    }
  }
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$inst getPlacementStatus] ni {PLACED LOCKED}} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach region $regions {
      lassign $region x1 y1 x2 y2
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        lappend cells $inst
        break
      }
    }
  }
  return $cells
}

# Nets whose every load is a cell left as routed (edge_channel_cells) or a partition pin can
# take no repair, yet repair_timing -hold still picks such a net and stops the session on it
# (RSZ-3009, "insertBufferBeforeLoads: no loads specified"; t19's first repair on the port
# net verdict6_tag[11], whose input buffer stands in the channel over partition 6). These nets
# are marked don't-touch for the session, and the list is returned so that it can be cleared.
proc keep_nets_of_kept_loads {block} {
  set kept {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial] || [$net isDoNotTouch]} continue
    set loads 0
    set open 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      if {![$inst isDoNotTouch] && ![[$inst getMaster] isBlock]} {
        set open 1
        break
      }
    }
    if {$loads && !$open} {
      $net setDoNotTouch 1
      lappend kept $net
    }
  }
  return $kept
}

# The partition pins on the nets that keep_nets_of_kept_loads returned, as pin names
proc kept_partition_pins {nets} {
  set pins {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}
