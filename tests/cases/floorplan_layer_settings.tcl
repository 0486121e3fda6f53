# Bad case for check_floorplan: the flow's settings with routing allowed up to M7

source [file join [file dirname [file normalize [info script]]] ../../flow/partition_settings.tcl]
set max_routing_layer M7
