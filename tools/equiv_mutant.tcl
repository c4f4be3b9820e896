# Usage: tclsh tools/equiv_mutant.tcl NAME TOP OUT_DIR
# SYNTH_COMMAND and CHECK_COMMAND are the gatesyn and eqcheck command lines. MUTANT_SOURCES lists
# the RTL of TOP, MUTANT_FILE the one file that MUTANT_EDIT (a sed script) changes, MUTANT_CLOCKS
# the clock ports, MUTANT_RESET the reset ports with their active level (rst_n=0), MUTANT_CYCLES
# how long the reset is held, MUTANT_CONSTANTS inputs held for the whole proof (scan_en=0), and
# MUTANT_GOLDEN_X dont_care where the reference's unknowns may take any value.

set name [lindex $argv 0]

proc fail {message} {
    puts "equiv $::name: $message"
    puts FAIL
    exit 1
}

foreach variable {SYNTH_COMMAND CHECK_COMMAND MUTANT_SOURCES MUTANT_FILE MUTANT_EDIT MUTANT_CLOCKS MUTANT_RESET
        MUTANT_CYCLES EQUIV_THREADS EQUIV_WALL_S FLOW_HOME} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} { fail "$variable is not set" }
}
if {[llength $argv] != 3} { fail "usage: equiv_mutant.tcl NAME TOP OUT_DIR" }
lassign $argv name top out_dir
set sources $::env(MUTANT_SOURCES)
set target $::env(MUTANT_FILE)
set edit $::env(MUTANT_EDIT)
set clocks $::env(MUTANT_CLOCKS)
set resets $::env(MUTANT_RESET)
set cycles $::env(MUTANT_CYCLES)
set constants [expr {[info exists ::env(MUTANT_CONSTANTS)] ? $::env(MUTANT_CONSTANTS) : ""}]
set golden_x [expr {[info exists ::env(MUTANT_GOLDEN_X)] ? $::env(MUTANT_GOLDEN_X) : ""}]
if {$golden_x ni {"" free dont_care}} { fail "MUTANT_GOLDEN_X is $golden_x, not free or dont_care" }
set threads $::env(EQUIV_THREADS)
foreach path [list $edit {*}$sources] {
    if {![file readable $path]} { fail "missing input $path" }
}
if {$target ni $sources} { fail "$target is not among the sources" }
set started [clock seconds]

# eqcheck refuses a path through a symbolic link and inputs in its own folder:
# it runs in OUT_DIR on real paths, with its inputs in OUT_DIR/in.
file mkdir $out_dir
set out_dir [file normalize $out_dir]
foreach folder {in rtl synth_reports} { file delete -force $out_dir/$folder }
foreach file {job.yaml report.json eqcheck.log eqcheck.out trace.vcd synth.log ref.log clocks.sdc rtl.f} {
    file delete -force $out_dir/$file
}
file mkdir $out_dir/in $out_dir/rtl

# MUTANT
# The edit must change the file, or the proof would compare the RTL with itself.
set mutant $out_dir/rtl/[file tail $target]
if {[catch {exec sed -f $edit $target > $mutant} result]} { fail "the edit did not run: $result" }
if {![catch {exec cmp -s $target $mutant}]} { fail "$edit leaves $target unchanged" }
catch {exec diff $target $mutant} change
puts "equiv $name: $target changed by [file tail $edit]:"
foreach line [split $change \n] {
    if {$line ne "child process exited abnormally"} { puts "  $line" }
}
set candidate {}
foreach path $sources { lappend candidate [expr {$path eq $target ? $mutant : $path}] }

# LIBRARIES
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt {RVT LVT SLVT} {
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO OA SIMPLE} { lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz }
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
}
foreach path $libs {
    if {![file readable $path]} { fail "missing library $path" }
}

# CANDIDATE
# The mutated RTL goes through the flow's synthesis script with its stages written out. The
# clocks are all that its constraints need here.
set sdc [open $out_dir/clocks.sdc w]
foreach clock $clocks { puts $sdc "create_clock -name $clock -period 680 \[get_ports $clock\]" }
close $sdc
set list [open $out_dir/rtl.f w]
puts $list [join $candidate \n]
close $list
set ::env(EQUIV_STAGES) $out_dir/in/stages
if {[catch {exec {*}$::env(SYNTH_COMMAND) tools/equiv_synth.tcl $top $out_dir/rtl.f $out_dir/clocks.sdc \
        $out_dir/in/net.v $out_dir/synth_reports $threads >& $out_dir/synth.log}]} {
    fail "synthesis of the mutant failed (see $out_dir/synth.log)"
}

# REFERENCE
# The unchanged RTL, as gatesyn writes it for a proof.
set options [list --top $top --threads $threads --findings $out_dir/in/ref.findings]
foreach path $libs { lappend options --lib $path }
if {[catch {exec {*}$::env(SYNTH_COMMAND) ref {*}$options -o $out_dir/in/ref.v {*}$sources >& $out_dir/ref.log}]} {
    fail "the reference was not written (see $out_dir/ref.log)"
}
set findings [open $out_dir/in/ref.findings]
foreach line [split [read $findings] \n] {
    regexp {^(\S*)} $line -> kind
    if {$kind eq "stop"} { fail "the reference stopped: $line" }
    if {$kind in {x z undriven full_case parallel_case latch}} {
        puts "equiv $name: reference: $line"
    }
}
close $findings

# Reset and constant ports are named bit by bit, with the widths that the reference declares.
set widths {}
set reference [open $out_dir/in/ref.v]
foreach line [split [read $reference] \n] {
    if {[regexp {^\s*input\s+\[(\d+):(\d+)\]\s+(\S+)\s*;} $line -> high low port]} {
        dict set widths $port [list $high $low]
    }
}
close $reference
proc bits {pairs} {
    set items {}
    foreach pair $pairs {
        lassign [split $pair =] port value
        if {[dict exists $::widths $port]} {
            lassign [dict get $::widths $port] high low
            for {set bit $low} {$bit <= $high} {incr bit} { lappend items "'$port\[$bit\]': $value" }
        } else {
            lappend items "$port: $value"
        }
    }
    return "\{[join $items {, }]\}"
}
proc quoted {items} {
    set words {}
    foreach item $items { lappend words '$item' }
    return "\[[join $words {, }]\]"
}

# JOB
# Mode reset: both designs start from the reset and must agree at every output in every later
# cycle, whatever the free inputs do.
set job [open $out_dir/job.yaml w]
puts $job "input_paths:"
puts $job {  - ['in/ref.v', 'in/ref.v.boxes']}
puts $job {  - ['in/net.v', 'in/ref.v.boxes']}
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: [quoted $libs]"
puts $job "mode: reset"
puts $job "reset: [bits $resets]"
puts $job "reset_cycles: $cycles"
puts $job "coarse_cells: true"
puts $job "clock: [quoted $clocks]"
# With several clocks the reset counts a tick of each, and crossings are left to sign-off.
if {[llength $clocks] > 1} {
    puts $job "control_rule: off"
    puts $job "settle_on: each_clock"
}
if {$golden_x ne ""} { puts $job "golden_x: $golden_x" }
if {$constants ne ""} { puts $job "constants: [bits $constants]" }
puts $job {hints: ['in/stages']}
puts $job "budget_wall_s: $::env(EQUIV_WALL_S)"
puts $job "threads: $threads"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
puts $job "trace_vcd: 'trace.vcd'"
close $job

# PROOF
cd $out_dir
set proof_started [clock seconds]
set status [catch {exec {*}$::env(CHECK_COMMAND) --config job.yaml >& eqcheck.out} result options]
set proof_seconds [expr {[clock seconds] - $proof_started}]
set all_seconds [expr {[clock seconds] - $started}]
if {!$status} {
    set code 0
} elseif {[lindex [dict get $options -errorcode] 0] eq "CHILDSTATUS"} {
    set code [lindex [dict get $options -errorcode] 2]
} else {
    fail "the proof did not run: $result"
}

set output [open eqcheck.out]
foreach line [split [read $output] \n] {
    if {[regexp {Verdict: (.*)$} $line -> verdict]} { puts "equiv $name: $verdict" }
}
close $output

# Only exit 0 is a proof. Exit 2, a search that ended without an answer, fails too.
set outcome [dict get {0 equivalent 1 {not equivalent} 2 {no answer} 3 {netlist refused} 4 {job refused} 5 {could not run}} \
    [expr {$code in {0 1 2 3 4 5} ? $code : 5}]]
puts "EQUIV $name: $outcome (exit $code), proof $proof_seconds s, all steps $all_seconds s, $top"
puts [expr {$code == 0 ? "PASS" : "FAIL"}]
exit [expr {$code == 0 ? 0 : 1}]
