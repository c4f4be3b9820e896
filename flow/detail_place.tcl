source [file join [file dirname [info script]] session.tcl]
open_checkpoint 5_scan_stitch
set_routing_layers -signal $signal_layers

# PORT BUFFERS AND DESIGN RULES
# repair_design also builds the buffer tree of scan_en, which reaches every scan
# flop and clock gate.
buffer_ports
if {$level eq "ldr_top"} {
    source [file join [file dirname [info script]] top_lane_ports.tcl]
    source [file join [file dirname [info script]] top_ready_gates.tcl]
}
if {$level eq "ldr_tile"} { source [file join [file dirname [info script]] tile_lane_delays.tcl] }
estimate_parasitics -placement
repair_design

# LEGALIZE
detailed_placement
improve_placement
check_placement -verbose

save_checkpoint 6_1_legalize
