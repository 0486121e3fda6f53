# mirror_partition constraints (ps, fF), modes func, shift and capture

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::partition_mode]} {
  set mode $::partition_mode
}
if {$mode ni {func shift capture}} {
  error "mirror_partition.sdc: unknown mode $mode"
}

# Clock
set period [expr {$mode eq "func" ? 1000 : 5000}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The fakeram views are typical only, so they get twice the derate of the standard cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34 */fakeram7_64x28 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34 */fakeram7_64x28 */fakeregfile_64x64}]

# Test controls
# test_mode is static in every mode. Here it only bypasses the reset synchronizer.
set_case_analysis [expr {$mode eq "func" ? 0 : 1}] [get_ports test_mode]

# The flow leaves scan_en free so that the shift paths into SI get their hold repair. scan_en itself
# only switches at shift rate, so there its own paths get five functional cycles.
if {[info exists ::partition_flow] && $::partition_flow} {
  set_multicycle_path -setup 5 -from [get_ports scan_en]
  set_multicycle_path -hold 4 -from [get_ports scan_en]
} else {
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# Port electrical environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Tap and verdict, outward edge
set tap_inputs [get_ports {tap_valid tap_data[*] tap_sideband[*] verdict_valid verdict_tag[*] verdict_good}]
set_input_delay {*}$outside -max 550 $tap_inputs
set_input_delay {*}$outside -min 0 $tap_inputs

# Link, configuration, reset and scan enable, spine edge
set spine_inputs [get_ports {lnk_credit cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] rst_n scan_en}]
set_input_delay {*}$outside -max 400 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

set spine_outputs [get_ports {lnk_req lnk_req_queue[*] lnk_req_first lnk_req_last lnk_valid lnk_data[*] lnk_bytes[*] lnk_bad cfg_done cfg_rdata[*]}]
set_output_delay {*}$outside -max 400 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# Scan chains
# At shift rate the chains get 40% of the period each way. In func the stitched chain ends are
# still real paths, so they get the spine budget.
set scan_budget [expr {$mode eq "func" ? 400 : 2000}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Reset
# In func, rst_n reaches only the first stage of the reset synchronizer. It keeps the spine's input
# budget and is bounded by one period with the capture clock's latency counted, the same bound as a
# clocked input, so that the top's bound of one period from its pin holds through the timing model.
# It is asserted asynchronously, so it has no hold check. The test modes bypass the synchronizer, and
# there the tester drives rst_n on the clock with the same budget.
if {$mode eq "func"} {
  set_max_delay $period -from [get_ports rst_n]
  set_false_path -hold -from [get_ports rst_n]
}
