Top: four-state gate-level run of the mbist test
================================================

The bench's twelve runs were repeated in the simulator on the routed top netlist (without fill and tap cells,
tiles as RTL), in four states and from unknown register contents. Eleven passed. The mbist run reported tap_tdo
unknown while shifting the MBIST status and read 00000000 after a good run.

The unknown comes from the two flops of the synchronizer that takes the status request into the tck domain
(u_tap.u_status_req_sync), which have no reset. The core reset in this
test is shorter than two tck periods, so the request reaches status_ack as x. Synthesis had reduced the handshake to
a ring of inverting registers (the acknowledge takes the request, the request is the inverted synchronized
acknowledge), which keeps an x going round. The load mux of each status bit is an AO32 whose select is the
handshake's XOR; with the select unknown and both data inputs at 1, the cell model gives x, so status bits that
should be 1 stay unknown.

Forcing the synchronizer's output to 0 or to 1 until the first tck edge and leaving every other register unknown,
the run passes with either value. The x is therefore pessimism of four-state gate simulation: for each real start
value the handshake works, as sign-off's two-state runs from three random starts and from all ones show. The RTL
run hides it because its comparison in the handshake treats x as false.

Not changed: the RTL and the bench. The own four-state check runs on the RTL only. A gate-level four-state run
would need the synchronizer flops started at a known random value.
