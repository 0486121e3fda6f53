# Timing of mirror_top flat, with all eight partitions from their own netlist and parasitics
# Usage: CHECK_CORNER=SS|FF CHECK_TOP_NETLIST=top.v CHECK_TOP_SPEF=top.spef CHECK_PARTITION_NETLIST=partition.v
#        CHECK_PARTITION_SPEF=partition.spef CHECK_REPORT=summary.txt sta -no_init -threads 3 -exit scripts/flat_timing.tcl

set check_name flat_timing
source [file join [file dirname [info script]] layout_common.tcl]
set corner [setting CHECK_CORNER]
set top_netlist [input_file CHECK_TOP_NETLIST]
set top_spef [input_file CHECK_TOP_SPEF]
set partition_netlist [input_file CHECK_PARTITION_NETLIST]
set partition_spef [input_file CHECK_PARTITION_SPEF]
if {$corner eq $flat_setup_corner} {
  set side max
  set check setup
} elseif {$corner eq $flat_hold_corner} {
  set side min
  set check hold
} else {
  error "$check_name: cannot run, $corner is neither the setup corner $flat_setup_corner nor the hold corner $flat_hold_corner"
}
set reports [file dirname [setting CHECK_REPORT]]
file mkdir $reports
set start [clock seconds]

# Netlists
read_views partition $corner
read_verilog $partition_netlist
read_verilog $top_netlist
link_design mirror_top
set copies [get_cells -quiet u_partition*]
if {[llength $copies] != [llength $partition_phases]} {
  error "$check_name: cannot run, [llength $copies] partition instances in $top_netlist"
}
foreach inst $copies {
  if {[get_property $inst ref_name] ne "mirror_partition" || ![llength [get_cells -quiet [get_full_name $inst]/*]]} {
    error "$check_name: cannot run, [get_full_name $inst] is not linked to the netlist of mirror_partition"
  }
}

# Parasitics
read_spef $top_spef
foreach inst $copies {
  read_spef -path [get_full_name $inst] $partition_spef
}
set loaded [expr {[clock seconds] - $start}]

# Constraints
# In plain sta the SDC's mean clock arrival also counts the SRAMs' clock pins, which
# openroad leaves out. Their 72 pins among about 94,000 registers move it by far less
# than a picosecond.
read_mode top func

# The top's SDC leaves the partitions' SRAMs alone. Their views are typical only, so
# they get the same doubled derate as in the partition's own SDC.
set memories [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34 */fakeram7_64x28 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories
set constrained [expr {[clock seconds] - $start}]

set unannotated [unannotated_drivers]
if {[llength $unannotated]} {
  error "$check_name: cannot run, [llength $unannotated] driven nets have no parasitics: [lmap pin [lrange $unannotated 0 4] {get_full_name $pin}]"
}

# Paths
report_checks -path_delay $side -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/${check}_$corner.txt
set worst [worst_slack -$side]
set total [total_negative_slack -$side]

# Violating endpoints by partition copy
set violations [dict create]
if {$worst < 0} {
  sta::redirect_string_begin
  report_checks -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -format end -slack_max 0
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {![regexp {^(\S+) .*\(VIOLATED\)$} $line -> endpoint]} continue
    set owner [expr {[regexp {^(u_partition\d+)[./]} $endpoint -> copy] ? $copy : "top"}]
    dict incr violations $owner
  }
}
set elapsed [expr {[clock seconds] - $start}]

say "$check_name: mirror_top flat at $corner, [llength [get_cells -hierarchical *]] instances"
say "read in $loaded s, constrained after $constrained s, done after $elapsed s"
say [format "$check %s wns_ps %.1f tns_ps %.1f violating_endpoints %d" $corner $worst $total [sta::endpoint_violation_count $side]]
foreach owner [lsort -dictionary [dict keys $violations]] {
  say "  [dict get $violations $owner] violating endpoints in $owner"
}
if {$worst < $flat_slack_limit_ps} {
  fail [format "$check slack %.1f ps at %s, TNS %.1f ps, paths in %s" $worst $corner $total $reports/${check}_$corner.txt]
} else {
  pass [format "$check slack %.1f ps at %s" $worst $corner]
}
finish
