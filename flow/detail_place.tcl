source [file join [file dirname [info script]] session.tcl]
open_checkpoint 5_scan_stitch
set_routing_layers -signal $signal_layers

# PORT BUFFERS AND DESIGN RULES
# repair_design also builds the buffer tree of scan_en, which reaches every scan
# flop and clock gate.
buffer_ports
estimate_parasitics -placement
repair_design

# LEGALIZE
detailed_placement
improve_placement
check_placement -verbose

save_checkpoint 6_detail_place
write_def $build_dir/6_detail_place.def
