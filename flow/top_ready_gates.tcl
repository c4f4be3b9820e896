# RX_READY GATES
# rx_ready is one gate after the tile's in_ready, which arrives late. Global
# placement pulls that gate towards the ingress flags that also feed it, and
# those fan out along the gather chain, so the gate of port 7 landed 130 um west
# of both its pins and missed setup. Each gate goes right above its tile's
# in_ready pin instead, on the straight way to the rx_ready pin, and the buffers
# that placement put between the pins and the gate come out, for repair to
# buffer the straight wires again. Synthesis may also put an inverter between
# in_ready and the gate, as it did for port 0 once the tile's lane outputs carried
# the top's wire. The inverter then goes one row below the gate.
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set ready_gate_lift 6.0

proc ready_driver {iterm} {
    foreach other [[$iterm getNet] getITerms] { if {[$other isOutputSignal]} { return [$other getInst] } }
    return ""
}
proc ready_input {inst} {
    foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { return $iterm } }
    return ""
}

set chain_buffers {}
set ready_gates {}
for {set port 0} {$port < $tile_count} {incr port} {
    set bterm [$block findBTerm "rx_ready\[$port\]"]
    set port_buffer {}
    foreach iterm [[$bterm getNet] getITerms] { if {[$iterm isOutputSignal]} { set port_buffer [$iterm getInst] } }
    if {$port_buffer eq ""} { error "rx_ready\[$port\] has no driver" }

    # Back from the port buffer to the gate
    set gate [ready_driver [ready_input $port_buffer]]
    while {$gate ne "" && [string match BUF* [[$gate getMaster] getName]]} {
        lappend chain_buffers [$gate getName]
        set gate [ready_driver [ready_input $gate]]
    }
    if {$gate eq "" || [[$gate getMaster] isBlock]} { error "rx_ready\[$port\] has no gate behind its port buffer" }

    # Back from the gate's input to the tile's in_ready pin
    set tile [$block findInst "gen_port\\\[$port\\\].u_tile"]
    set found 0
    foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal]} continue
        set path {}
        set path_inverters {}
        set driver [ready_driver $iterm]
        while {$driver ne "" && [regexp {^(BUF|INV)} [[$driver getMaster] getName] kind]} {
            if {$kind eq "BUF"} { lappend path [$driver getName] } else { lappend path_inverters $driver }
            set driver [ready_driver [ready_input $driver]]
        }
        if {$driver eq $tile} {
            set chain_buffers [concat $chain_buffers $path]
            set inverters $path_inverters
            set found 1
        }
    }
    if {!$found} { error "rx_ready\[$port\] gate [$gate getName] does not take in_ready of its tile" }
    lappend ready_gates [list $port $gate $tile $inverters]
}
if {[llength $chain_buffers]} { remove_buffers {*}$chain_buffers }
puts "buffers taken off the rx_ready paths: [llength $chain_buffers]"

foreach entry $ready_gates {
    lassign $entry port gate tile inverters
    set box [[$tile findITerm in_ready] getBBox]
    set x [expr {int(round(([$box xMin] + [$box xMax]) / 2.0 / (0.054 * $unit))) * int(0.054 * $unit)}]
    set y [expr {int(round(([[$tile getBBox] yMax] / $unit + $ready_gate_lift) / 0.27)) * int(0.27 * $unit)}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts "rx_ready\[$port\] gate [$gate getName] ([[$gate getMaster] getName]) at [format %.3f [expr {$x / $unit}]] [format %.3f [expr {$y / $unit}]]"
    set row 0
    foreach inverter $inverters {
        incr row
        $inverter setLocation $x [expr {$y - $row * int(0.27 * $unit)}]
        $inverter setPlacementStatus PLACED
        puts "rx_ready\[$port\] inverter [$inverter getName] ([[$inverter getMaster] getName]) $row row below its gate"
    }
}
