# Overflow in a global route's congestion report (sourced by global_route.tcl; plain Tcl, so that
# tclsh runs it on the cases in tests/cases as well)

# Overflow left after the last global route, read from its congestion report: every marker
# is one gcell over capacity, with its figures on a line headed 'comment:' (the installed
# OpenROAD) or 'congestion information:' (earlier releases). A line that does not parse stops
# the stage. The figure goes to global_route_overflow.txt, which check-top-global-route
# judges, since with TOP_ROUTE_ALLOW_CONGESTION=1 (make's default) the stage goes on past it.
proc write_overflow {report path} {
  if {![file exists $report]} {
    error "no congestion report $report after the global route"
  }
  set handle [open $report]
  set lines [split [read $handle] \n]
  close $handle
  set markers 0
  set overflow 0
  set worst 0
  set box {}
  foreach line $lines {
    set line [string trim $line]
    if {[string match "violation type:*" $line]} {
      incr markers
    } elseif {[string match "congestion information:*" $line] || [string match "comment:*" $line]} {
      if {![regexp {capacity:(\d+) usage:(\d+) (?:overflow|congestion):(-?\d+)$} $line -> capacity usage excess]} {
        error "unparsed line in $report: $line"
      }
      incr overflow $excess
      set worst [expr {max($worst, $excess)}]
    } elseif {[string match "bbox =*" $line]} {
      if {![regexp {^bbox = \( *([-\d.]+), *([-\d.]+) *\) - \( *([-\d.]+), *([-\d.]+) *\)} $line -> x0 y0 x1 y1]} {
        error "unparsed line in $report: $line"
      }
      if {![llength $box]} {
        set box [list $x0 $y0 $x1 $y1]
      } else {
        set box [list [expr {min([lindex $box 0], $x0)}] [expr {min([lindex $box 1], $y0)}] \
          [expr {max([lindex $box 2], $x1)}] [expr {max([lindex $box 3], $y1)}]]
      }
    } elseif {$line ne "" && ![string match "srcs:*" $line]} {
      error "unparsed line in $report: $line"
    }
  }
  set handle [open $path w]
  puts $handle "global_route_overflow $overflow"
  puts $handle "global_route_overflow_gcells $markers"
  puts $handle "global_route_overflow_worst $worst"
  puts $handle "global_route_overflow_box [expr {[llength $box] ? $box : {none}}]"
  close $handle
  puts "Overflow after the global route: $overflow over capacity in $markers gcells, worst $worst, within $box"
}

# tclsh flow/top/overflow.tcl REPORT OUT writes OUT from REPORT
if {[info exists ::argv0] && [file tail $::argv0] eq "overflow.tcl"} {
  write_overflow [lindex $::argv 0] [lindex $::argv 1]
}
