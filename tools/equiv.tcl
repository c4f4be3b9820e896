# Usage: tclsh tools/equiv.tcl LEVEL NETLIST OUT_DIR [BLOCK:LIBERTY ...]
# SYNTH_COMMAND and CHECK_COMMAND are the gatesyn and eqcheck command lines,
# EQUIV_SOURCES the RTL files, EQUIV_CLOCKS the level's clock ports.

set level [lindex $argv 0]

proc fail {message} {
    puts "equiv $::level: $message"
    puts FAIL
    exit 1
}

foreach name {SYNTH_COMMAND CHECK_COMMAND EQUIV_SOURCES EQUIV_CLOCKS EQUIV_THREADS EQUIV_WALL_S FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
if {[llength $argv] < 3} { fail "usage: equiv.tcl LEVEL NETLIST OUT_DIR \[BLOCK:LIBERTY ...\]" }
lassign $argv level netlist out_dir
set blocks [lrange $argv 3 end]
set sources $::env(EQUIV_SOURCES)
set clocks $::env(EQUIV_CLOCKS)
set threads $::env(EQUIV_THREADS)
set sdc constraints/$level.sdc
foreach path [list $netlist $sdc {*}$sources] {
    if {![file readable $path]} { fail "missing input $path" }
}
set started [clock seconds]

# eqcheck refuses a path through a symbolic link and inputs in its own folder:
# it runs in OUT_DIR on real paths, with its inputs in OUT_DIR/in.
file mkdir $out_dir
set out_dir [file normalize $out_dir]
set netlist [file normalize $netlist]
set in_dir $out_dir/in
file delete -force $in_dir
foreach name {job.yaml report.json eqcheck.log eqcheck.out synth.v synth.log synth_reports ref.log copy.log} {
    file delete -force $out_dir/$name
}
file mkdir $in_dir

# LIBRARIES
# As synthesis reads them: slow corner, every Vt, then macros and hardened blocks.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt {RVT LVT SLVT} {
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO OA SIMPLE} { lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz }
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
}
if {$level eq "ldr_top"} { lappend libs $lib_dir/fakeram7_256x256.lib }
set boxes {}
foreach block $blocks {
    lassign [split $block :] name liberty
    lappend libs [file normalize $liberty]
    lappend boxes $name
}
foreach path $libs {
    if {![file readable $path]} { fail "missing library $path" }
}

# SYNTHESIS WITH STAGES
set list [open $out_dir/rtl.f w]
puts $list [join $sources \n]
close $list
set ::env(EQUIV_STAGES) $in_dir/stages
if {[catch {exec {*}$::env(SYNTH_COMMAND) tools/equiv_synth.tcl $level $out_dir/rtl.f $sdc $out_dir/synth.v \
        $out_dir/synth_reports $threads {*}$blocks >& $out_dir/synth.log}]} {
    fail "synthesis with stages failed (see $out_dir/synth.log)"
}

# The stages describe the flow's synthesis only if this run repeats it.
set flow_synth [file dirname $netlist]/synth.v
if {[file exists $flow_synth] && [catch {exec cmp -s $out_dir/synth.v $flow_synth}]} {
    puts "equiv $level: note: $flow_synth differs from this synthesis, so the stages guide the proof less"
}

# REFERENCE
set options [list --top $level --threads $threads --remove-port scan_out --findings $in_dir/ref.findings]
foreach path $libs { lappend options --lib $path }
foreach name $boxes { lappend options --blackbox $name }
if {[catch {exec {*}$::env(SYNTH_COMMAND) ref {*}$options -o $in_dir/ref.v {*}$sources >& $out_dir/ref.log}]} {
    fail "the reference was not written (see $out_dir/ref.log)"
}

# The reference holds x where the RTL leaves a value open. The job takes those as
# don't-care, as synthesis does, so they are listed with the result.
set findings [open $in_dir/ref.findings]
foreach line [split [read $findings] \n] {
    regexp {^(\S*)} $line -> kind
    if {$kind eq "stop"} { fail "the reference stopped: $line" }
    if {$kind in {x z undriven full_case parallel_case latch}} {
        puts "equiv $level: reference: $line"
    }
}
close $findings

# NETLIST COPY
# The scan outputs carry only the chains, which the RTL ties low.
if {[catch {exec python3 scripts/netlist_copy.py $netlist $in_dir/net.v scan_out >& $out_dir/copy.log}]} {
    fail "the netlist copy failed (see $out_dir/copy.log)"
}

# JOB
proc quoted {items} {
    set words {}
    foreach item $items { lappend words '$item' }
    return "\[[join $words {, }]\]"
}
set job [open $out_dir/job.yaml w]
puts $job "input_paths:"
puts $job {  - ['in/ref.v', 'in/ref.v.boxes']}
puts $job {  - ['in/net.v', 'in/ref.v.boxes']}
puts $job "verilog_design1_top: '$level'"
puts $job "verilog_design2_top: '$level'"
puts $job "liberty_files: [quoted $libs]"
puts $job "mode: replace"
puts $job "golden_x: dont_care"
puts $job "coarse_cells: true"
puts $job "clock: [quoted $clocks]"
# The clocks are asynchronous, and their crossings are left to sign-off.
if {[llength $clocks] > 1} { puts $job "control_rule: off" }
puts $job "constants: {scan_en: 0}"
puts $job {hints: ['in/stages']}
puts $job "budget_wall_s: $::env(EQUIV_WALL_S)"
puts $job "threads: $threads"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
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
    if {[regexp {Verdict: (.*)$} $line -> verdict]} { puts "equiv $level: $verdict" }
}
close $output

# Only exit 0 is a proof. Exit 2, a search that ended without an answer, fails too.
set outcome [dict get {0 equivalent 1 {not equivalent} 2 {no answer} 3 {netlist refused} 4 {job refused} 5 {could not run}} \
    [expr {$code in {0 1 2 3 4 5} ? $code : 5}]]
puts "EQUIV $level: $outcome (exit $code), proof $proof_seconds s, all steps $all_seconds s, $netlist"
puts [expr {$code == 0 ? "PASS" : "FAIL"}]
exit [expr {$code == 0 ? 0 : 1}]
