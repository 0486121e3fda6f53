# Bad case for shift_hold: the limits asking for a whole nanosecond of hold slack

source [file join [file dirname [file normalize [info script]]] ../../scripts/layout_limits.tcl]
set shift_hold_limit_ps 1000
