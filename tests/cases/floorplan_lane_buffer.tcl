# A buffer put back between tile 0 and its lane_data[0] pin.
set block [ord::get_db_block]
set net [[$block findBTerm {lane_data[0]}] getNet]
insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R
