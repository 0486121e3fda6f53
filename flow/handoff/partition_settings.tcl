# mirror_partition settings for the hand-off sessions

source [file join [file dirname [file normalize [info script]]] .. partition_settings.tcl]

# The views are written beside other jobs on a shared machine, so every session
# gets the thread count that the hand-off make fragment passes.
set thread_count $::env(HANDOFF_THREADS)
