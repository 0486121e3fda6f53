# Hold between scan phases at the top, one mode and corner a session
# Usage: CHECK_DB=final.odb CHECK_SPEF=top.spef CHECK_BLOCK_VIEWS=views CHECK_MODE=shift|capture
#        CHECK_CORNER=SS|FF CHECK_REPORT=out.txt openroad -no_init -exit scripts/shift_hold.tcl

set check_name shift_hold
source [file join [file dirname [info script]] layout_common.tcl]
set mode [setting CHECK_MODE]
set corner [setting CHECK_CORNER]
if {$mode ni {shift capture}} {
  error "$check_name: cannot run, CHECK_MODE is $mode, not shift or capture"
}
set_thread_count $threads

read_views top $corner
read_db [input_file CHECK_DB]
read_spef [input_file CHECK_SPEF]
read_mode top $mode
set missing [unannotated_drivers]
if {[llength $missing]} {
  error "$check_name: cannot run, [llength $missing] driver pins have no parasitics, first [lindex $missing 0]"
}

# Boundary of a path, from its end registers
proc side {pin} {
  set name [get_full_name $pin]
  if {[string match u_partition* $name]} {
    return partition
  }
  if {[string match u_link_slice* $name]} {
    return slice
  }
  if {[get_ports -quiet $name] ne ""} {
    return port
  }
  return merge
}

# Worst hold of every ordered pair of scan clocks
# A pair with no path between its clocks has no row.
set clocks {scan_clk0 scan_clk1 scan_clk2 scan_clk3}
say "mode $mode corner $corner"
say [format "%-10s %-10s %9s %9s  %-20s %s" launch capture slack_ps missed boundary "worst path"]
set pairs 0
foreach launch $clocks {
  foreach capture $clocks {
    # A new search frees the path ends of the last one, so the worst path is read first.
    set worst [lindex [find_timing_paths -path_delay min -from [get_clocks $launch] -to [get_clocks $capture]] 0]
    if {$worst eq ""} continue
    incr pairs
    set start [get_full_name [get_property $worst startpoint]]
    set end [get_full_name [get_property $worst endpoint]]
    set start_side [side [get_property $worst startpoint]]
    set end_side [side [get_property $worst endpoint]]
    set slack [get_property $worst slack]
    set missed [llength [find_timing_paths -path_delay min -from [get_clocks $launch] -to [get_clocks $capture] \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max $shift_hold_limit_ps]]
    set line [format "%-10s %-10s %9s %9d  %-20s %s to %s" $launch $capture [ps $slack] $missed \
      "$start_side to $end_side" $start $end]
    if {$slack < $shift_hold_limit_ps} {
      fail "$line, under [ps $shift_hold_limit_ps] ps"
    } else {
      say $line
    }
  }
}
if {!$pairs} {
  fail "no timed path between any two scan clocks in $mode at $corner"
}
finish
