Tile: gate-level simulation and the idle remap count
====================================================

The tile's full run on the layout of commit 8470cf0 failed one item of gatesim: the multidown run on the final
netlist counted 30 cycles from an idle lane-down to the change of lane_active on every port, from all four starts,
where the check expects 29. The same run on the RTL had passed the bench check in Verilator.

In the simulator the RTL run counted 30 as well. A monitor probe (lane_down, the tile's pin register, the relays,
the manager's state, stall, drained, build, built and commit of port 0) showed the steps of the remap in the order
and with the spacing that the specification gives, so neither netlist nor RTL was at fault. The test drove the
lane-down from a task right after a rising edge. The simulator applies that assignment after the registers have
sampled at that edge, as the language defines; Verilator on the RTL let the tile's pin register take it at the same
edge, one cycle early. The bench's convention is to drive inputs on the falling edge, which this loop did not keep.

The loop now drives the lane-down on a falling edge and counts the edges from the next rising edge, which samples
it in every simulator, to the one that changes lane_active (29). The run passes on the RTL and on the routed tile
netlist in the simulator, and the tile's next full run passed every check (ldr_tile_signoff.txt). Other tests
still drive lane_down after a rising edge; their checks calibrate delays in the same run and do not depend on which
edge samples it.
