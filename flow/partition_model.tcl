# mirror_partition timing model at the corner that MODEL_CORNER names

# One corner in the session, since with several loaded every model gets the slow corner's
# clock-to-output.
set flow_dir [file dirname [file normalize [info script]]]
source $::env(PARTITION_SETTINGS)
source $flow_dir/partition_checks.tcl
source $flow_dir/partition_timing.tcl
set build $::env(PARTITION_BUILD)
set views $::env(PARTITION_VIEWS)
set name $::env(MODEL_CORNER)
set corner [string toupper $name]
set_thread_count $thread_count

source $platform_dir/liberty_suppressions.tcl
load_corners $corner
read_db $build/final.odb

# The model SDC has no driving cell on clk, because write_timing_model would add its delay to every arc.
read_constraints $::env(PARTITION_MODEL_SDC)
set_propagated_clock [all_clocks]
read_spef -corner $corner $build/final_$name.spef

source $flow_dir/model_ocv.tcl
write_model_with_ocv ${design_top}_$name $design_top $views/${design_top}_$name.lib $::env(PARTITION_SDC)
