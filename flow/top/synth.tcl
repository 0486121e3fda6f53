# mirror_top synthesis, yosys -c

yosys -import
source $::env(TOP_SETTINGS)
set build $::env(TOP_BUILD)
set reports $build/reports
file mkdir $reports

# Libraries
foreach library [cell_libraries SS] {
  read_liberty -lib -overwrite $library
}
foreach master $macro_masters {
  read_liberty -lib $platform_dir/lib/NLDM/$master.lib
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
# The partition is hardened, so only its ports are taken from its RTL.
read_slang --top $design_top --blackboxed-module $block_name -D SYNTHESIS --ignore-assertions {*}$::env(TOP_RTL)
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
puts $handle "set_driving_cell $buffer_cell"
puts $handle "set_load 3.898"
close $handle
abc -D $synthesis_period_ps -constr $constraint_file {*}$liberty_args {*}$dont_use_args \
  -script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
insbuf -buf $buffer_cell A Y

# Reports
tee -o $reports/synth_check.txt check -assert -mapped
tee -o $reports/synth_stat.txt stat {*}$liberty_args

proc count_cells {args} {
  set listing [string trim [tee -q -s result.string select -list {*}$args]]
  if {$listing eq ""} {
    return 0
  }
  return [llength [split $listing "\n"]]
}
set instances [count_cells t:*_ASAP7_75t_* t:$block_name]
set handle [open $reports/synth_cells.txt w]
puts $handle "instances $instances"
puts $handle "flops [count_cells t:DFF* t:SDF*]"
puts $handle "partitions [count_cells t:$block_name]"
puts $handle "slvt_pct [format %.1f [expr {100.0 * [count_cells t:*_ASAP7_75t_SL] / max(1, $instances)}]]"
close $handle

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
