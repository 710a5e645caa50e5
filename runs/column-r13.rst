column-r13: a power grid for the tiles' current, and an SLVT clock trunk
========================================================================

Column-r12 read 11.05% of static drop on VDD and 11.28% on VSS against 1.5%, and its flat insertion delay reached
636.4 ps against 600 ps. This run redraws the grid above M6 and makes the core clock's trunk SLVT. The scripts are those
of commit 93762ee; the tile under it is tile-r13.

Power grid
----------

The drop analysis uses the kit's sign-off resistances, in which M7, M8 and M9 all have 0.4 ohm a square. The first
grid had one 1.6 um M8 and M9 strap per rail every 36 um, so each 36 um segment was 9 ohm, and M7 straps every
10.8 um. Its voltage map (the drop at the lowest pin in each 25 x 20 um bin) showed two things: the tiles, each read
as 72.3 mW entering its M6 pins along its centre line, sat 43 to 77 mV down, and the column's own cells fell from 1 mV
at the north end to 40 to 55 mV in the south channel.

The decks bound what can be done with width: M8 and M9 allow at most 2 um (M8.W.5 and M9.W.5 of the KLayout deck),
and M7's width table ends at 0.544 um. The grid therefore gains by strap count. Variants were built by the grid stage
on column-r12's floorplan database and solved with the sign-off's own solver script, resistances, per-instance power
and feed points, VDD only:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
   * - column-r12: 1.6 um M8 and M9 straps, one per rail every 36 um; M7 every 10.8 um
     - 10.96%
   * - M8 1.92 um straps every 3 um, rails in turn; M9 bands of three 1.92 um straps per rail every 36 um
     - 2.09%
   * - and M7 every 5.4 um over the whole core
     - 1.64%
   * - and instead M7 every 5.44 um over the tiles only
     - 1.12%
   * - and M7 every 2.72 um over the tiles only
     - 1.00%

With the coarse M7 the drop stayed at the tiles, 10.6 mV on the west column and 14.4 mV on the east, where the
nearest M7 strap stood 2.35 um from the tile's centre line instead of 0.95 um: the current runs along the 0.288 um M6
pins (1.3 ohm a micron) to the nearest M7. The last variant is the grid now drawn, with VSS at 1.10%. Column signals
use 3.2 um of M7 over the tiles in column-r12, so the dense M7 there takes nothing from routing. Each bump is a 16 um
pad over a band of three M9 straps and feeds each strap at three points. The feed points are written by the grid stage
and kept in signoff/column.bumps.toml, which the grid stage compares with its own list.

Clock trunk
-----------

The core clock reached the tile clock pins at 405.5 ps at SS, through the PLL's mux, four trunk buffers and three H
buffers, all LVT BUFx16f. With the mux, trunk and H swapped to SLVT on the routed column-r12 database and its
parasitics, the tile clock pins moved to 339.6 ps. The clock tree stage now builds them SLVT.

Results before the ECO stage
----------------------------

Routing took 0 violations in its last iteration. The finish stage's extracted figures: setup -9.6 ps at SS, hold
+7.1 ps at SS and +8.4 ps at FF, tile clock pins at 306.3 to 317.1 ps at SS. A sign-off run of ir, power, slack, clocks
and electrical on this database (``--only``, so no sign-off) read::

   PASS  power
   OPEN  electrical   fail slew/func/SS: 13 pins over; worst core_pll_reset_n_reg/SETN 1.203 ns (at most 0.32)
   FAIL  slack        fail setup/func/SS: -0.009609 ns, u_reset_root.g_row[3].u_row_reset.rst_out_n_reg/QN to
                        row_in_data[471]_reg/D; 6 of 6685 endpoints miss
                      fail hold/shift/FF: -0.026733 ns, pll_cfg[3]_reg/QN to s_axil_rdata[3]_reg/D
   FAIL  clocks       fail port_skew/func/FF/core_clk: 0.055663 ns (at most 0.05), irq_levels[6]_reg/CLK at 0.2932,
                        mean 0.3488; 32 of 567 port registers over
                      fail slew/func/TT: 119.83 ps (at most 60), scan_lockup_14_15/CLK; 18 of 2723 pins over
   ir                 drop/VDD 0.54%, drop/VSS 0.50%

That run counted 11.6 mW of power (figures: power_mw=11.614), the column's own cells without the tiles, so its drop
figures leave the tiles out and are not the grid's; the full run of column-r14 reads 1.00% and 1.10% with them, as the
estimate above. The hold miss in ``func`` at FF is gone. The port skew miss is new: the head tap, which holds the north band's port
registers, started at the trunk's first buffer and reached the tiles' depth through LVT buffers, and once the trunk
was SLVT the two no longer tracked from SS to FF. Column-r14 starts the head tap at the H root.
