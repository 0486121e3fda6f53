# Insertion delay, skew and clock slew of one level, one corner and mode
# Usage: CHECK_LEVEL=partition|top CHECK_DB=final.odb CHECK_SPEF=level.spef CHECK_CORNER=SS|TT|FF CHECK_MODE=func|shift
#        [CHECK_BLOCK_VIEWS=dir CHECK_PARTITION_CLOCK=partition report] openroad -no_init -exit scripts/check_clock_tree.tcl

set check_name check_clock_tree
source [file join [file dirname [info script]] layout_common.tcl]
set level [setting CHECK_LEVEL]
set database [input_file CHECK_DB]
set spef [input_file CHECK_SPEF]
set corner [setting CHECK_CORNER]
set mode [setting CHECK_MODE]
set_thread_count $threads

read_views $level $corner
read_db $database
if {[[ord::get_db_block] getName] ne [design_of $level]} {
  error "$check_name: cannot run, $database holds [[ord::get_db_block] getName], not [design_of $level]"
}
read_spef $spef
read_mode $level $mode
say "$check_name: [design_of $level] in $mode at $corner, $database with $spef"

set blocks {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend blocks [$master getName]
    }
  }
}

# Parasitics and tree
# A clock net without parasitics, or a clock net that still drives its thousands of
# registers directly, would give figures that mean nothing.
set clock_pins {}
set widest 0
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} continue
  lappend clock_pins $pin
  if {[get_property $pin direction] eq "output"} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && $net ne "NULL"} {
      set widest [expr {max($widest, [llength [get_pins -quiet -of_objects $net -filter "direction == input"]])}]
    }
  }
}
set unannotated {}
foreach pin [unannotated_drivers] {
  if {[sta::is_clock $pin]} {
    lappend unannotated [get_full_name $pin]
  }
}
if {[llength $unannotated]} {
  error "$check_name: cannot run, [llength $unannotated] clock nets have no parasitics in $spef: [lrange $unannotated 0 4]"
}
if {$widest > $clock_fanout_limit} {
  error "$check_name: cannot run, a clock net of $database drives $widest pins, so it has no tree"
}

# Partition registers seen from the top
# Their arrival is the top's arrival at the partition's clock pin plus the partition's
# own mean insertion delay at this corner.
if {$level eq "top"} {
  set partition_report [input_file CHECK_PARTITION_CLOCK]
  set handle [open $partition_report]
  set text [read $handle]
  close $handle
  if {![regexp -line "^mean_arrival_ps clk $corner (\\S+)$" $text -> partition_insertion]} {
    error "$check_name: cannot run, $partition_report gives no mean arrival of clk at $corner"
  }
  say "partition insertion delay at $corner: [ps $partition_insertion] ps"
}

proc arrival {pin edge_time} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  return [expr {($early + $late) / 2.0 - $edge_time}]
}

# Arrivals by clock
say ""
say [format "%-10s %-6s %9s %9s %9s %9s %9s %11s" clock corner registers min_ps max_ps mean_ps skew_ps offset_ps]
set outliers {}
set summaries {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set edge_time [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set flops {}
  set macros {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    set time [arrival $pin $edge_time]
    if {$cell in $blocks} {
      lappend macros [list [get_full_name $pin] $cell $time]
    } else {
      lappend flops [list [get_full_name $pin] $time]
    }
  }
  if {![llength $flops]} {
    fail "$name reaches no register in $mode"
    continue
  }
  set times [lmap entry $flops {lindex $entry 1}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set offset [expr {max($high - $mean, $mean - $low)}]
  say [format "%-10s %-6s %9d %9.1f %9.1f %9.1f %9.1f %11.1f" $name $corner [llength $times] $low $high $mean [expr {$high - $low}] $offset]
  lappend summaries "mean_arrival_ps $name $corner [ps $mean]"
  foreach entry $flops {
    lassign $entry pin time
    if {abs($time - $mean) > $arrival_window_ps} {
      lappend outliers "$pin at [ps $time] ps"
    }
  }

  # Macros and partitions against the registers' mean
  foreach entry $macros {
    lassign $entry pin cell time
    if {$cell eq "mirror_partition"} {
      set inside [expr {$time + $partition_insertion}]
      say [format "  %-48s pin %7.1f ps, its registers %7.1f ps, %+7.1f ps from the mean" $pin $time $inside [expr {$inside - $mean}]]
      if {abs($inside - $mean) > $arrival_window_ps} {
        lappend outliers "registers behind $pin at [ps $inside] ps"
      }
    } else {
      say [format "  %-48s %7.1f ps, %+7.1f ps from the mean" $pin $time [expr {$time - $mean}]]
    }
  }
}
if {[llength $outliers]} {
  fail "[llength $outliers] clock pins lie more than $arrival_window_ps ps from their clock's mean arrival: [lrange $outliers 0 4]"
} else {
  pass "every register within $arrival_window_ps ps of its clock's mean arrival"
}

# Clock slew
set slews {}
foreach pin $clock_pins {
  lappend slews [list [get_full_name $pin] [get_property $pin slew_max]]
}
set slews [lsort -real -decreasing -index 1 $slews]
set register_slew 0.0
foreach pin [all_registers -clock_pins] {
  set register_slew [expr {max($register_slew, [get_property $pin slew_max])}]
}
say [format "worst slew at a register clock pin %.1f ps" $register_slew]
set over [lsearch -all -inline -exact -not [lmap entry $slews {expr {[lindex $entry 1] > $clock_slew_limit_ps}}] 0]
set worst [lindex $slews 0]
set summary [format "worst clock slew %.1f ps at %s, %d of %d clock pins over %d ps" [lindex $worst 1] [lindex $worst 0] [llength $over] [llength $slews] $clock_slew_limit_ps]
if {$corner ne $clock_slew_corner} {
  say "$check_name: report $summary (limit applies at $clock_slew_corner)"
} elseif {[llength $over]} {
  fail "$summary: [lmap entry [lrange $slews 0 4] {format {%s %.1f ps} {*}$entry}]"
} else {
  pass $summary
}

say ""
foreach line $summaries {
  say $line
}
finish
