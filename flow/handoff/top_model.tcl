# mirror_top timing model at the corner that HANDOFF_CORNER names

# One corner in the session, since with several loaded every model gets the slow corner's
# clock-to-output.
source $::env(TOP_SETTINGS)
set_thread_count $thread_count
set name [string tolower $::env(HANDOFF_CORNER)]
set corner [string toupper $name]
set output $::env(HANDOFF_OUTPUT)

# The partitions are macros here, timed by their own model of the same corner.
source $platform_dir/liberty_suppressions.tcl
foreach library [cell_libraries $corner] {
  read_liberty $library
}
read_liberty $::env(HANDOFF_BLOCK_LIB)
read_db $::env(HANDOFF_DB)

read_sdc $::env(HANDOFF_MODEL_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

file mkdir [file dirname $output]
source [file dirname [file dirname [file normalize [info script]]]]/model_ocv.tcl
write_model_with_ocv ${design_top}_$name $design_top $output.new $::env(HANDOFF_TOP_SDC)
file rename -force $output.new $output
