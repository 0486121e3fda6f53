# mirror_partition timing model at one corner

source $::env(TOP_SETTINGS)
set_thread_count $thread_count
set corner $::env(TOP_CORNER)
set output [block_library $corner]
file mkdir [file dirname $output]

# One corner in this session, since with several loaded every model gets the slow
# corner's clock-to-output.
read_db $::env(BLOCK_ODB)
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  error "$::env(BLOCK_ODB) has $unplaced unplaced instances, so its timing would be meaningless"
}
foreach library [cell_libraries $corner] {
  read_liberty $library
}

# The fakeram views are typical only and serve every corner
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      read_liberty $platform_dir/lib/NLDM/[$master getName].lib
    }
  }
}
source $platform_dir/setRC.tcl
read_sdc $::env(BLOCK_SDC)

# Parasitics
estimate_parasitics -placement

# A built tree shows as a clock net with few sinks; only then is the clock propagated.
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
if {[llength [$clock_net getITerms]] < 64} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${block_name}_$corner -cell_name $block_name $output
