# Constraints of one mode, as the timer reads them on the final layout

set check_name handoff_sdc
source [file join [file dirname [file normalize [info script]]] .. .. scripts layout_common.tcl]
set level [setting HANDOFF_LEVEL]
set mode [setting HANDOFF_MODE]
set database [input_file HANDOFF_DB]
set spef [input_file HANDOFF_SPEF]
set output [setting HANDOFF_OUTPUT]
set_thread_count [setting HANDOFF_THREADS]

# The port budgets take the register nearest the mean clock arrival as reference pin,
# so the SDC is read with the layout's parasitics, at the slow corner.
read_views $level SS
read_db $database
read_spef $spef
read_mode $level $mode

file mkdir [file dirname $output]
write_sdc -no_timestamp $output.new
file rename -force $output.new $output
puts "$check_name: $level $mode written to $output"
