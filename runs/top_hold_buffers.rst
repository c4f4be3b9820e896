Top: hold buffers by path class
===============================

The routed top carries about 28,500 hold buffers (instances named ``hold*`` by the repair) against 53,261
synthesized cells. We counted them on two routed layouts by walking each buffer's chain back to its driver and forward
to the pins it feeds (scripts/hold_buffers.tcl, run in a router session on each 10_finish database):

.. list-table::
   :header-rows: 1
   :widths: 44 18 18 20

   * - Class
     - Layout of e0c03b0
     - Layout of f367de7
     - Area at f367de7 (um2)
   * - rx inputs, straight to an ingress register
     - 4,567
     - 4,234
     - 364.9
   * - rx inputs, behind the ingress load mux (AO32 into the ingress register)
     - 10,837
     - 9,838
     - 831.8
   * - chain hops and lockup latches (scan-in pins)
     - 8,253
     - 8,779
     - 736.2
   * - gather, scatter and drain-buffer paths
     - 5,219
     - 5,346
     - 437.1
   * - other internal paths
     - 229
     - 356
     - 29.3
   * - total
     - 29,105
     - 28,553
     - 2,399.3

About half of them stand on the rx inputs. The port budgets are counted from the clock arrival of one reference
register near the mean (sign-off's rule). At the fast corner an input path such as ``rx_data[2020]`` into
``gen_port[3].u_ingress.data_q[100]`` is launched at the reference's early arrival (276.7 ps, the 0.95 derate) and
captured at the ingress register's late arrival (319.6 ps, the 1.05 derate). No reconvergence credit is given across
the reference, so the 10% derate spread on about 300 ps of tree costs some 30 ps on every input path, on top of 8 ps
of uncertainty and 6 ps of hold time. The tree is that deep because the top's registers are balanced to the tiles'
flops, which sit 239 ps behind the tiles' clock pins. The chain hops have the same cause where neighbours hang on
different branches, and the write paths into the SRAM registers cross the macro tree.

What we tried on the layout of f367de7:

* The port-path ECO (flow/eco.tcl) takes out hold buffers that the routed tree no longer needs, up to a setup target
  of 25 ps at SS, keeping 8 ps of FF hold. It removed 2,828 buffers there (1,413 on the layout of e0c03b0).
* The same ECO with the setup target raised to 1000 ps, so that every port endpoint is a candidate, removed 5,884
  buffers but left the fast hold slack at -7.4 ps, because its per-buffer estimate of the lost hold does not hold
  when most buffers of a path come out. Rejected.

Not done: a tree that gives the port registers and chain neighbours more common path, or a shallower tree for the
top's own registers, which would remove the cause. Peak power was not measured with and without the buffers. The
buffers stay listed as a weakness in the README.
