Integration notes
=================

The column is a hard macro of 275.40 x 627.04 um. It contains eight tiles, the top-level logic that
joins them to the fabric, and a PLL of its own, so you need give it only a 100 MHz reference, three
resets, its AXI4-Lite and stream connections, a test port and bumps on its M9 power straps. Columns
share nothing, so each of the sixteen gets its own. The design is described in the Mealworm-TMT
specification and the behaviour at every port in the Mealworm-TMT interface specification. Figures
marked make-signoff-r7 come from the ``make signoff`` run of release 1.1 and will change with the
next build.

Outline and pins
----------------

The origin is the south-west corner of the outline, and the column is built in orientation R0. The
PLL sits in the north-west corner, the stream pins on the south edge and every other signal pin on
the west edge, in a strip between the top row of tiles and the PLL ring. The north and east edges
carry no signal pins. The specification, section Column floorplan, derives the outline.

.. list-table::
   :header-rows: 1
   :widths: 10 8 30 52

   * - Edge
     - Layer
     - Position (um)
     - Pins
   * - West
     - M4
     - y 557.820 to 558.012
     - ``ref_clk``, ``ref_rst_n``, ``core_rst_n``
   * - West
     - M4
     - y 554.076 to 557.340
     - ``test_mode``, ``scan_en``, ``scan_clk``, ``scan_in[15:0]``, ``scan_out[15:0]``
   * - West
     - M4
     - y 542.460 to 553.596
     - ``axil_clk_out``, ``axil_rst_n`` and the 115 ``s_axil_*`` pins
   * - South
     - M5
     - x 87.180 to 137.292
     - the 262 ``s_axis_*`` pins
   * - South
     - M5
     - x 137.676
     - ``core_clk_out``
   * - South
     - M5
     - x 138.060 to 188.364
     - the 263 ``m_axis_*`` pins
   * - Top
     - M9
     - straps over the whole outline
     - ``VDD``, ``VSS``, ``VDDA`` (see Power)

West pins are 0.096 um apart and south pins 0.192 um apart. Every pin is 0.144 um deep and
0.024 um wide and lies on a track of 0.048 um pitch with a 0.012 um offset from the origin. Place
the origin on a multiple of 0.048 um in both directions, so that the pins land on your M4 and M5
tracks. Neither side of the outline is a whole number of tracks (275.40 um is 5,737.5 and 627.04 um
is 13,063.3), so set columns at a pitch of at least 275.424 um across and 627.072 um up, not
edge to edge.

Orientation and abutment
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 54

   * - Orientation
     - PLL corner
     - Signal pins
     - Use
   * - R0
     - north-west
     - west, south
     - as built
   * - MY
     - north-east
     - east, south
     - allowed, with a bump map of its own
   * - MX
     - south-west
     - west, north
     - not allowed
   * - R180
     - south-east
     - east, north
     - not allowed
   * - R90, R270
     -
     -
     - not allowed

MY keeps the streams on the south edge and the PLL on the north edge, and its pins stay on track
with the origin on the 0.048 um grid. Its M9 bands move, however. A mirrored VDD band lies within
1.62 um of where an unmirrored column has a VSS band, so a mirrored column needs the mirror image of
the bump list (x becomes 275.40 - x). MX and R180 turn the streams to the north and put the PLL in a
south corner, away from where the fabric delivers the streams and the reference. They also move the
west pins off the M4 tracks, because the height is not a whole number of tracks. A rotation by 90
degrees turns the rows, which the ASAP7 cells do not allow.

Two columns may abut only along edges without pins. An R0 column and an MY column may therefore
stand back to back, east edge to mirrored east edge, with their PLLs at the two outer corners. Never
abut the west or south edge of an R0 column (the east or south edge of an MY column), since you must
route to its pins from outside. The west strip holds 155 pins in 15.6 um of edge and the south edge
526 pins in 101 um, so leave a channel in front of each. The north edge may meet anything that
stays outside the outline.

PLL ring
~~~~~~~~

The PLL (60 x 48 um) is placed at (10.044, 569.04) um with its pins on its east edge. Its ring of
10 um is part of the column and spans x 0 to 80.044 um and y 559.04 to 627.04 um, so it reaches
the west and north edges. Below M8, nothing but the PLL's own supply crosses the PLL or its ring.
The only opening is a corridor on M4 and M5 in front of the PLL pins (x 70.044 to 80.044 um,
y 574.04 to 587.68 um), through which the column's own nets reach the PLL. The abstract shows the
ring as an obstruction on M1 to M7.

The column uses every layer from M1 to M9 across its outline, for its own signals up to M7 and for
its grid above, so route none of your signals or straps over it.

Power
-----

The column is fed from bumps that land on its M9 straps. VDD and VSS reach every tile and the
top-level cells, and VDDA reaches only the PLL, which shares VSS with the core. The core grid stops
at the PLL ring. Over the PLL, M9 carries a VDDA band of three straps 3 um apart at x = 34.89 to
40.89 um, with one bump of its own, and two VSS bands of three straps at x = 16.89 to 22.89 um and
52.89 to 58.89 um, each with two bumps. The PLL's VSS straps are also joined across the ring to the
core VSS bands below them.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Layer
     - Straps
   * - M8
     - 1.92 um straps, horizontal, VDD and VSS in turn every 3 um
   * - M9
     - vertical bands of three 1.92 um straps 6 um apart. A VDD band starts every 36 um from
       x = 13.89 um and a VSS band every 36 um from x = 31.89 um.
   * - M7
     - 0.544 um pairs every 10.8 um over the core and every 2.72 um over the tiles

Each bump is a 16 um pad over one band, and bumps follow each other along a band at 36 um or less.
``signoff/column.bumps.toml`` lists the feed points that the sign-off's drop analysis used: the
middle of every bump and 6 um either side of it, on each strap of its band. Place one of your
bumps at every bump position of that list. The power grid stage writes the list
(``make column-pdn COLUMN_WRITE_BUMPS=1``).

.. list-table::
   :header-rows: 1
   :widths: 10 30 16 22 22

   * - Rail
     - Bumps (make-signoff-r7)
     - Power
     - Current at 0.63 V
     - Per bump
   * - VDD
     - 134 on eight bands (16 on each of the two bands below the ring, 18 on the others)
     - 586.1 mW
     - 0.93 A
     - 6.9 mA
   * - VSS
     - 126 on seven core bands (16 on each of the two below the ring, 18 on the others), and 2 on
       each of the PLL's two VSS bands
     - 590.1 mW
     - 0.94 A
     - 7.4 mA
   * - VDDA
     - 1, at (37.89, 589.04) um over the PLL's VDDA band
     - 4.0 mW
     - 6.3 mA
     - 6.3 mA

The power is that of the make-signoff-r7 sign-off on the workload run at TT and 1.0 GHz, 590.13 mW
in all, with each tile counted at the 72.32 mW of its own run and the PLL at the datasheet's 4 mW. The
currents are that power divided by the slow corner's 0.63 V, which bounds them from above. The drop
analysis applies the same power at 0.70 V and so draws about 10% less current.

The static drop limit is 2% of 0.63 V (12.6 mV) on each rail, counted from the bump down. A tile
takes 0.5% (3.15 mV) and the column grid 1.5% (9.45 mV), because their drops add. The analysis
holds every bump at the ideal supply, so none of the 2% is left for the package and bumps. Budget
their drop separately.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Rail
     - Tile
     - Column
     - Sum
     - Limit
   * - VDD
     - 2.04 mV
     - 6.99 mV
     - 9.03 mV
     - 12.6 mV
   * - VSS
     - 2.00 mV
     - 7.70 mV
     - 9.70 mV
     - 12.6 mV
   * - VDDA
     -
     - 0.48 mV
     - 0.48 mV
     - 12.6 mV

The figures are those of make-signoff-r7. The sign-off judges each level's share as a percentage
of 0.70 V, the supply of its analysis (tile 0.29%, column 1.10% at most), and ``make check-ir``
judges the sums against 12.6 mV. Every share and every sum is within its limit. The VDDA bump
feeds the PLL's M8 pins through the via stack under its own band, which is why its drop is small.
It must sit exactly where the list puts it.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Port
     - Dir
     - Use
   * - ``ref_clk``
     - in
     - 100 MHz reference of this column's PLL, also the clock of its PLL controller
   * - ``core_clk_out``
     - out
     - the 1.0 GHz core clock, forwarded from the tree at the mean arrival at the stream port
       registers, the reference of the streams and of ``scan_in`` and ``scan_out``
   * - ``axil_clk_out``
     - out
     - the 500 MHz AXI4-Lite clock, forwarded after the clock gate at the mean arrival at the
       AXI4-Lite port registers, the reference of every ``s_axil_*`` port
   * - ``scan_clk``
     - in
     - 100 MHz shift clock, used only while ``test_mode`` is high

Every column takes its own ``ref_clk``. Its PLL multiplies the reference by ten, and the core clocks
of two columns have no fixed phase even when one reference feeds both. Treat each column as a clock
domain of its own.

Each interface's budgets count from the rising edge of its own forwarded clock, as the interface
specification gives in section Port timing: the streams and the scan ports 400 ps in and 450 ps out
from ``core_clk_out``, and AXI4-Lite 1.0 ns each way from ``axil_clk_out``. Time your side of each
port against that clock, never against the PLL output, the reference or the other forwarded clock.

``axil_clk_out`` is high for the first 500 ps of every second core period. Run your AXI4-Lite master
on ``axil_clk_out`` itself. The two forwarded clocks are synchronous but not aligned, because each is
balanced to its own registers: ``axil_clk_out`` leaves the column ahead of ``core_clk_out``. If your
fabric passes data between logic on the two clocks, time those paths with the latency that the
chip-top constraints give ``axil_clk_out`` (see Views). With both edges at zero, a hold path from
``core_clk_out`` to ``axil_clk_out`` passes by the offset that it does not see.

.. list-table:: ``axil_clk_out`` against ``core_clk_out`` in functional mode (release 1.1, make-signoff-r7)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - Offset without on-chip variation
     - Early latency in the constraints
     - Late latency in the constraints
   * - SS
     - -22.6 ps
     - -78.9 ps
     - +38.7 ps
   * - TT
     - -50.5 ps
     - -95.0 ps
     - -3.2 ps
   * - FF
     - -67.6 ps
     - -105.7 ps
     - -27.8 ps

The offset is the difference of the two ports' mean clock arrivals in timing of the column's
extracted netlist on the tile's model, with the specification's 10 fF on each port, negative where
``axil_clk_out`` leads. The latencies take the column's 5% on-chip variation on each branch beyond
the clock root's multiplexer, which both clocks share, and are the range within which the edge of
``axil_clk_out`` lies relative to that of ``core_clk_out``. At SS that range reaches past zero, so
``axil_clk_out`` can also lag. The figures come from ``make handoff`` in release 1.1's sign-off run
(make-signoff-r7), whose read-back matched them with the extracted layout within 5 ps. The flat
check of the same build, on both levels' netlists, put ``axil_clk_out`` 19.4 ps ahead at SS and
66.3 ps at FF, inside the range of the constraints. The figures change with each build: take those
of your hand-off folder's constraints.

Resets
------

Each reset pin is active low and asynchronous at the pin, and each enters a synchronizer of its own
domain. A reset pin is bounded by 1.0 ns to its synchronizer and has no hold check. Because
``core_rst_n`` and ``axil_rst_n`` are synchronized in clocks that come from the PLL, they act only
while the PLL runs. ``ref_rst_n`` holds both PLL-clocked domains in reset by itself.

At power-up:

1. Start ``ref_clk`` with all three resets low. ``core_clk_out`` stays low.
2. Release ``ref_rst_n``. The PLL controller resets the PLL with the factor 10 (1.0 GHz), waits for
   lock and releases both PLL-clocked domains within four reference cycles after lock. The
   datasheet gives no lock time, and the Verilog model locks after 32 reference cycles.
3. Release ``core_rst_n`` and ``axil_rst_n`` at any time after ``ref_rst_n``.
4. Read STATUS until it returns 1 (PLL locked, core domain out of reset). A read issued earlier
   waits, because the slave holds its ready outputs low until its domain leaves reset.

A legal write of PLL_CFG (5 to 10, for 500 MHz to 1.0 GHz) starts a relock. The column stops its
ingress stream, answers the write, stops taking AXI4-Lite accesses, finishes the egress packet under
way, resets the PLL with the new factor and releases its domains after lock. ``core_clk_out`` is low
while the PLL is in reset and then runs at the new frequency. Timing is signed off at 1.0 GHz only,
and every lower factor gives more time.

You can write PLL_CFG whatever the tiles and the ingress stream are doing, and no tile needs to be
armed first. While your egress receiver takes beats, a relock ends within 450 ns of the write
response plus the time that the receiver needs to take the rest of the egress packet under way, as
the interface specification derives in section Relock. The tiles lose their state in the relock,
including their armed copies, results that have not drained and any fill that the relock cuts.
After the relock, arm each tile again and send a cut fill again in full. Software written for
release 1.1, which armed every tile that it sent a fill to before it wrote PLL_CFG, works unchanged.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Event
     - What continues
   * - ``core_rst_n`` alone
     - The AXI4-Lite slave and the column registers. Tile windows answer SLVERR and both
       streams are held.
   * - ``axil_rst_n`` alone
     - The tiles and both streams. A tile access in flight completes on the core side, and a
       PLL_CFG write taken before the reset still relocks the column with its own factor.
   * - ``ref_rst_n``
     - Nothing. The whole column restarts, and the stream partners must restart their packets.
   * - Loss of lock
     - The PLL setting and the in-packet flags. Both PLL-clocked domains are held in reset
       until lock returns.
   * - Relock
     - The new PLL setting and the in-packet flags. The egress packet under way is finished
       first, and both PLL-clocked domains are then reset until the PLL has locked.

The interface specification gives the ports during and after each of these in section Resets,
relock and loss of lock, including the shortest reset pulses and an access in the first cycle
after each reset.

Stream partners during a relock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Your ingress source sees ``s_axis_tready`` fall at the start of a relock, no later than the cycle
in which ``s_axil_bvalid`` rises for the PLL_CFG write, which can be in the middle of a packet. It
needs no special handling. Keep the beat on offer as AXI4-Stream requires, and go on sending after
the release. The column takes the rest of the cut packet up to and including the beat with
``s_axis_tlast`` and drops it, and then starts a new packet. The beats that it took before the
relock are lost with the tile's state.

The rule for your egress receiver is unchanged. Keep taking beats, because the column finishes the
egress packet under way before it resets its domains, and the relock waits while
``m_axis_tready`` is low. A relock therefore ends no egress packet with a terminating beat, unless
the PLL loses lock while the relock waits.

Scan
----

Hold ``test_mode`` high for the whole test. It selects ``scan_clk`` at both clock multiplexers and
opens every clock gate, so every register runs on ``scan_clk``. Raise ``scan_en`` to shift at up to
100 MHz. The shift budgets are 3.0 ns each way from the mean arrival of ``scan_clk``.

Chain i runs from ``scan_in[i]`` through a share of the top-level registers and then chain
(i mod 2) of tile (i div 2), and ends on a top-level register beside ``scan_out[i]``. A lockup
latch sits where the chain enters the tile, and another wherever it changes clock branch in the
top level.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Chains (make-signoff-r7)
     - Flip-flops
     - Lockup latches
     - At ``scan_out``
   * - 0, 2, 4, ... 14
     - 1,708
     - 1
     - true
   * - 1, 3, 5, ... 13
     - 1,707
     - 1
     - inverted
   * - 15
     - 1,702
     - 4
     - true

The chains hold all 27,315 scan flip-flops, and a full load takes 1,708 shifts (17.1 us at
100 MHz). The 21 flip-flops of the synchronizers and reset stages stay out of the chains. The flow
deals the top-level registers to the chains by place, so the lengths change from run to run. Only
shift is a signed-off mode. A capture cycle with ``scan_en`` low is not timed.

Views
-----

``make handoff`` writes the views of the routed databases into ``build/handoff/``, and
``MANIFEST.tsv`` there gives each file's kind, corner or mode, run, commit and SHA-256.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Contents
   * - ``column/tmt_column.gds``
     - layout, with the tile's GDS merged in
   * - ``column/tmt_column.v``
     - netlist without physical cells
   * - ``column/tmt_column_phys.v``
     - netlist with the physical cells (taps, fill)
   * - ``column/tmt_column_SS.spef``, ``_TT``, ``_FF``
     - extracted parasitics of the top level
   * - ``column/tmt_column_func_ss.sdc``, ``_tt``, ``_ff``
     - chip-top constraints of the functional mode, one file a corner
   * - ``column/tmt_column_shift_ss.sdc``, ``_tt``, ``_ff``
     - chip-top constraints of the shift mode, one file a corner
   * - ``column/tmt_column.lef``
     - abstract, with the PLL ring as an obstruction below M8 and the supply pins on M8 and M9
   * - ``column/tmt_column_ss.lib``, ``_tt``, ``_ff``
     - late timing models, each written in a session of its own
   * - ``column/tmt_column_ss_early.lib``, ``_tt_early``, ``_ff_early``
     - early timing models of the same corners
   * - ``tile/``
     - the tile's LEF, Liberty at SS, TT and FF, GDS and netlist
   * - ``pll/``
     - the PLL's LEF, Liberty and Verilog model, as committed in ``views/tmt_pll``

The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C). Both modes, ``func``
and ``shift``, are signed off at SS and FF with 5% on-chip variation. The kit has one set of RC
rules, so the three SPEF files are copies of the flow's one extraction. The sign-off extracts again
with its own via resistances, so its figures can differ from a run on these files by a few
picoseconds.

The constraints name the column's ports. Map each port to the pin of your column instance, and read
the file of the mode and corner that you time, since the forwarded clocks' latencies differ from
corner to corner. Each clock is defined at a port and named after it: ``core_clk_out`` with the
1.0 GHz waveform and ``axil_clk_out`` with that of ``axil_clk``, 2 ns with the first 500 ps high.
In functional mode ``core_clk_out`` has no latency and ``axil_clk_out`` the latencies of the
Clocks table, and ``scan_clk`` is held at 0. In shift mode both forwarded clocks carry ``scan_clk``
with a period of 10 ns, and each has its insertion delay from the ``scan_clk`` pin as its source
latency, early and late. The reset pins carry no arc in the models and get no constraint, so bound
your own reset paths to them. OpenSTA times no budget that is set on a pin of the model instance
itself, because it forms no path from an input delay to a check on the same pin, so either time
your own logic up to the column's pins or set the budgets on the ports of a wrapper that brings
those pins out, as ``make handoff-check`` does. Derates, loads and driving cells are yours to set. The flow's own
constraints in ``flow/column`` count from a register at the mean clock arrival instead, through
the procedure ``at_mean_arrival`` of the sign-off installation, and are not meant for the chip top.

.. list-table:: Source latencies in shift mode, from the ``scan_clk`` pin (first release 1.1 build)
   :header-rows: 1
   :widths: 16 42 42

   * - Corner
     - ``core_clk_out``, early to late
     - ``axil_clk_out``, early to late
   * - SS
     - 511.1 to 585.7 ps
     - 489.2 to 556.2 ps
   * - TT
     - 413.0 to 473.4 ps
     - 367.1 to 416.3 ps
   * - FF
     - 359.6 to 412.5 ps
     - 299.2 to 338.5 ps

Timing models
~~~~~~~~~~~~~

Each model is the cell ``tmt_column`` with ``core_clk_out`` and ``axil_clk_out`` as clock pins.
Every ``s_axil_*`` arc is related to ``axil_clk_out`` and every other arc to ``core_clk_out``, and
each counts from the edge at its own pin. An output that a domain reset holds low also has an arc
from ``ref_clk``, which launches the PLL controller's reset and is asynchronous to both forwarded
clocks. A port without an arc needs none: the resets, ``ref_clk``, ``scan_clk``, ``test_mode`` and
``scan_en``, the inputs that reach no register, and the outputs that the column holds constant.
``make handoff`` fails on any other port without an arc. In the first release 1.1 build these are
``s_axil_awaddr[1:0]``, ``s_axil_araddr[1:0]`` and ``s_axil_wdata[31:16]``, which reach no register,
and ``s_axil_bresp[0]``, ``s_axil_rresp[0]`` and nine bits of ``s_axil_rdata``, which are held at 0.

Each corner has a late and an early model. Read ``tmt_column_ss.lib`` as the late library
(``read_liberty -max`` in OpenSTA) and ``tmt_column_ss_early.lib`` as the early one
(``read_liberty -min``). The early model differs only in its clock-to-output arcs, which hold each
output's earliest change instead of its latest. Both hold the same setup and hold requirement for
every input, the largest over the input's paths, counted from the latest forwarded edge for setup
and from the earliest for hold, so neither check is optimistic whichever library your tool takes
it from.

Where a view is only an approximation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A timing model has clock pins only at ports, while the column's clocks start inside it at the
  PLL. The models therefore move every arc by its forwarded clock's delay from the PLL pin, and
  keep both forwarded clocks as output pins, from which OpenSTA warns (message 1212) that their
  timing groups start. They cannot show the clock gate or the scan clock multiplexer at the PLL
  output, and cover the functional mode only.
* An input's setup and hold requirements are single values, taken with a ``BUFx4_ASAP7_75t_R``
  driving the input as the interface specification assumes. A stronger driver has a faster edge
  and needs a little more hold.
* The models carry no on-chip variation. The sign-off applies 5% to every cell and wire, and the
  constraints apply it to the forwarded clocks' latencies.
* The abstract LEF obstructs M1 to M7 over the whole outline, the PLL ring included, and gives
  ``VDD``, ``VSS`` and ``VDDA`` as pins on their M8 and M9 straps.
* The tile appears in the column's own checks as its abstract LEF and its Liberty. Its GDS and
  netlist are complete, and flat timing reads both levels' netlists and parasitics.
* The SRAM (``fakeram_256x64``) has a timing view at the typical corner only. Its delays take a
  derate of 10% instead of 5% at every corner.
* The PLL views are written from the datasheet figures, as the document PLL views describes. No
  view is characterized.

Read-back
~~~~~~~~~

``make handoff-check`` reads the views back in fresh sessions. It compares the manifest with the
folder and checks the abstract. At each corner it compares each model's port figures, setup and
hold, latest and earliest output, with flat timing of the column's netlist and parasitics on the
tile's Liberty. It then applies each mode's constraints at a chip top that holds one column model
and three fabric registers on the two forwarded clocks, and fails when OpenSTA's ``check_setup``
warns, when a column pin that the model times has no constrained path for setup or for hold, or
when a port or clock that the constraints name matches nothing. The forwarded clocks' latencies as
OpenSTA applies them at the fabric registers are compared with flat timing. Every comparison has a
tolerance of 5 ps. ``make handoff-faults`` runs the read-back on three bad copies of the folder's
files and must see each rejected: constraints without the input delay of ``s_axil_wvalid``,
constraints that budget the removed port ``axil_phase``, and an early model that holds the latest
outputs.

In release 1.1's sign-off run (make-signoff-r7) all 150 judged figures agreed with flat timing:
setup and hold within 0.1 ps, the latest outputs within 0.8 ps, the earliest within 1.0 ps, and the
latencies as applied within 0.1 ps. The earliest output came up to 151.7 ps before the latest
(``s_axis_tready`` at SS), which the early models carry. Both modes' constraints passed
``check_setup`` at every corner, with 641 column pins constrained for setup and hold. ``make
handoff-faults`` on that build's folder rejected all three bad copies.

Estimates
~~~~~~~~~

These figures rest on the typical-only SRAM model or on an abstract, and are estimates:

* the tile's setup and hold on paths to and from the SRAMs, and the bank read of about 465 ps
  (the tile's worst paths in make-signoff-r7 do not touch an SRAM: setup +101.5 ps at SS from
  ``out_ready`` into the drain, hold +13.0 ps at FF on a scan input),
* the column's own slack (+46.6 ps setup at SS in ``func``, +8.0 ps hold at FF in both modes in
  make-signoff-r7), timed on the tile's Liberty, while flat timing of both levels removes the
  tile's abstract but keeps the SRAM model,
* the power (72.32 mW a tile, 62.6 mW of it in the SRAMs, 590.13 mW a column) and the currents
  above,
* the column's drop, for which each tile's current enters its M6 pins along its centre line and the
  PLL's 4 mW is a load at its pins,
* the column's DRC and LVS, which trace the tile to its pins and take the PLL as its LEF pins.

Known weaknesses
----------------

* ``ref_rst_n`` clears the in-packet flags, so reset the stream partners with it.
* A relock cuts the ingress packet under way, and the fill that it carried must be sent again.
* Clock skew across both levels is 81.1 ps at SS, within 100 ps, but 115.8 ps at FF, where it is
  not judged (make-signoff-r7), because the clock gate's tap, which is cell delay, speeds up more
  from SS to FF than the tiles' wire-heavy clock paths.
* The flow's ECO stage routes every net of the column again when it has anything to repair, so
  a small repair costs a full detailed route.
