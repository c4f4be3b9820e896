# Lane 3's valid pin moved past lane 7, and the clock pin 40 um off the middle of the north edge.
set die [[ord::get_db_block] getDieArea]
set width [expr {[$die xMax] / 1000.0}]
set height [expr {[$die yMax] / 1000.0}]
place_pin -pin_name {lane_valid[3]} -layer M5 -location [list [expr {$width - 0.3}] 0] -force_to_die_boundary
place_pin -pin_name clk -layer M5 -location [list [expr {$width / 2 - 40}] $height] -force_to_die_boundary
