Tile port budgets
=================

Every tile port faces the spine, the 12 um channel between the two columns of tiles, and every port path ends or
starts at the spine register of the tile's own row. The budget of a port is the spine's share of that path, counted
from the mean clock arrival at the registers of the tile. The column must fit its side of each path into the budget,
and the tile must fit the rest of the period.

Every tile port is on the core clock, so no tile budget depends on the AXI4-Lite clock. The column's own port budgets
are in the interface specification, section Port timing. Their AXI4-Lite budgets count from ``axil_clk_out`` and the
rest from ``core_clk_out``.

Budgets
-------

All signal ports take the same budget in a mode, since every interface of the tile meets the same kind of spine
register at the same distance.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Input delay, max / min
     - Output delay, max / min
     - Driver
     - Load
   * - ``func``
     - ``core_clk``, 1000 ps
     - 300 / 0 ps
     - 300 / 0 ps
     - ``BUFx4_ASAP7_75t_R``
     - 10 fF
   * - ``shift``
     - ``scan_clk``, 10000 ps
     - 3000 / 0 ps
     - 3000 / 0 ps
     - ``BUFx4_ASAP7_75t_R``
     - 10 fF

With 30 ps of setup uncertainty, the tile keeps 670 ps from an input pin to its first register and from its last
register to an output pin. A path that runs straight from an input to an output keeps 370 ps. The only such paths
are the handshake outputs ``in_ready``, ``out_valid`` and ``cfg_ack``, which ``rst_n`` gates so that no port offers or
accepts a transfer during reset.

Derivation
----------

The spine figures come from the column floorplan (the specification, section Column floorplan). Tile
row r stands at 12.00 + 131.76·r um, and the spine between the west and the mirrored east tile is
11.988 um wide. Every interface has one register stage per row, which serves both tiles of the row
and the neighbouring stage along the spine. A spine register on an input path therefore drives a
bit to the pin of the west tile and of the east tile, which face each other across the spine at the
same height, and on to the next row's register, about 131.76 + 11.988 = 144 um of M5 in all. The
tile's pins spread over its whole east edge (0.384 um apart), but both tiles of a row place a given
pin at the same height, so the pin's height does not lengthen the run. The delays below are at SS from the kit's Liberty and the
platform's layer RC, with the register in LVT and the repeater in RVT.

.. list-table::
   :header-rows: 1

   * - Spine side of an input path
     - ps
   * - Spine register, clock to output (``DFFHQNx2``)
     - 56
   * - Repeater driving the wire and three pins, 27 fF (``BUFx4``, 30 ps input slew)
     - 84
   * - 144 um of M5 at 19.3 ohm/um and 0.172 fF/um, to the far end
     - 34
   * - Late derate, 5%
     - 9
   * - Clock spread, each port register within 30 ps of its level's mean
     - 60
   * - Total
     - 243

The wire figure is taken to the far end of the run, the next row's register. The tile pins lie
within the spine's width of the repeater, so the figure overstates their share.

.. list-table::
   :header-rows: 1

   * - Spine side of an output path
     - ps
   * - Up to 40 um of wire from the pin to the register
     - 3
   * - Skid buffer select (``AO22x1``)
     - 56
   * - Register setup
     - 23
   * - Late derate, 5%
     - 4
   * - Clock spread
     - 60
   * - Total
     - 146

A budget of 300 ps covers either side with 57 ps or more to spare, which leaves room for a second
repeater where a register sits further along the spine than its tile pin. The minimum delays are
zero, so the tile's input registers are held for hold as if the spine changed its data right at the
clock edge.

The clock spread assumes that the port registers of each level sit within 30 ps of that level's
mean arrival. The column hangs each row's registers on a tap balanced to the tile's own insertion
delay, which ``make tile-views`` records. The sign-off holds port registers within 50 ps of the mean
(5% of the period), so a level may use more than the 30 ps assumed here, and the spare above then
shrinks. The zero minimum delays leave the spread out of hold as well. Flat timing of both levels
covers what these estimates leave out.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Run
   * - Port registers' largest distance from the mean arrival, tile
     - 21.0 ps at SS, 16.2 ps at FF
     - make-signoff-r6
   * - Port registers' largest distance from the mean arrival, column (``core_clk``)
     - 12.2 ps at SS, 8.8 ps at FF
     - make-signoff-r6
   * - Flat timing of both levels, ``func``
     - setup +28.7 ps at SS, hold +8.5 ps at FF
     - ``make check-flat`` on a build of ae09659

In shift mode, scan data moves at 100 MHz and the tile takes the column's own 3.0 ns each way. The
lockup latch that joins a tile's chain to the column's lies in the column. A tile's ``scan_out`` runs
to the top-level register nearest the column's ``scan_out`` pin, up to about 670 um away for the
southern tiles, which the 3.0 ns covers.

The driver stands for the spine's repeater and the load for the wire and register behind an output
pin. The SDC of each mode sets these figures with ``at_mean_arrival``, and the sign-off configuration
holds the SDC to them as port limits.
