# scan_small_top constraints for the chain-definition cases, modes func, shift and capture

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set scan_period 5000

if {$mode eq "func"} {
  create_clock -name clk -period 1000 [get_ports clk]
} else {
  foreach phase {0 1 2 3} {
    set rise [expr {$phase * $scan_period / 4}]
    create_clock -name scan_clk$phase -period $scan_period -waveform [list $rise [expr {$rise + $scan_period / 2}]] [get_ports scan_clk$phase]
  }
}

set_case_analysis [expr {$mode eq "func" ? 0 : 1}] [get_ports test_mode]
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
