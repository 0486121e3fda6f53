# Pin placement over the lanes and the spine

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

proc bus {name msb lsb} {
  set bits {}
  for {set bit $lsb} {$bit <= $msb} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc edge_span {inst side} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {($side eq "left" ? [$box xMin] : [$box xMax]) / double($dbu)}]
}

proc pin_region {edge from to} {
  return [format "%s:%.3f-%.3f" $edge $from $to]
}

set staging {}
foreach pattern $staging_paths {
  lappend staging [find_macro fakeram_256x128 $pattern]
}
lassign $staging stage0 stage1 stage2 stage3
set lane_a [list [edge_span $stage0 right] [edge_span $stage1 left]]
set lane_b [list [edge_span $stage2 right] [edge_span $stage3 left]]
set control [list [edge_span $stage1 right] [edge_span $stage2 left]]

proc halves {span} {
  lassign $span from to
  set middle [expr {($from + $to) / 2.0}]
  return [list [list $from $middle] [list $middle $to]]
}
lassign [halves $lane_a] lane_a_west lane_a_east
lassign [halves $lane_b] lane_b_west lane_b_east

# Data buses spread evenly over their span on M5 tracks, bit 0 first
proc place_bus {pins edge from to} {
  global pin_layer
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set y [expr {$edge eq "top" ? [$die yMax] / double($dbu) : [$die yMin] / double($dbu)}]
  set step [expr {($to - $from) / [llength $pins]}]
  set track_offset 0.012
  set track_pitch 0.048
  if {$step < 2 * $track_pitch} {
    error "pins: [llength $pins] pins do not fit between $from and $to um"
  }
  set index 0
  foreach pin $pins {
    set x [expr {$from + ($index + 0.5) * $step}]
    set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $pin -layer $pin_layer -location [list $x $y] -pin_size {0.024 0.4} -force_to_die_boundary
    incr index
  }
}

# Tap slices straight over their lanes
place_bus [bus tap_data 127 0] top {*}$lane_a_west
place_bus [bus tap_data 383 256] top {*}$lane_a_east
place_bus [bus tap_data 255 128] top {*}$lane_b_west
place_bus [bus tap_data 511 384] top {*}$lane_b_east

# Sideband and verdict over the control logic, verdict in the middle
lassign $control control_left control_right
set third [expr {($control_right - $control_left) / 3.0}]
set_io_pin_constraint -pin_names [concat tap_valid [bus tap_sideband 63 0]] \
  -region [pin_region top $control_left [expr {$control_left + $third}]] -group -order
set_io_pin_constraint -pin_names [concat verdict_valid verdict_good [bus verdict_tag 15 0]] \
  -region [pin_region top [expr {$die_middle - 4.0}] [expr {$die_middle + 4.0}]] -group -order

# Link slices straight under their lanes
place_bus [bus lnk_data 127 0] bottom {*}$lane_a
place_bus [bus lnk_data 255 128] bottom {*}$lane_b

# Clock in the middle of the spine edge, link control west of it, configuration and test east
place_pin -pin_name clk -layer $pin_layer -location [list $die_middle 0] -pin_size {0.024 0.4} -force_to_die_boundary
set link_control [concat lnk_req [bus lnk_req_queue 4 0] lnk_req_first lnk_req_last lnk_credit lnk_valid [bus lnk_bytes 6 0] lnk_bad]
set_io_pin_constraint -pin_names $link_control -region [pin_region bottom $control_left [expr {$die_middle - 2.0}]]
set configuration [concat cfg_valid cfg_write [bus cfg_addr 9 0] [bus cfg_wdata 31 0] cfg_done [bus cfg_rdata 31 0]]
set test [concat rst_n test_mode scan_en [bus scan_in 39 0] [bus scan_out 39 0]]
set_io_pin_constraint -pin_names [concat $configuration $test] -region [pin_region bottom [expr {$die_middle + 2.0}] $control_right]

place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance 2 -min_distance_in_tracks
