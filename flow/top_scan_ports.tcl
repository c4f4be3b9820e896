# Tile p carries chains 4p to 4p+3 between the top's scan pins.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ldr_tile"} continue
    regexp {gen_port\\?\[([0-9]+)\\?\]} [$inst getName] -> port
    for {set chain 0} {$chain < 4} {incr chain} {
        set index [expr {4 * $port + $chain}]
        set scan_in [$inst findITerm scan_in\[$chain\]]
        set net [port_net scan_in\[$index\]]
        if {[$scan_in getNet] ne $net} {
            $scan_in disconnect
            $scan_in connect $net
        }
        set scan_out [$inst findITerm scan_out\[$chain\]]
        set port_bterm [$block findBTerm scan_out\[$index\]]
        if {[$scan_out getNet] eq "NULL" || [$scan_out getNet] ne [$port_bterm getNet]} {
            $scan_out disconnect
            $scan_out connect [free_output_port scan_out\[$index\]]
        }
    }
}
