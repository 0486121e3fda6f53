# mirror_top clock net split, shared by the tree stage (cts.tcl) and the ECO (eco_clock.tcl)
#
# slow_clock_nets lists each clock net with an input pin over the target slew, as the loaded
# parasitics give it (the placement estimate at the tree stage, the routed extraction in the
# ECO). split_clock_nets cuts each such net's loads in two along the net's longer side and
# moves the half farther from the driver to a copy of the driver, fed from the driver's input
# and placed copy_reach of the way to that half's centre; a buffer with one load gets a
# repeater half way along its net. Both halves keep the driver's level of the tree. Nets
# driven by anything but a buffer or an inverter are left alone and listed.
# Returns the number of nets split, the nets left alone and the dont_touch objects made.

# Clock pins over the target, by the net that feeds them
proc slow_clock_nets {target} {
  set nets [dict create]
  set pins 0
  set worst 0.0
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin] || [get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $target * 1e12} continue
    incr pins
    set worst [expr {max($worst, $slew)}]
    set net [get_nets -of_objects $pin]
    if {$net eq ""} continue
    set name [get_full_name $net]
    if {![dict exists $nets $name] || [dict get $nets $name] < $slew} {
      dict set nets $name $slew
    }
  }
  return [list $pins $worst $nets]
}

proc split_clock_nets {block nets copy_reach} {
  set split 0
  set skipped {}
  set marked {}
  dict for {name slew} $nets {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      lappend skipped "$name (no cell drives it, [format %.1f $slew] ps)"
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        if {$input ne ""} {
          set input ""
          break
        }
        set input $iterm
      }
    }
    if {$input eq "" || ![string match {BUF*} [$master getName]] && ![string match {*INV*} [$master getName]]} {
      lappend skipped "$name (driven by [$master getName], [format %.1f $slew] ps)"
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
          lassign [[$iterm getInst] getLocation] x y
        }
        lappend loads [list $iterm $x $y]
      }
    }
    # A net with one load cannot be split: a buffer's copy goes half way along it as a repeater,
    # fed by the net itself (t17's second round: two balance-string nets of one load read 101.8
    # and 107.4 ps in shift). An inverter's copy would invert, so such a net is left alone.
    set repeater [expr {[llength $loads] == 1 && ![llength [$net getBTerms]] && [string match {BUF*} [$master getName]]}]
    if {!$repeater && ([llength $loads] < 2 || [llength [$net getBTerms]])} {
      lappend skipped "$name ([llength $loads] loads, [format %.1f $slew] ps)"
      continue
    }
    if {$repeater} {
      set moving $loads
      set reach 0.5
      set feed $net
    } else {
      set reach $copy_reach
      set feed [$input getNet]
      # Cut along the longer side, at the median, the half farther from the driver moving
      set xs [lmap load $loads {lindex $load 1}]
      set ys [lmap load $loads {lindex $load 2}]
      set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
      set loads [lsort -integer -index $axis $loads]
      set half [expr {[llength $loads] / 2}]
      set low [lrange $loads 0 [expr {$half - 1}]]
      set high [lrange $loads $half end]
      lassign [$inst getLocation] driver_x driver_y
      set driver_position [expr {$axis == 1 ? $driver_x : $driver_y}]
      set low_middle [lindex $low [expr {[llength $low] / 2}] $axis]
      set high_middle [lindex $high [expr {[llength $high] / 2}] $axis]
      set moving [expr {abs($high_middle - $driver_position) >= abs($low_middle - $driver_position) ? $high : $low}]
    }
    lassign [$inst getLocation] driver_x driver_y
    set sum_x 0
    set sum_y 0
    foreach load $moving {
      set sum_x [expr {$sum_x + [lindex $load 1]}]
      set sum_y [expr {$sum_y + [lindex $load 2]}]
    }
    # The copy stands part of the way from the driver to the moving half's centre: at the
    # centre its input lengthens the net above, at the driver its own net stays long.
    set centre_x [expr {$driver_x + $reach * ($sum_x / [llength $moving] - $driver_x)}]
    set centre_y [expr {$driver_y + $reach * ($sum_y / [llength $moving] - $driver_y)}]

    # The trunk's cells and nets are dont_touch (clock_trunk.tcl), which bars any connection
    # change: the mark is lifted for the split, from the loads that move too, and given to
    # the copy as well.
    set kept {}
    foreach object [concat [list $net $feed $inst] [lmap load $moving {[lindex $load 0] getInst}]] {
      if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend kept $object
      }
    }
    # A later split of the same driver, in another mode or round, takes the next free name.
    set copy_name "[$inst getName]_split"
    set net_name "${name}_split"
    for {set index 2} {[$block findInst $copy_name] ne "NULL" || [$block findNet $net_name] ne "NULL"} {incr index} {
      set copy_name "[$inst getName]_split$index"
      set net_name "${name}_split$index"
    }
    set copy [odb::dbInst_create $block $master $copy_name]
    if {$copy eq "NULL"} {
      error "clock split: cannot create $copy_name"
    }
    $copy setLocation [expr {int($centre_x)}] [expr {int($centre_y)}]
    $copy setPlacementStatus PLACED
    set copy_net [odb::dbNet_create $block $net_name]
    $copy_net setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
      $copy_net setNonDefaultRule [$net getNonDefaultRule]
    }
    [$copy findITerm [[$input getMTerm] getName]] connect $feed
    [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
    foreach load $moving {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    foreach object $kept {
      $object setDoNotTouch 1
    }
    if {[llength $kept]} {
      lappend marked $copy $copy_net
    }
    incr split
    puts [format "%s %s (%.1f ps, %d loads): %d loads to %s at (%.1f, %.1f) um" \
      [expr {$repeater ? "Repeater on" : "Split"}] $name $slew \
      [llength $loads] [llength $moving] $copy_name [expr {$centre_x / 1000.0}] [expr {$centre_y / 1000.0}]]
  }
  return [list $split $skipped $marked]
}
