# mirror_partition synthesis, yosys -c

yosys -import
source $::env(PARTITION_SETTINGS)
set build $::env(PARTITION_BUILD)
set reports $build/reports
file mkdir $reports

# Libraries
set libraries [concat [cell_libraries SS] $macro_libraries]
foreach library $libraries {
  read_liberty -lib -overwrite $library
}
set liberty_args {}
foreach library [cell_libraries SS] {
  lappend liberty_args -liberty $library
}
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}

# Elaboration
read_slang --threads $thread_count --top $design_top -D SYNTHESIS --ignore-assertions {*}$::env(PARTITION_RTL)
hierarchy -check -top $design_top

# Generic synthesis
synth -top $design_top -flatten -noabc
opt_clean -purge
yosys rename -wire

# Flops
set flop_library [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_[lindex $threshold_flavours 0]VT_SS_nldm_*.lib] 0]
dfflibmap -liberty $flop_library {*}$dont_use_args
opt

# Logic
setundef -zero
set constraint_file $build/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_[lindex $threshold_flavours 0]"
puts $handle "set_load 3.898"
close $handle
abc -D $synthesis_period_ps -constr $constraint_file {*}$liberty_args {*}$dont_use_args \
  -script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
insbuf -buf BUFx2_ASAP7_75t_[lindex $threshold_flavours 0] A Y

# Reports
tee -o $reports/synth_check.txt check -assert -mapped
set stat_args $liberty_args
foreach library $macro_libraries {
  lappend stat_args -liberty $library
}
tee -o $reports/synth_stat.txt stat {*}$stat_args

proc count_cells {pattern} {
  set listing [string trim [tee -q -s result.string select -list {*}$pattern]]
  return [llength [split $listing "\n"]]
}
set instances [count_cells {t:*}]
set flops [count_cells {t:DFF* t:SDF* t:ASYNC_DFF*}]
set macros [count_cells {t:fakeram* t:fakeregfile*}]
set slvt [count_cells {t:*_ASAP7_75t_SL}]
set handle [open $reports/synth_cells.txt w]
puts $handle "instances $instances"
puts $handle "flops $flops"
puts $handle "macros $macros"
puts $handle "slvt_pct [format %.1f [expr {100.0 * $slvt / $instances}]]"
close $handle

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
