source [file join [file dirname [info script]] session.tcl]
open_checkpoint 6_1_legalize

# Legalization moved flops after the stitch.
set chain_source $build_dir/scan_chains_stitch.tsv
set chain_record $build_dir/scan_chains.tsv
set nudge_rounds [expr {[info exists scan_nudge_rounds] ? $scan_nudge_rounds : 0}]
source [file join [file dirname [info script]] scan_rechain.tcl]

save_checkpoint 6_detail_place
write_def $build_dir/6_detail_place.def
