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

Full sign-off run
-----------------

``signoff run signoff/column.toml -j 12 --record`` on this database, with tile-r13 under it, from 03:58 to 04:55 UTC::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       13 of 13 items passed
   PASS  ir           3 of 3 items passed         (VDD 1.00%, VSS 1.10%, VDDA 1.35%; limit 1.5%)
   PASS  drc          3 of 3 items passed, 3412 s
           note: the deck ran on 353 of the die's 1764 windows; --seed draws others
   figures: power_mw=589.78 setup_slack_ns=0.014069 hold_slack_ns=0.009211 cell_area_um2=2095.9
   SIGNOFF PASS column: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every other group passed as well (lock, size, structure, design, placement, equiv, bench, gatesim, crossings,
coverage, rtl, parasitics, corners, grid, power, constrained, exceptions, sdc, macros, mutants, lvs, routing, levels,
goals). The IR sum of both levels then passes (``make check-ir``)::

   ir: rail   tile mV  column mV   sum mV   % of 0.63 V  (limit 12.6 mV, 2%)
   ir: VDD      3.32       6.99    10.31       1.64
   ir: VSS      3.37       7.69    11.06       1.76
   ir: VDDA        -       9.43     9.43       1.50
   CHECK PASS ir

VDDA's drop rose from 3.86 mV in column-r12 to 9.43 mV; it lies at the PLL's pin and was not looked into. The deck's
report for window 1 holds one M2.S.2 and one M2.S.6 marker at (148.135, 3.870) um in the south channel, beside an ECO
hold buffer, which the drc check did not count; the shapes there have not been looked at. The scan shift simulation
through the sixteen chains of this netlist passes, and the floorplan check passes on its final database. The
four-state reset simulation and the tile's scan shift were not rerun, since neither the RTL nor the tile changed since
make-signoff-r1, where both passed.
