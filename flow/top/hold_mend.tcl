# Hold mend after repair, sourced by global_route.tcl and eco_repair.tcl

# Endpoints that hold repair leaves under its margin (RSZ-0064: credit0_addr into credit_addr at
# the merge end on the trunk trial, -54.7 ps at FF) get a delay cell ahead of their pin, in up to
# two rounds of 100 (or rounds of count), as long as setup keeps 100 ps at SS. The repair buffers
# at the driver and so weighs the driver's worst setup path: t17's ECO stopped at -27.7 ps on
# scan inputs whose driving register also feeds functional paths near their setup margin, while
# the scan input itself has hundreds of ps of setup. A cell ahead of the pin delays that pin
# alone. With estimate empty the parasitics are left as read (the ECO's SPEF), and the new
# nets, short and unrouted, are timed without wire. prefix names the new cells and nets, which
# must differ from an earlier session's.
proc mend_hold {margin cell estimate {rounds 2} {count 100} {prefix hold_mend}} {
  set mended 0
  for {set round 0} {$round < $rounds} {incr round} {
    # The endpoints are read before any other search, which frees the path ends.
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -scenes FF -group_path_count $count \
        -endpoint_path_count 1 -slack_max $margin] {
      lappend endpoints [get_property $path endpoint]
    }
    set pins {}
    foreach pin $endpoints {
      if {[get_property $pin is_port]} continue
      set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -scenes SS] 0] slack]
      if {$setup ne "" && $setup > 100.0} {
        lappend pins $pin
      }
    }
    if {![llength $pins]} break
    foreach pin $pins {
      insert_buffer -load_pins [list [get_full_name $pin]] -buffer_cell $cell \
        -buffer_name ${prefix}_$mended -net_name ${prefix}_net_$mended
      incr mended
    }
    if {$estimate ne ""} {
      estimate_parasitics $estimate
    }
  }
  return $mended
}
