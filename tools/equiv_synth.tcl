# The flow's synthesis script, run again with its inner stages written out. The
# netlist comes out the same as the flow's, so the stages guide eqcheck through
# exactly the logic that went to layout.
rename synthesize synthesize_flow
proc synthesize {args} { synthesize_flow {*}$args -stages $::env(EQUIV_STAGES) }

source tools/synth.tcl
