# Every tile cell that has an SLVT twin is swapped to it.
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(R|L)$} $name _ASAP7_75t_SL twin]} continue
    set master [$db findMaster $twin]
    if {$master eq "NULL"} continue
    # The tile's lane delay cells are kept from repair; the bad input swaps them too.
    $inst setDoNotTouch 0
    $inst swapMaster $master
}
