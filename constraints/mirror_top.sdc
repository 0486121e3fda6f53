# mirror_top constraints in ps and fF, modes func, shift and capture

if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift capture}} {
  error "mirror_top.sdc: unknown mode $mode"
}

set core_period 1000
set register_period 10000
set scan_period 5000
set scan_clocks {scan_clk0 scan_clk1 scan_clk2 scan_clk3}

# Scan phase of each partition
set partition_phase {0 1 2 3 2 3 0 1}

# Clocks
if {$mode eq "func"} {
  create_clock -name clk -period $core_period [get_ports clk]
  create_clock -name reg_clk -period $register_period [get_ports reg_clk]
} else {
  foreach clock $scan_clocks {
    set rise [expr {[lsearch $scan_clocks $clock] * $scan_period / 4}]
    create_clock -name $clock -period $scan_period -waveform [list $rise [expr {$rise + $scan_period / 2}]] [get_ports $clock]
  }
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Test controls
# test_mode is static and steers every clock mux and reset bypass, scan_en is held
# for the whole mode, so both are constants in timing.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
} else {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# Ports of each partition's tap and scan chains
proc partition_ports {partition} {
  set names [list tap${partition}_valid tap${partition}_data* tap${partition}_sideband* \
    verdict${partition}_valid verdict${partition}_tag* verdict${partition}_good]
  return [get_ports $names]
}
proc scan_ports {direction first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names scan_${direction}\[$bit\]
  }
  return [get_ports $names]
}

# First register of a top chain, behind the buffers at its scan_in port
proc chain_first_register {bit} {
  set net [get_nets -quiet scan_in\[$bit\]]
  for {set level 0} {$level < 8 && $net ne ""} {incr level} {
    set next ""
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input"} continue
      set cell [get_cells -of_objects $pin]
      if {![string match BUF* [get_property $cell ref_name]]} {
        return [get_full_name $cell]
      }
      set next [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
    set net $next
  }
  return ""
}

set buffer_inputs [get_ports {credit0_* credit1_*}]
set buffer_outputs [get_ports {sbuf0_* sbuf1_*}]
set register_inputs [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set register_outputs [get_ports {csr_ack csr_rdata*}]

if {$mode eq "func"} {

  # Tap and verdict from the pipes
  set core_reference [at_mean_arrival clk]
  for {set partition 0} {$partition < 8} {incr partition} {
    set_input_delay {*}$core_reference -max 450 [partition_ports $partition]
    set_input_delay {*}$core_reference -min 0 [partition_ports $partition]
  }

  # Shared-buffer write ports and credits
  set_input_delay {*}$core_reference -max 500 $buffer_inputs
  set_input_delay {*}$core_reference -min 0 $buffer_inputs
  set_output_delay {*}$core_reference -max 550 $buffer_outputs
  set_output_delay {*}$core_reference -min 0 $buffer_outputs

  # Register port
  set register_reference [at_mean_arrival reg_clk]
  set register_budget [expr {0.4 * $register_period}]
  set_input_delay {*}$register_reference -max $register_budget $register_inputs
  set_input_delay {*}$register_reference -min 0 $register_inputs
  set_output_delay {*}$register_reference -max $register_budget $register_outputs
  set_output_delay {*}$register_reference -min 0 $register_outputs

  # Scan ports
  # The chip's test controller holds every scan_in at 0 while test_mode is 0 (interface.rst,
  # Test modes), so in functional mode the chains' first registers see a constant on SI.
  set_case_analysis 0 [scan_ports in 0 359]
  # scan_out is the chain's last flop gated by scan_en, so it is a constant 0 here as well.
  # Its delays stay for the ports' load and transition.
  set_output_delay {*}$core_reference -max 50 [scan_ports out 0 359]
  set_output_delay {*}$core_reference -min 0 [scan_ports out 0 359]
  # A partition's gate sits behind its timing model, which keeps the clock-to-scan_out
  # arc whatever scan_en is, so the top cannot see that constant. Setup to the partitions'
  # scan outputs is false here and their hold check stays. The shift simulation checks
  # that every scan_out bit of the final netlists is 0 while scan_en is 0.
  set_false_path -setup -to [scan_ports out 0 319]

  # Crossings between clk and reg_clk
  # The register port hands over through two-flop synchronizers, and its address and
  # data are held until the acknowledge. One core period keeps the request and the
  # words that it qualifies within a cycle of each other, and hold has no meaning there.
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

  # Resets
  # Both resets enter two-flop synchronizers, here and in every partition and link slice.
  # Each is bounded by one period of its clock from the pin to every first stage, with the
  # capture clock's latency counted, so every synchronizer samples a reset at the first or
  # second edge after it reaches the pin, and the reset acts two to three cycles after it
  # reaches the pin. A reset is asserted asynchronously, so there is no hold relation to the
  # outside clock.
  set_input_delay 0 -clock clk [get_ports rst_n]
  set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]
  set_max_delay $core_period -from [get_ports rst_n]
  set_max_delay $register_period -from [get_ports reg_rst_n]
  set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

} else {

  # Functional ports on the tester
  # Each partition's tap and verdict are timed on its own phase, the rest of the top
  # runs on phase 0. As the functional budgets do, the tester's times count from each
  # scan clock's mean arrival at the registers once the tree is built: counted from the
  # clock's edge at its pin (t15), every input reached its registers 0.5 to 0.9 ns early
  # for hold and sign-off read the budgets 0.6 ns short.
  set tester_budget [expr {0.4 * $scan_period}]
  foreach clock {scan_clk0 scan_clk1 scan_clk2 scan_clk3} {
    set tester_reference($clock) [at_mean_arrival $clock]
  }
  for {set partition 0} {$partition < 8} {incr partition} {
    set clock scan_clk[lindex $partition_phase $partition]
    set_input_delay {*}$tester_reference($clock) -max $tester_budget [partition_ports $partition]
    set_input_delay {*}$tester_reference($clock) -min 0 [partition_ports $partition]
  }
  set top_inputs [concat $buffer_inputs $register_inputs]
  set top_outputs [concat $buffer_outputs $register_outputs]
  set_input_delay {*}$tester_reference(scan_clk0) -max $tester_budget $top_inputs
  set_input_delay {*}$tester_reference(scan_clk0) -min 0 $top_inputs
  set_output_delay {*}$tester_reference(scan_clk0) -max $tester_budget $top_outputs
  set_output_delay {*}$tester_reference(scan_clk0) -min 0 $top_outputs

  # Scan chains
  # Bits 40p+39 to 40p belong to partition p and shift on its phase.
  for {set partition 0} {$partition < 8} {incr partition} {
    set clock scan_clk[lindex $partition_phase $partition]
    set first [expr {40 * $partition}]
    set last [expr {$first + 39}]
    set_input_delay {*}$tester_reference($clock) -max $tester_budget [scan_ports in $first $last]
    set_input_delay {*}$tester_reference($clock) -min 0 [scan_ports in $first $last]
    set_output_delay {*}$tester_reference($clock) -max $tester_budget [scan_ports out $first $last]
    set_output_delay {*}$tester_reference($clock) -min 0 [scan_ports out $first $last]
  }
  # The top's own chains stay within one clock group each: a link slice's chain shifts on
  # its partition's phase, the merge logic's and the register port's on phase 0. Which
  # bit a group's chains take is decided at stitching, so each port's phase is read from
  # the flop that the chain starts or ends on. Before stitching the ports are open and
  # take phase 0.
  for {set bit 320} {$bit < 360} {incr bit} {
    set phase 0
    if {[regexp {^u_link_slice(\d)\.} [chain_first_register $bit] -> partition]} {
      set phase [lindex $partition_phase $partition]
    }
    set clock scan_clk$phase
    set_input_delay {*}$tester_reference($clock) -max $tester_budget [scan_ports in $bit $bit]
    set_input_delay {*}$tester_reference($clock) -min 0 [scan_ports in $bit $bit]
    set_output_delay {*}$tester_reference($clock) -max $tester_budget [scan_ports out $bit $bit]
    set_output_delay {*}$tester_reference($clock) -min 0 [scan_ports out $bit $bit]
  }

  # Resets
  set_input_delay 0 -clock scan_clk0 [get_ports {rst_n reg_rst_n}]
  # With test_mode set the resets bypass their synchronizers and reach registers on all
  # four phases, which the tester holds steady around every capture. Half a scan
  # period bounds the spread, and hold against one phase would be meaningless.
  set_max_delay [expr {$scan_period / 2}] -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
  set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
}
