# Chain 1 skips the flop at position 100: its successor's SI is moved onto the QN of
# the flop before it, so the chain is one shorter and its inversion flips.
set block [ord::get_db_block]
set file [open [file dirname $::env(CHECK_DB)]/scan_chains.tsv]
gets $file
set names {}
while {[gets $file line] >= 0} {
    lassign [split $line \t] chain position name
    if {$chain == 1 && $position >= 99 && $position <= 101} { dict set names $position $name }
}
close $file
set before [$block findInst [dict get $names 99]]
set after [$block findInst [dict get $names 101]]
set si [$after findITerm SI]
$si disconnect
$si connect [[$before findITerm QN] getNet]
