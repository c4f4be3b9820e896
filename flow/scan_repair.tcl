source [file join [file dirname [info script]] session.tcl]
open_checkpoint 6_1_legalize

# Legalization moved flops after the stitch. The placed order is also kept apart,
# since a later stage may order the chains again from it.
set chain_source $build_dir/scan_chains_stitch.tsv
set chain_record $build_dir/scan_chains.tsv
set nudge_rounds [expr {[info exists scan_nudge_rounds] ? $scan_nudge_rounds : 0}]
source [file join [file dirname [info script]] scan_rechain.tcl]
file copy -force $chain_record $build_dir/scan_chains_place.tsv

save_checkpoint 6_detail_place
write_def $build_dir/6_detail_place.def
