# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro branch of their own, clocked far
# ahead of the registers around them. Their clock pins leave the clock net before
# the tree is built, and each is then hung on the leaf net of its own read-issue
# register, next to its pins.
set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
    set pin [$inst findITerm clk]
    lappend sram_clock_pins [list $inst [$pin getNet]]
    $pin disconnect
}

proc hang_sram_clocks {} {
    foreach entry $::sram_clock_pins {
        lassign $entry sram clock_net
        if {![regexp {^(.*)\.u_macro$} [$sram getName] -> wrapper]} { error "SRAM [$sram getName] has no wrapper" }
        set issue ""
        foreach inst [$::block getInsts] {
            if {[string first "${wrapper}.read_q" [$inst getName]] == 0} { set issue $inst }
        }
        if {$issue eq ""} { error "no read-issue register in $wrapper" }
        set leaf [[$issue findITerm CLK] getNet]
        [$sram findITerm clk] connect $leaf
        puts "SRAM [$sram getName] clocked from [$leaf getName]"
    }
}
