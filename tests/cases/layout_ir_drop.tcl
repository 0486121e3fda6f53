# Bad case for shift_ir: the limits with a partition share of 0.05%

source [file join [file dirname [file normalize [info script]]] ../../scripts/layout_limits.tcl]
set ir_limit_pct(partition) 0.05
