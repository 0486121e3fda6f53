# mirror_partition abstract LEF for the top

source $::env(TOP_SETTINGS)
set_thread_count $thread_count
set output [block_lef]
file mkdir [file dirname $output]
read_db $::env(BLOCK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {[$block getName] ne $block_name} {
  error "$::env(BLOCK_ODB) holds [$block getName], not $block_name"
}

# Reserved M6 bands
# They stay open in the abstract for the chip's buses. The partition marks them with
# M6 routing obstructions, and without those they show as gaps of several pitches in
# its M6 supply straps.
set m6 [$tech findLayer M6]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6} {
    lappend bands [list [$box yMin] [$box yMax]]
  }
}
if {![llength $bands]} {
  set spans {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m6} {
          lappend spans [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  set spans [lsort -integer -index 0 [lsort -unique $spans]]
  if {[llength $spans] < 2} {
    error "no M6 supply straps found in $::env(BLOCK_ODB)"
  }
  set steps {}
  for {set i 1} {$i < [llength $spans]} {incr i} {
    lappend steps [expr {[lindex $spans $i 0] - [lindex $spans [expr {$i - 1}] 0]}]
  }
  set pitch [lindex [lsort -integer $steps] [expr {[llength $steps] / 2}]]
  set top_of_previous [lindex $spans 0 1]
  foreach span [lrange $spans 1 end] {
    lassign $span bottom top
    if {$bottom - $top_of_previous > 2 * $pitch} {
      lappend bands [list $top_of_previous $bottom]
    }
    set top_of_previous [expr {max($top_of_previous, $top)}]
  }
}
set bands [lsort -integer -index 0 $bands]
puts "Reserved M6 bands (nm): $bands"

# Abstract
write_abstract_lef -bloat_occupied_layers $output.raw

# Obstructions
# Every layer from M1 to M6 is blocked over the whole partition, whether or not the
# placed database uses it yet, because the routed partition will.
set unit [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
proc micron {value} {
  return [format %.3f [expr {double($value) / $::unit}]]
}
set x0 [micron [$die xMin]]
set x1 [micron [$die xMax]]
set obstruction "  OBS\n"
foreach layer {M1 M2 M3 M4 M5} {
  append obstruction "    LAYER $layer ;\n      RECT $x0 [micron [$die yMin]] $x1 [micron [$die yMax]] ;\n"
}
append obstruction "    LAYER M6 ;\n"
set bottom [$die yMin]
foreach band $bands {
  append obstruction "      RECT $x0 [micron $bottom] $x1 [micron [lindex $band 0]] ;\n"
  set bottom [lindex $band 1]
}
append obstruction "      RECT $x0 [micron $bottom] $x1 [micron [$die yMax]] ;\n  END\n"

set handle [open $output.raw]
set text [read $handle]
close $handle
if {![regsub "  OBS\n.*?  END\n(END $block_name)" $text "$obstruction\\1" text]} {
  error "no OBS section in the abstract of $block_name"
}
set handle [open $output w]
puts -nonewline $handle $text
close $handle
file delete $output.raw
