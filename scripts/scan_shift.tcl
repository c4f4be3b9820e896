# Usage: tclsh scripts/scan_shift.tcl LEVEL OUT_DIR
# SIM_COMMAND is the simulator's command line up to its file-list argument, PNR_COMMAND
# the router's up to its script. CHECK_EDIT may name a script that edits the level's
# database before its netlist is written.

proc fail {message} {
    puts "scan_shift: $message"
    puts FAIL
    exit 1
}

foreach name {SIM_COMMAND PNR_COMMAND FLOW_HOME BUILD} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
if {[llength $argv] != 2} { fail "usage: scan_shift.tcl LEVEL OUT_DIR" }
lassign $argv level out_dir
if {$level ni {ldr_tile ldr_top}} { fail "unknown level $level" }
set build $::env(BUILD)
file mkdir $out_dir

# The last checkpoint of a level, by stage number.
proc last_checkpoint {level} {
    set found {}
    foreach path [glob -nocomplain $::build/$level/\[0-9\]*_*.odb] {
        if {[regexp {/([0-9]+)_[^/]*\.odb$} $path -> stage]} { lappend found [list $stage $path] }
    }
    if {![llength $found]} { fail "no checkpoint of $level under $::build/$level" }
    lindex [lsort -integer -index 0 $found] end 1
}

proc write_netlist {level netlist edit} {
    set db [last_checkpoint $level]
    puts "netlist of $level from $db"
    set ::env(CHECK_DB) $db
    set ::env(CHECK_NETLIST) $netlist
    set ::env(CHECK_EDIT) $edit
    if {[catch {exec {*}$::env(PNR_COMMAND) scripts/write_netlist.tcl >& $netlist.log}] || ![file exists $netlist]} {
        fail "the netlist of $level was not written (see $netlist.log)"
    }
}

# Chain lengths from the chain definition that the stitcher wrote.
proc chain_lengths {level} {
    set path $::build/$level/scan_chains.tsv
    if {![file readable $path]} { fail "missing chain definition $path" }
    set file [open $path]
    set header [gets $file]
    if {[lrange [split $header \t] 0 2] ne {chain position instance}} { fail "unexpected header in $path: $header" }
    set lengths {}
    while {[gets $file line] >= 0} {
        set fields [split $line \t]
        lassign $fields chain position
        if {[llength $fields] != 7 || ![string is integer -strict $chain] || ![string is integer -strict $position]} {
            fail "unparsed line in $path: $line"
        }
        set expected [expr {[dict exists $lengths $chain] ? [dict get $lengths $chain] : 0}]
        if {$position != $expected} { fail "chain $chain position $position out of order in $path" }
        dict set lengths $chain [expr {$position + 1}]
    }
    close $file
    return $lengths
}

# NETLISTS AND CHAINS
set edit [expr {[info exists ::env(CHECK_EDIT)] ? $::env(CHECK_EDIT) : ""}]
set netlists {}
set tile_lengths [chain_lengths ldr_tile]
if {[dict size $tile_lengths] != 4} { fail "the tile has [dict size $tile_lengths] chains, not 4" }
if {$level eq "ldr_tile"} {
    write_netlist ldr_tile $out_dir/ldr_tile.v $edit
    lappend netlists $out_dir/ldr_tile.v
    set lengths [lmap chain {0 1 2 3} { dict get $tile_lengths $chain }]
} else {
    write_netlist ldr_top $out_dir/ldr_top.v $edit
    write_netlist ldr_tile $out_dir/ldr_tile.v ""
    lappend netlists $out_dir/ldr_top.v $out_dir/ldr_tile.v
    # The top's chain definition counts its own chains from 0; they leave on scan ports 32 to 35.
    set top_lengths [chain_lengths ldr_top]
    if {[lsort -integer [dict keys $top_lengths]] ne {0 1 2 3}} { fail "the top's chains are [dict keys $top_lengths], not 0 to 3" }
    set lengths {}
    for {set port 0} {$port < 8} {incr port} {
        foreach chain {0 1 2 3} { lappend lengths [dict get $tile_lengths $chain] }
    }
    foreach chain {0 1 2 3} { lappend lengths [dict get $top_lengths $chain] }
}
set header [open $out_dir/scan_chains.svh w]
puts $header "localparam int CHAINS = [llength $lengths];"
puts $header "localparam int PORT_WIDTH = [llength $lengths];"
puts $header "localparam int FIRST_PORT = 0;"
puts $header "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
close $header

# CELL MODELS
# The kit models only its RVT cells. The LVT and SLVT cells have the same function, so
# run-time copies are made under their names.
set kit $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
set models {}
file mkdir $out_dir/cells
foreach path [glob -nocomplain $kit/asap7sc7p5t_*_RVT_TT_*.v] {
    set file [open $path]
    set text [read $file]
    close $file
    foreach {flavour suffix} {RVT R LVT L SLVT SL} {
        set copy $out_dir/cells/[string map [list _RVT_ _${flavour}_] [file tail $path]]
        set file [open $copy w]
        puts -nonewline $file [regsub -all {_ASAP7_75t_R\M} $text _ASAP7_75t_$suffix]
        close $file
        lappend models $copy
    }
}
if {[llength $models] != 15} { fail "expected five RVT model files under $kit, found [expr {[llength $models] / 3}]" }
lappend models $kit/empty.v

# SIMULATION
set files [concat $models model/fakeram7_256x256.v $netlists scripts/scan_shift.sv]
foreach path $files {
    if {![file readable $path]} { fail "missing input $path" }
}
set list [open $out_dir/files.f w]
puts $list "+incdir+$out_dir"
if {$level eq "ldr_top"} { puts $list "+define+LEVEL_TOP" }
puts $list [join $files \n]
close $list
set log_path $out_dir/scan_shift.log
set started [clock seconds]
set status [catch {exec {*}$::env(SIM_COMMAND) $out_dir/files.f >& $log_path}]
puts "simulated in [expr {[clock seconds] - $started}] s"
set file [open $log_path]
set lines [split [string trimright [read $file]] \n]
close $file

# JUDGEMENT
set passing 0
set failing 0
set seen {}
set done 0
foreach line $lines {
    if {[regexp {^SHIFT DONE cycles ([0-9]+)$} $line -> cycles]} { set done 1 }
    if {![regexp {^CHAIN } $line]} continue
    if {![regexp {^CHAIN ([0-9]+) length ([0-9]+) inversion ([01]) compared ([0-9]+) mismatched ([0-9]+) unknown ([0-9]+)$} \
            $line -> chain length inversion compared mismatched unknown]} {
        fail "unparsed line: $line"
    }
    puts $line
    lappend seen $chain
    if {$compared > 0 && $mismatched == 0 && $unknown == 0} { incr passing } else { incr failing }
}
if {$status || !$done} {
    puts [join [lrange $lines end-15 end] \n]
    fail "the simulation did not finish cleanly (see $log_path)"
}
if {[llength $seen] != [llength $lengths]} { fail "[llength $seen] chains reported, [llength $lengths] defined" }
puts "FIGURE scan_shift_cycles $cycles"
puts "FIGURE scan_chains_passing $passing"
puts "FIGURE scan_chains_failing $failing"
puts [expr {$failing == 0 ? "PASS" : "FAIL"}]
exit [expr {$failing != 0}]
