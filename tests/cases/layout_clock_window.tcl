# Bad case for check_clock_tree: the limits with a window of 5 ps around the mean arrival

source [file join [file dirname [file normalize [info script]]] ../../scripts/layout_limits.tcl]
set arrival_window_ps 5
