# Bad case for check_cells: the partition with every second LVT or RVT cell swapped to its SLVT twin
# Usage: CASE_DB=final.odb CASE_OUT=slvt.odb openroad -no_init -exit tests/cases/layout_slvt.tcl

read_db $::env(CASE_DB)
set db [ord::get_db]
set swapped 0
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> base]} continue
  if {[incr count] % 2} continue
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr swapped
}
puts "layout_slvt: $swapped cells swapped to SLVT"
write_db $::env(CASE_OUT)
