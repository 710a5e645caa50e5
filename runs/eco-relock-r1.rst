eco-relock-r1: the relock ECO with a name-matched cone
======================================================

The first ECO run on release 1.1's final column (make-signoff-r7's build, uncommitted scripts). The cone was the
fan-in of ``u_distributor.ready_reg`` and ``ingress_stopped_reg`` in the resynthesized column, ended at register and
macro outputs, input ports and named nets that the layout still held. Nothing else of the new netlist matched the
layout by name, so the cone rebuilt the spine foot's link ready and the accept term from the spine and distributor
registers.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - eco-relock-r1
   * - Patch
     - 27 gates, 3 tap buffers at far kept drivers, 8 repair cells (38 added); 8 old gates removed
   * - Changed nets routed
     - 64 of 64 in the list, 0 violations, every other net's wires kept
   * - Setup at SS before the route (whole column, new paths)
     - +62.6 ps, +91.2 ps
   * - Hold at FF before the route (whole column, new paths)
     - +8.0 ps, +17.0 ps
   * - Setup at SS after the route (whole column, new paths)
     - -388.8 ps, -388.8 ps
   * - Hold at FF after the route
     - +7.3 ps

The placement of the new gates decided the run. Gates placed at the mean of their neighbours were pulled up the
spine toward the quiesce flag (y 547 um) and the core reset (y 408 um), both of which change only at a relock, while
the setup path runs from ``s_axis_tvalid`` at the south edge to ``u_distributor.ready_reg`` at y 78 um. After the
route the worst path crossed six new gates strung from y 10 to y 169 um on M3, with slews up to 193 ps::

   s_axis_tvalid -> hold4433 -> input3510 -> eco_relock_tap_1 -> eco_relock_cell_8 (AND2) -> eco_relock_cell_9
   (NAND2, 135 ps) -> cell_0 -> cell_23 -> cell_24 -> cell_26 -> wire6044 -> wire6043 -> u_distributor.ready_reg/D
   -388.8 ps at SS

The estimate had read +91.2 ps on the same path. Weighting the registers' pins in the placement and tap buffers at
the far drivers did not make the cone short, because it rebuilt logic that the layout already had at the spine foot.

Decision: end the cone wherever the layout holds a net of the same function, found by simulating both netlists'
logic on the same random register, macro and port values (eco-relock-r2).
