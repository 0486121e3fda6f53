# Macro placement from the data flow

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: [llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Staging pairs, pin edges facing their lanes
set staging {}
foreach pattern $staging_paths {
  lappend staging [find_macro fakeram_256x128 $pattern]
}
lassign [macro_size [lindex $staging 0]] stage_width stage_height
set row_bottom [expr {$core_bottom + ($core_top - $core_bottom - $stage_height) / 2.0}]
set stage_x [list \
  $core_left \
  [expr {$core_left + $stage_width + $lane_width}] \
  [expr {$core_right - 2 * $stage_width - $lane_width}] \
  [expr {$core_right - $stage_width}]]
foreach inst $staging x $stage_x orientation $staging_orientations {
  put_macro $inst $x $row_bottom $orientation
}

# Control macros between the pairs, pin edges facing the centre
set channel [expr {2 * $macro_halo}]
set left_column [expr {[lindex $stage_x 1] + $stage_width + $channel}]
set right_column [expr {[lindex $stage_x 2] - $channel}]

set link [find_macro fakeram7_256x34 $link_path]
lassign [macro_size $link] link_width link_height
put_macro $link $left_column [expr {$row_bottom + $stage_height - $link_height}] MY

set sampler0 [find_macro fakeregfile_64x64 [lindex $sampler_paths 0]]
set sampler1 [find_macro fakeregfile_64x64 [lindex $sampler_paths 1]]
lassign [macro_size $sampler0] sampler_width sampler_height
put_macro $sampler0 $left_column $row_bottom MY
put_macro $sampler1 [expr {$right_column - $sampler_width}] $row_bottom R0

set session0 [find_macro fakeram7_64x28 [lindex $session_paths 0]]
set session1 [find_macro fakeram7_64x28 [lindex $session_paths 1]]
lassign [macro_size $session0] session_width session_height
set session_y [expr {$row_bottom + $sampler_height + ($stage_height - $link_height - $sampler_height - $session_height) / 2.0}]
put_macro $session0 $left_column $session_y MY
put_macro $session1 [expr {$right_column - $session_width}] $session_y R0
