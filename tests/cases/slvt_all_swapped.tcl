# Every tile cell that has an SLVT twin is swapped to it.
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(R|L)$} $name _ASAP7_75t_SL twin]} continue
    set master [$db findMaster $twin]
    if {$master ne "NULL"} { $inst swapMaster $master }
}
