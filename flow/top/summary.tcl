# Stage figures of mirror_top

# Latency of every register's clock pin, the partitions left out, taken at each corner
# by the same measure that places the port budgets.
proc clock_figures {handle} {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {clock pins} $all {
    set times {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend times $corner $time
      }
    }
    dict for {corner values} $times {
      set low [expr {[tcl::mathfunc::min {*}$values] * 1e12}]
      set high [expr {[tcl::mathfunc::max {*}$values] * 1e12}]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values] * 1e12}]
      set corner_name [string tolower [lindex [split $corner] 0]]
      puts $handle "clock_${clock}_${corner_name}_latency_ps [format {%.1f %.1f %.1f} $low $mean $high]"
      puts $handle "clock_${clock}_${corner_name}_skew_ps [format %.1f [expr {$high - $low}]]"
    }
  }
}

# The latency walk takes many minutes with the four scan clocks, so the test modes skip it.
proc stage_summary {path {clocks 1}} {
  set setup_corner SS
  set hold_corner FF
  set block [ord::get_db_block]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]

  set handle [open $path w]
  puts $handle "worst_slack_ps [format %.1f [worst_slack -max -corner $setup_corner]]"
  puts $handle "total_negative_slack_ps [format %.1f [total_negative_slack -max -corner $setup_corner]]"
  puts $handle "hold_worst_slack_ps [format %.1f [worst_slack -min -corner $hold_corner]]"
  puts $handle "hold_total_negative_slack_ps [format %.1f [total_negative_slack -min -corner $hold_corner]]"
  puts $handle "standard_cells $cells"
  puts $handle "cell_area_um2 [format %.0f $cell_area]"
  puts $handle "utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]]"
  if {$clocks} {
    clock_figures $handle
  }
  close $handle
}
