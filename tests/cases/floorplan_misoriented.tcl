# Bad case for check_floorplan: the placed design with staging macro S1 flipped to MY, written as DEF
# Usage: CASE_DB=place.odb CASE_DEF=misoriented.def CHECK_SETTINGS=flow/partition_settings.tcl openroad -no_init -exit tests/cases/floorplan_misoriented.tcl

source $::env(CHECK_SETTINGS)
read_db $::env(CASE_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [string match [lindex $staging_paths 1] [$inst getName]]} {
    set left [[$inst getBBox] xMin]
    set bottom [[$inst getBBox] yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setLocation $left $bottom
    $inst setPlacementStatus FIRM
  }
}
write_def $::env(CASE_DEF)
