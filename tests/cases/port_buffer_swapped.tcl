# The tile's port buffer of lane_data[0] swapped for an inverter of the same drive.
set block [ord::get_db_block]
foreach iterm [[[$block findBTerm {lane_data[0]}] getNet] getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    $inst swapMaster [[ord::get_db] findMaster INVx3_ASAP7_75t_R]
    puts "swapped [$inst getName] for an inverter"
}
