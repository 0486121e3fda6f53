# mirror_top fill, final database, netlist and GDS

source $::env(TOP_SETTINGS)
source [file dirname [info script]]/checks.tcl
set build $::env(TOP_BUILD)
set reports $build/reports
set_thread_count $thread_count

foreach library [cell_libraries SS] {
  read_liberty $library
}
read_liberty [partition_library SS]
# The routed database, or the ECO stage's with TOP_ECO=1 (flow/top.mk)
read_db $build/$::env(TOP_FINAL_INPUT)

# Each threshold flavour has its own implant layer, so each needs fillers of its own flavour.
set filler_cells {}
foreach flavour $threshold_flavours {
  lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supply_pins
# Databases floorplanned before the clip (t16) still carry the straps' 9 nm overhang.
puts "Supply shapes cut back to the die: [clip_supply_to_die]"

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat $filler_cells $tap_cell] $build/final.v

# GDS
# The standard cells come from the platform's GDS and the partitions from the partition's
# own stream-out, which must exist before the top can be merged.
if {![file exists $partition_gds]} {
  error "$partition_gds is missing, so final.odb, final.def and final.v are written and the GDS merge is stopped"
}
# KLayout reads relative LEF paths from the DEF's folder, so every path is absolute.
set lef_files [lmap path [concat [list $tech_lef] [cell_lefs] [list [partition_lef]]] {file normalize $path}]
set partition_gds [file normalize $partition_gds]
file delete $build/final.gds
exec klayout -zz -rd design=$design_top -rd def_file=$build/final.def -rd tech_file=$klayout_tech \
  -rd lef_files=[join $lef_files ,] -rd gds_files=[join [cell_gds_files] ,] \
  -rd block=$block_name -rd block_gds=$partition_gds -rd empty_cells=[join $macro_masters ,] \
  -rd out_file=$build/final.gds -r [file dirname [info script]]/gds.py >@ stdout 2>@ stderr
if {![file exists $build/final.gds]} {
  error "$build/final.gds was not written"
}
