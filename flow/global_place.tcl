source [file join [file dirname [info script]] session.tcl]
open_checkpoint 3_scan_swap

set_routing_layers -signal $signal_layers
global_placement -timing_driven -density $place_density

save_checkpoint 4_global_place
