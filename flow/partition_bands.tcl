# Reserved M6 bands over the staging macros

set block [ord::get_db_block]
set die [$block getDieArea]
set m6 [[ord::get_db_tech] findLayer M6]
foreach band [reserved_bands $block] {
  lassign $band low high
  odb::dbObstruction_create $block $m6 [$die xMin] $low [$die xMax] $high
}
