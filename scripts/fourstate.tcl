# Usage: tclsh scripts/fourstate.tcl OUT_DIR [REPLACEMENT.sv ...]
# SIM_COMMAND is the simulator's command line up to its file-list argument.
# A replacement file stands in for the RTL file of the same name.

proc fail {message} {
    puts "fourstate: $message"
    puts FAIL
    exit 1
}

if {![info exists ::env(SIM_COMMAND)] || $::env(SIM_COMMAND) eq ""} { fail "SIM_COMMAND is not set" }
if {![info exists ::env(FLOW_HOME)]} { fail "FLOW_HOME is not set, so the kit's cell models cannot be found" }
if {[llength $argv] < 1} { fail "no output folder given" }
set out_dir [lindex $argv 0]
set replacements [lrange $argv 1 end]
file mkdir $out_dir

# FILES
set rtl [lsort [glob -nocomplain rtl/*.sv]]
if {![llength $rtl]} { fail "no RTL under rtl/" }
set files {}
foreach path $rtl {
    foreach replacement $replacements {
        if {[file tail $replacement] eq [file tail $path]} { set path $replacement }
    }
    lappend files $path
}
# The clock gate's model is the kit's own, run without its specify blocks.
set cell_model $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
lappend files model/fakeram7_256x256.v $cell_model scripts/fourstate.sv
foreach path $files {
    if {![file readable $path]} { fail "missing input $path" }
}
set list [open $out_dir/files.f w]
puts $list [join $files \n]
close $list

# SIMULATION
# One run with tck stopped through the rst_n pulse and one with a single tck edge inside it
set failed 0
foreach tck_edges {0 1} {
    set log_path $out_dir/fourstate_tck_edges_$tck_edges.log
    set status [catch {exec {*}$::env(SIM_COMMAND) $out_dir/files.f +tck_edges=$tck_edges >& $log_path} result]
    set log [open $log_path]
    set lines [split [string trimright [read $log]] \n]
    close $log

    # JUDGEMENT
    puts "run with $tck_edges tck edges in the rst_n pulse"
    set figures {}
    foreach line $lines {
        if {[regexp {^(UNKNOWN|MBIST status) } $line]} { puts $line }
        if {[regexp {^FIGURE (\S+) (\S+)$} $line -> name value]} {
            dict set figures $name $value
            puts $line
        }
    }
    foreach name {fourstate_reset_tck_edges fourstate_core_samples fourstate_mbist_busy_read fourstate_unknown_core
                  fourstate_unknown_bus fourstate_unknown_tap fourstate_unknown_tap_handshake} {
        if {![dict exists $figures $name]} {
            puts [join [lrange $lines end-15 end] \n]
            fail "no figure $name in $log_path"
        }
    }
    if {$status} {
        puts [join [lrange $lines end-15 end] \n]
        fail "the simulator ended with an error (see $log_path)"
    }
    dict for {name value} $figures {
        if {$name ne "fourstate_mbist_busy_read" && ![string is integer -strict $value]} { fail "figure $name is $value" }
    }
    if {[dict get $figures fourstate_reset_tck_edges] != $tck_edges} {
        fail "[dict get $figures fourstate_reset_tck_edges] tck edges in the rst_n pulse, $tck_edges intended"
    }
    if {[dict get $figures fourstate_mbist_busy_read] ne "1"} { fail "the MBIST status read during the TAP's run did not show busy" }
    if {[lindex $lines end] ne "PASS"} { set failed 1 }
}
if {$failed} { fail "unknown control outputs after reset" }
puts PASS
