# mirror_partition fill, final database, netlist, parasitics and GDS

set flow_dir [file dirname [file normalize [info script]]]
source $::env(PARTITION_SETTINGS)
source $flow_dir/partition_checks.tcl
source $flow_dir/partition_timing.tcl
set build $::env(PARTITION_BUILD)
set reports $build/reports
set_thread_count $thread_count

# Views and constraints
source $platform_dir/liberty_suppressions.tcl
load_corners $timing_corners
read_db $build/route.odb
set ::clock_tree_built 1
read_constraints $::env(PARTITION_SDC)
foreach corner $timing_corners {
  read_spef -corner $corner $build/route.spef
}

# Hold margin by threshold swap
# A few hold paths come out of the router below the margin, and a new buffer would need
# another detailed route. Their LVT data-path cells are swapped to RVT, which has the same
# footprint and pins, so no wire moves. A path's pins include the clock network up to
# an input's reference pin, and the tree's buffers stay as built: in p11 the swap slowed
# seven of them, the root among them.
set block [ord::get_db_block]
set swapped {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max $hold_margin_ps] {
  foreach pin [[$path_end path] pins] {
    set name [get_full_name $pin]
    set slash [string last / $name]
    if {$slash < 0} continue
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL" || [$inst getName] in $swapped} continue
    set clock_cell 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock_cell 1
      }
    }
    if {$clock_cell} continue
    set master [$inst getMaster]
    if {![regexp {^(.*)_ASAP7_75t_L$} [$master getName] -> base] || [regexp {^(SDF|DFF|ICG|TIE)} $base]} continue
    set slower [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
    if {$slower eq "NULL"} continue
    $inst swapMaster $slower
    lappend swapped [$inst getName]
  }
}
puts "final: [llength $swapped] cells swapped from LVT to RVT for hold"

# Slew by threshold swap
# The route stage repairs slew to Liberty's limit on its estimate, and a net can come out
# of extraction a picosecond over it (p12: one BUFx2 driving 23 inputs, 320.7 ps against
# 320). The driver of each such net is swapped to SLVT, which has the same footprint.
set slew_report $reports/final_slew_violators.txt
report_check_types -max_slew -violators > $slew_report
set handle [open $slew_report]
set slew_swapped {}
foreach line [split [read $handle] \n] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
  set slash [string last / $pin_name]
  if {$slash < 0} {
    set term [$block findBTerm $pin_name]
    set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
  } else {
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]}]
  }
  if {$net eq "NULL"} {
    error "final: slew violator $pin_name is on no net"
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[$driver getName] in [concat $swapped $slew_swapped] || [$net getSigType] eq "CLOCK"} continue
    if {![regexp {^(.*)_ASAP7_75t_[LR]$} [[$driver getMaster] getName] -> base]} continue
    set faster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$faster eq "NULL"} continue
    $driver swapMaster $faster
    lappend slew_swapped [$driver getName]
  }
}
close $handle
puts "final: [llength $slew_swapped] net drivers swapped to SLVT for slew: $slew_swapped"

# Fill every free site, so that every row is continuous for the wells
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies

# Final views
# extract_parasitics drops the router's patches, so the database and DEF go first.
write_db $build/final.odb
write_def $build/final.def
set physical_cells [concat $filler_cells $tap_cell]
write_verilog -remove_cells $physical_cells $build/final.v

# Parasitics
# ASAP7 has one set of extraction rules, so every corner gets the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
set spef $build/final_[string tolower [lindex $view_corners 0]].spef
write_spef $spef
foreach corner [lrange $view_corners 1 end] {
  file copy -force $spef $build/final_[string tolower $corner].spef
}
foreach corner $timing_corners {
  read_spef -corner $corner $build/final_[string tolower $corner].spef
}
stage_summary final $timing_corners

# GDS
# The LEF files are given with full paths, because the platform's .lyt names them
# relative to the DEF's folder and a GDS streamed from elsewhere would lose its vias.
set lef_files [concat [list $tech_lef] [cell_lefs] $macro_lefs]
exec klayout -zz -rd design=$design_top -rd def_file=$build/final.def -rd tech_file=$klayout_tech \
  -rd lef_files=[join $lef_files ,] -rd gds_files=[join [cell_gds_files] ,] -rd empty_cells=[join $macro_masters ,] \
  -rd out_file=$build/final.gds -r $flow_dir/partition_gds.py >@ stdout 2>@ stderr
if {![file exists $build/final.gds]} {
  error "final: $build/final.gds was not written"
}
