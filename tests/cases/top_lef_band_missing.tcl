# Bad case of flow/handoff/top_lef.tcl: the top's final database with the reserved M6 band
# obstructions over the upper row of partitions removed, so that no band lies over them.
# Usage: HANDOFF_DB=final.odb HANDOFF_BAD_DB=bad.odb openroad -exit tests/cases/top_lef_band_missing.tcl
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6 && [$box yMin] > $middle} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
puts "top_lef_band_missing: $removed M6 band obstructions removed above y = $middle"
write_db $::env(HANDOFF_BAD_DB)
