# Bad case for flat_timing: the limits asking for a whole period of setup slack

source [file join [file dirname [file normalize [info script]]] ../../scripts/layout_limits.tcl]
set flat_slack_limit_ps 1000
