source [file join [file dirname [info script]] session.tcl]
open_checkpoint 6_1_legalize

# Legalization moved flops after the stitch. The placed order is also kept apart,
# since a later stage may order the chains again from it.
set chain_source $build_dir/scan_chains_stitch.tsv
set chain_record $build_dir/scan_chains.tsv
set nudge_rounds [expr {[info exists scan_nudge_rounds] ? $scan_nudge_rounds : 0}]
source [file join [file dirname [info script]] scan_rechain.tcl]

# FLOPS SENT BACK
# Placement improvement after the stitch shortens wire and can take a flop 20 um
# or more toward its loads, since a scan hop on a net that already spans that far
# adds no wire, and leave it with no scan flop near enough to chain it. A flop at
# a hop that the new order leaves over the limit goes back to where the stitch
# placed it, and the runs are ordered again after legalization.
for {set round 0} {$round < 3} {incr round} {
    if {![return_scan_flops scan_chains.tsv scan_chains_stitch.tsv]} break
    detailed_placement
    set chain_source $chain_record
    source [file join [file dirname [info script]] scan_rechain.tcl]
}
file copy -force $chain_record $build_dir/scan_chains_place.tsv

save_checkpoint 6_detail_place
write_def $build_dir/6_detail_place.def
