# scan_small constraints for the chain-definition cases, modes func, shift and capture

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

create_clock -name clk -period [expr {$mode eq "func" ? 1000 : 5000}] [get_ports clk]

set_case_analysis [expr {$mode eq "func" ? 0 : 1}] [get_ports test_mode]
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
