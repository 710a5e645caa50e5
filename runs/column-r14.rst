column-r14: head tap at the H root, and the ECO stage
=====================================================

Column-r13's port skew miss at FF came from the head tap, which started at the trunk's first buffer and reached the
tiles' depth through LVT buffers while the trunk above the tiles was SLVT. This run starts the head tap at the H root,
and runs the new ECO stage (flow/column/eco.tcl) between routing and finish. Scripts of commit 0e77a3a; the tile
under it is tile-r13.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS at SS
     - Hold at SS / FF
     - Cells
   * - Clock tree
     - +32.5 ps
     - +9.4 / +15.0 ps
     - 14,430
   * - Global route
     - +17.2 ps
     - +19.9 / +11.1 ps
     - 14,506
   * - Routed, before the ECO (the ECO stage's own extraction)
     - +5.9 ps
     - +18.0 ps at SS; -3.9 ps in func and -18.3 ps in shift at FF
     - 14,506
   * - After the ECO stage, extracted
     - +14.1 ps
     - +25.8 / +9.2 ps (shift +13.8 / +9.2 ps)
     - 14,560

The ECO stage gave the tie-high net's loads their own tie cells (the shared tie net drove the reset synchronizers'
unused sets over the spine), repaired hold in each mode at each corner with 10 ps in hand, repaired setup at SS, and
routed every net again along the kept guides with 0 violations in the last iteration. The worst clock pin slew after
it is 55.3 ps at TT (limit 60 ps).

The project's own checks on this database with tile-r13::

   flat: mode   corner  setup WNS    setup TNS   hold WNS     hold TNS  (ps)
   flat: func   SS           33.2          0.0       25.8          0.0
   flat: func   FF          241.0          0.0        9.6          0.0
   flat: shift  SS          672.6          0.0       12.8          0.0
   flat: shift  FF          771.2          0.0        9.6          0.0
   CHECK FAIL flat: shift SS: 2 unconstrained endpoints or unclocked registers
     u_axil_slave.u_lock_sync.first_stage_reg/D u_pll_control.u_lock_sync.first_stage_reg/D (and 1 more)
   clock: func SS core_clk: 27324 pins (24696 in tiles, 64 SRAM), insertion 514.0 to 580.1 ps, limit 600 ps
   clock: func SS axil_clk: 71 pins, insertion 524.3 to 530.1 ps, limit 700 ps
   clock: func SS skew over core_clk and axil_clk: 66.1 ps, limit 100 ps
   CHECK PASS clock
   CHECK PASS slvt   (tile 1.6%, column 3.8%)
   SCAN PASS (sixteen chains of the column), check_floorplan: PASS column

Every path of both levels meets in flat timing. The flat check still fails on the two lock synchronizers' first stages
in ``shift``: the shift constraints take every first stage out of timing, and the PLL's lock output has no arc in its
view, so these two D pins have no path at all and count as unconstrained. The same two were reported on column-r12.
The insertion delay now meets its limit with 20 ps to spare (636.4 ps in column-r12).
