# Stage checks that stop the mirror_partition flow

# A get_* that matches nothing is only a warning in OpenSTA, so we read the SDC
# into a string and stop on any of those warnings.
proc read_constraints {sdc} {
  utl::redirectStringBegin
  set failed [catch {read_sdc $sdc} message]
  set output [utl::redirectStringEnd]
  puts -nonewline $output
  if {$failed} {
    error "constraints: $message"
  }
  set unmatched [regexp -all -line -inline {^.*(STA-\d+).* not found.*$} $output]
  if {[llength $unmatched]} {
    error "constraints: an object in $sdc matches nothing"
  }
}

proc check_constraints {} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set output [utl::redirectStringEnd]
  puts -nonewline $output
  if {[regexp -line {^Warning|^Error|\[WARNING|\[ERROR} $output]} {
    error "constraints: check_setup found unconstrained or unclocked logic"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macros: $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macros: $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      error "macros: $name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name other_box
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros: $name overlaps $other_name"
      }
    }
    lappend boxes [list $name $box]
  }
}

# Every supply pin of every instance must be on VDD or VSS after global_connect.
proc check_supplies {} {
  set block [ord::get_db_block]
  set expected 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![info exists supply_pins($master)]} {
      set supply_pins($master) 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
          incr supply_pins($master)
        }
      }
    }
    incr expected $supply_pins($master)
  }
  set connected 0
  foreach net {VDD VSS} {
    incr connected [llength [[$block findNet $net] getITerms]]
  }
  if {$connected != $expected} {
    error "supplies: [expr {$expected - $connected}] supply pins are not on VDD or VSS"
  }
  foreach net {VDD VSS} {
    utl::redirectStringBegin
    set failed [catch {check_power_grid -net $net} message]
    set output [utl::redirectStringEnd]
    puts -nonewline $output
    if {$failed || [regexp {\[WARNING PSM|\[ERROR PSM} $output]} {
      error "supplies: $net fails the grid check $message"
    }
  }
}
