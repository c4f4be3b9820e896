# A buffer put back between tile 0 and its lane_data[0] pin. The flow keeps the
# lane output nets from repair, so the net is released first.
set block [ord::get_db_block]
set net [[$block findBTerm {lane_data[0]}] getNet]
$net setDoNotTouch 0
insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R
