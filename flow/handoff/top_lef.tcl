# mirror_top abstract for chip integration

source $::env(TOP_SETTINGS)
set_thread_count $thread_count
set output $::env(HANDOFF_OUTPUT)
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
if {[$block getName] ne $design_top} {
  error "top_lef: $::env(HANDOFF_DB) holds [$block getName], not $design_top"
}

# Reserved M6 bands
# The floorplan marks the bands over each partition with M6 obstructions. They stay
# open in the abstract, as they do in the partition's own.
set m6 [$tech findLayer M6]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6} {
    lappend bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
# The floorplan blocks each band across the whole die (t17 on), so there is one obstruction a
# band height, not one a partition: every partition must lie under at least one band.
set partitions 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $block_name} continue
  incr partitions
  set box [$inst getBBox]
  set covered 0
  foreach band $bands {
    lassign $band x0 y0 x1 y1
    if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
      incr covered
    }
  }
  if {!$covered} {
    error "top_lef: no reserved M6 band over [$inst getName] in $::env(HANDOFF_DB)"
  }
}
if {!$partitions} {
  error "top_lef: no $block_name in $::env(HANDOFF_DB)"
}
puts "top_lef: [llength $bands] reserved M6 bands over $partitions partitions"

# A supply strap of the top inside a band would close it for the chip.
set crossing 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m6} continue
      foreach band $bands {
        lassign $band x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
          incr crossing
        }
      }
    }
  }
}
if {$crossing} {
  error "top_lef: $crossing M6 supply shapes lie inside the reserved bands"
}

write_abstract_lef -bloat_occupied_layers $output.raw

# M6 obstruction
# The die less the bands, cut into horizontal slabs at every band edge. Each band opens
# wherever the floorplan blocks it, which is the whole die width.
proc micron {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}
set edges [list [$die yMin] [$die yMax]]
foreach band $bands {
  lappend edges [lindex $band 1] [lindex $band 3]
}
set edges [lsort -integer -unique $edges]
set rectangles ""
for {set i 1} {$i < [llength $edges]} {incr i} {
  set low [lindex $edges [expr {$i - 1}]]
  set high [lindex $edges $i]
  set openings {}
  foreach band $bands {
    lassign $band x0 y0 x1 y1
    if {$y0 <= $low && $y1 >= $high} {
      lappend openings [list $x0 $x1]
    }
  }
  set left [$die xMin]
  foreach opening [lsort -integer -index 0 $openings] {
    lassign $opening x0 x1
    if {$x0 > $left} {
      append rectangles "      RECT [micron $left] [micron $low] [micron $x0] [micron $high] ;\n"
    }
    set left [expr {max($left, $x1)}]
  }
  if {$left < [$die xMax]} {
    append rectangles "      RECT [micron $left] [micron $low] [micron [$die xMax]] [micron $high] ;\n"
  }
}

set handle [open $output.raw]
set text [read $handle]
close $handle
if {![regexp -indices "\n  OBS\n.*?\n  END\nEND $design_top\n" $text section]} {
  error "top_lef: no OBS section in the abstract of $design_top"
}
set obstruction [string range $text {*}$section]
if {![regsub "\n    LAYER M6 ;\n( +RECT\[^\n\]*\n)+" $obstruction "\n    LAYER M6 ;\n$rectangles" obstruction]} {
  error "top_lef: the abstract of $design_top has no M6 obstruction to open"
}
set text [string replace $text {*}$section $obstruction]
set handle [open $output.new w]
puts -nonewline $handle $text
close $handle
file rename -force $output.new $output
file delete $output.raw
