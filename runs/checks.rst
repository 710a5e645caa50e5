checks: cross-level checks on the routed tile and column
========================================================

The sign-off command judges each level alone. Four scripts in ``flow/check`` cover what the hierarchy adds: flat
timing of the column through its eight tiles, clock insertion and skew over the registers of both levels, the
static IR drop of both levels added per rail, and the SLVT share of each level. Each prints its figures and ends on
``CHECK PASS name`` or ``CHECK FAIL name: reason``, with a non-zero exit on a fail.

.. list-table::
   :header-rows: 1

   * - Target
     - Reads
     - Fails on
   * - ``check-flat``
     - both final netlists, the column's SPEF and the tile's SPEF at each ``u_tile`` instance, the column SDCs
     - negative setup or hold slack in ``func`` or ``shift`` at SS or FF, an unconstrained endpoint, an
       unannotated driver, a tool line it does not know, a missing file
   * - ``check-clock``
     - the clock arrivals tabulated by the functional sessions of ``check-flat``
     - insertion from ``u_pll/clk_out`` over 600 ps (``core_clk``) or 700 ps (``axil_clk``), or skew over 100 ps
       across both clocks, at SS; a forwarded clock more than 10 ps from the mean arrival at its own port
       registers, at SS or FF; a missing or unparsed row, or a corner left out
   * - ``check-ir``
     - the ``ir`` items ``drop/VDD``, ``drop/VSS`` and ``drop/VDDA`` of both levels' ``report.json``
     - a rail whose drops add to more than 12.6 mV (2% of 0.63 V), a missing report, check or item
   * - ``check-slvt``
     - both final netlists and the cell LEFs
     - more than 32% SLVT among the standard cells of a level, a missing netlist, a master without a LEF class

Each level's inputs are read from its sign-off folder (``layout/final.v``, ``parasitics/SS.spef`` and
``FF.spef``, ``report.json`` under ``build/signoff/tile`` and ``build/signoff/column``). ``CHECK_TILE`` and
``CHECK_COLUMN`` move a whole level, and ``CHECK_TILE_NETLIST``, ``CHECK_TILE_PARASITICS``, ``CHECK_TILE_REPORT``
and their column twins move one input. The flat sessions run three at a time (``CHECK_JOBS``) and are kept under
``build/check/flat``, where ``check-clock`` reuses them while their inputs are unchanged.

Inputs of these runs
--------------------

The tile is the routed tile whose partial sign-off run left its netlist, parasitics and report in
``build/signoff-route/tile``. The column had only been placed, so its inputs were written in a scratch session
from ``build/column/4_place.odb``: a stock clock tree (``clock_tree_synthesis`` with sink clustering and without
insertion-delay balancing, which crashed), the netlist without tap cells, and placement-estimated parasitics, used
for both corners. ``estimate_parasitics`` writes no net that the PLL drives, so the two-pin net ``pll_clk`` was
added to that SPEF by hand (4 fF, 20 ohm). The column's ``report.json`` is a copy of the tile's with a ``drop/VDDA``
item of 2.10 mV added. Every column figure below therefore describes these development inputs, not the design.

::

   make checks CHECK_TILE=build/signoff-route/tile CHECK_COLUMN=build/check-dev/column-cts CHECK_BUILD=build/check-dev/run3
   make check-faults CHECK_TILE=build/signoff-route/tile CHECK_COLUMN=build/check-dev/column-cts

A session of flat timing took about 5 minutes and 3.2 GB for 13,664 column and 201,888 tile cells (2,898 column and
24,696 tile clock pins).

Flat timing
-----------

Every driver was annotated in all four sessions. The 252 drivers that report_parasitic_annotation lists have no
load (unused address bits, the clock tree's dummy loads) and are counted apart. Four synchronizer inputs are bounded
by ``set_max_delay`` alone and pass as constrained. The only tool lines besides the script's own were OpenSTA's
warning 1554 on ``u_pll/lock``, which the check accepts with its reason (the lock pin has no arc in the PLL view).
In shift mode ``scan_clk`` reached all 27,594 clock pins, because the sessions read copies of the sequential Liberty
without the condition on the clock gates' CLK to GCLK arc. With the kit's own files, a scratch session at shift SS
reached only 14,908 of them, and the check would have failed on 16,271 unconstrained endpoints, since OpenSTA passes
no edge through a gate whose SE is held at 1.

::

   flat: mode   corner  setup WNS    setup TNS   hold WNS     hold TNS  (ps)
   flat: func   SS         -574.4     -42713.4      -59.8      -5781.4
   flat: func   FF         -289.7      -1069.2      -61.2     -23457.1
   flat: shift  SS          336.6          0.0     -645.8     -17254.8
   flat: shift  FF          524.3          0.0     -489.8     -33040.1
   flat: func SS worst setup    -574.4 ps  u_tile0/u_drain.ring_data[21]_reg/QN -> scan_out[0]
   flat: func SS worst hold     -59.8 ps  tile_cfg_req[7]_reg/QN -> u_tile7/u_registers.request_data[11]_reg/D
   CHECK FAIL flat: func SS: setup WNS -574.4 ps (and 5 more)

The column had no repair after its tree, so these misses say nothing about the design. Two kinds are worth
watching on the routed column, because only flat timing sees them: the tile's scan outputs reach ``scan_out`` in
functional mode against the 450 ps output budget, and the column's configuration request registers meet the
tiles' request registers with hold at -60 ps at both corners.

The bad input was the column's SS SPEF cut after 7,302 of its 14,604 nets. The cut parasitics made setup look
better (WNS -200.0 ps), which is why annotation is judged first::

   flat: func SS: tiles 8 ...; unannotated drivers 9768 (unloaded 595); max-delay bounded endpoints 4
   CHECK FAIL flat: func SS: 9768 unannotated drivers in report_parasitic_annotation _10875_/Y _10878_/Y ... (and 3 more)

Clock insertion and skew
------------------------

Each arrival is the late arrival of the clock's rising edge at the pin, counted from ``u_pll/clk_out`` and taken
from the sessions with their 5% derates. Clock gates are tree cells and are left out. ``axil_clk`` counts from the
same pin, since it is generated at the gate from ``core_clk``, and both clocks form one group for skew.

::

   clock: func SS core_clk: 27468 pins (24696 in tiles, 64 SRAM), insertion 320.1 to 575.8 ps, limit 600 ps
   clock: func SS axil_clk: 102 pins (0 in tiles, 0 SRAM), insertion 496.9 to 501.0 ps, limit 700 ps
   clock: func SS skew over core_clk and axil_clk: 255.6 ps (u_distributor.beat_data[67]_reg/CLK at 320.1,
          u_tile6/u_compute.g_column[0].u_mac_column.g_lane[3].g_digit[3].middle_reg/CLK at 575.8), limit 100 ps
   clock: func FF skew over core_clk and axil_clk: 166.2 ps (...), limit 100 ps
   CHECK FAIL clock: func SS: skew 255.6 ps over 100 ps (...)

The stock tree does not allow for the tiles' own insertion, so the skew is that of the development column.

The bad input was a copy of ``flow/column/func.sdc`` with a ``set_assigned_delay`` of 700 ps on the net into the
clock pin of the first SRAM of ``u_tile7``. The first attempt used ``set_annotated_delay``, which this OpenSTA
does not have; the check then failed on the unparsed error line, and ``check-faults`` refused that as the wrong
cause, as it should::

   clock: func SS core_clk: 27468 pins (24696 in tiles, 64 SRAM), insertion 320.1 to 1283.7 ps, limit 600 ps
   clock:   latest   1283.7 ps  u_tile7/g_set[0].u_bank_set.g_bank[0].u_sram.u_memory/clk (fakeram_256x64)
   CHECK FAIL clock: func SS: core_clk insertion 1283.7 ps at u_tile7/g_set[0].u_bank_set.g_bank[0].u_sram.u_memory/clk over 600 ps (and 1 more)

Forwarded clocks
----------------

Each forwarded clock is judged against its own register group only: ``core_clk_out`` against the registers that
the stream ports reach, on ``core_clk``, and ``axil_clk_out`` against the registers that the ``s_axil_*`` ports
reach, on ``axil_clk``. Every time is midway between the early and the late arrival of the rising edge. The check
also prints the offset of ``axil_clk_out`` from ``core_clk_out`` (the first less the second) at SS and at FF, and
fails where either figure is missing at either corner.

OpenSTA stops a clock at a port where another clock is generated, so each port is read on its own generated clock,
whose source latency is the carried clock's arrival at the port. This was tried on a small hand-made netlist (one
buffer from the core clock root to ``core_clk_out``, one from the clock gate's output to ``axil_clk_out``) before
the new column existed. Only the generated clock reached each port, at 59.94 ps and 51.56 ps, equal to the carried
clocks at the buffer outputs, and the late forwarded clock fault (60 ps on the net of ``axil_clk_out``) moved the
port to 111.56 ps. With a wrong net name the fault stops the session instead of planting nothing.

Before the build, the check ran on hand-made session folders (a few register arrivals and two port rows at each
corner). Every bad table failed:

.. list-table::
   :header-rows: 1

   * - Table
     - Last line
   * - good, 24 ps between the groups at SS and 65 ps at FF
     - ``CHECK PASS clock``, with ``axil_clk_out less core_clk_out: -24.0 ps`` at SS and ``-63.0 ps`` at FF
   * - ``axil_clk_out`` 61 ps late at SS
     - ``func SS: axil_clk_out +63.0 ps from the mean arrival at the axil port registers, over 10 ps``
   * - ``core_clk_out`` 213 ps late at FF
     - ``func FF: core_clk_out +214.0 ps from the mean arrival at the stream port registers, over 10 ps``
   * - no ``axil_clk_out`` row at FF
     - ``func FF: 0 arrivals at axil_clk_out in .../func_FF/forward.tsv, one finite expected (and 1 more)``
   * - a port row without its time
     - ``func SS: 1 unparsed lines in .../func_SS/forward.tsv, first line 9 ...``
   * - a time that is not a number, or ``inf``
     - an unparsed line, or ``1 arrivals at axil_clk_out ..., one finite expected``
   * - two ``axil_clk_out`` rows
     - ``func SS: 2 arrivals at axil_clk_out ..., one finite expected``
   * - ``axil_clk_out`` read on ``core_clk``, or an ``axil_phase`` row
     - an unparsed line
   * - the SS session only
     - ``func FF: no session, so neither forwarded clock is judged at FF``

The good table also shows that a ``core_clk_out`` 26 ps from the AXI4-Lite registers passes, since only the
stream port registers bind it now. The hand-made folders were scratch files and are not committed.

The first build with ``axil_clk_out``, column-r16 on tile-r15 (the tile and column finals, each timed by ``signoff run
--only timing`` into a scratch folder, whose netlists and parasitics the check read) passed. Only the generated
clock reached each port, in both sessions::

   make check-clock CHECK_TILE=/var/cache/check-dev/signoff/tile CHECK_COLUMN=/var/cache/check-dev/signoff/column CHECK_BUILD=/var/cache/check-dev/check

   flat: forwarded_axil_clk_out on axil_clk_out, clocks at the port axil_clk_out
   clock: func SS core_clk_out at 498.7 ps (as core_clk_out), stream port registers on core_clk 490.8 to 511.5 ps over 534 pins, mean 499.2 ps, offset -0.5 ps, tolerance 10 ps
   clock: func SS axil_clk_out at 483.4 ps (as axil_clk_out), axil port registers on axil_clk 473.1 to 482.6 ps over 63 pins, mean 476.9 ps, offset +6.5 ps, tolerance 10 ps
   clock: func FF core_clk_out at 356.8 ps (as core_clk_out), stream port registers on core_clk 352.1 to 362.8 ps over 534 pins, mean 357.8 ps, offset -1.1 ps, tolerance 10 ps
   clock: func FF axil_clk_out at 294.8 ps (as axil_clk_out), axil port registers on axil_clk 291.9 to 299.9 ps over 63 pins, mean 295.3 ps, offset -0.4 ps, tolerance 10 ps
   clock: func SS axil_clk_out less core_clk_out: -15.3 ps
   clock: func FF axil_clk_out less core_clk_out: -62.0 ps
   CHECK PASS clock

.. list-table::
   :header-rows: 1

   * - Forwarded clock
     - Registers
     - Offset at SS
     - Offset at FF
   * - ``core_clk_out``
     - 534 stream port registers
     - -0.5 ps
     - -1.1 ps
   * - ``axil_clk_out``
     - 63 AXI4-Lite port registers
     - +6.5 ps
     - -0.4 ps

``axil_clk_out`` leads ``core_clk_out`` by 15.3 ps at SS and 62.0 ps at FF. Insertion was 519.8 to 576.5 ps on
``core_clk`` and 504.5 to 515.1 ps on ``axil_clk`` at SS, and skew 72.0 ps. Skew at FF (109.5 ps, from
``relock_value[5]_reg`` to a tile SRAM) is over 100 ps and recorded only.

Floorplan rule for axil_clk_out
-------------------------------

``flow/check_floorplan.py`` holds ``axil_clk_out`` to the west edge and to the span of the AXI4-Lite pins
(``s_axil_*`` and ``axil_rst_n``), widened at each end by the widest gap between neighbouring pins of the group,
since the floorplan places ``axil_clk_out`` first, north of ``axil_rst_n``. The pin-side rule alone expects every
pin that is not a stream pin or ``core_clk_out`` on the west edge, so it cannot see a clock pin among the wrong
group. On the placed column of the new design (``build/column/4_place.odb``, copied to a scratch folder) every rule
passed::

   check_floorplan: PASS pin_sides: 0 pins on the wrong side
   check_floorplan: PASS axil_clk_out_pin: axil_clk_out west at y 553.596 um, AXI4-Lite span 542.364 to 553.596 um (116 pins, widest gap 0.096 um)
   check_floorplan: PASS column, 0 failed

The routed column (``build/column/final.odb``) gave the same ``axil_clk_out_pin`` line and passed every rule.
The bad inputs were two copies of that database with the pin of ``axil_clk_out`` moved on the west edge: one slot
north into the gap before the test pins, and in among the test pins next to ``scan_in[0]``. Both passed the
pin-side rule and failed the new one::

   check_floorplan: FAIL axil_clk_out_pin: axil_clk_out west at y 553.692 um, AXI4-Lite span 542.364 to 553.596 um (116 pins, widest gap 0.096 um)
   check_floorplan: FAIL column, 1 failed
   check_floorplan: FAIL axil_clk_out_pin: axil_clk_out west at y 557.100 um, AXI4-Lite span 542.364 to 553.596 um (116 pins, widest gap 0.096 um)
   check_floorplan: FAIL column, 1 failed

IR sum
------

The check takes each rail's drop in millivolts from the item's text and compares the sum with 2% of 0.63 V. Note
that the sign-off command gives its percentages against 0.70 V (3.34 mV reads 0.477%).

::

   ir: rail   tile mV  column mV   sum mV   % of 0.63 V  (limit 12.6 mV, 2%)
   ir: VDD      3.34       3.34     6.68       1.06
   ir: VSS      9.51       9.51    19.02       3.02
   ir: VDDA        -       2.10     2.10       0.33
   CHECK FAIL ir: VSS drop 19.02 mV (3.02%) over 12.6 mV

VSS fails because the column's figures are the tile's copied. The tile's own VSS drop (9.51 mV, 1.51% of 0.63 V)
is three times its 0.5% share and leaves the column 3.09 mV. The bad input was a copy of the tile's report with ``drop/VDD``
raised to 13.0 mV::

   ir: VDD     13.00       3.34    16.34       2.59
   CHECK FAIL ir: VDD drop 16.34 mV (2.59%) over 12.6 mV (and 1 more)

SLVT share
----------

Standard cells are the masters whose LEF class is ``CORE`` (ties included). Macros (class ``BLOCK`` and the tile
instances at the column) and physical-only cells (spacers, decaps, taps) are left out.

::

   slvt: tile: 25236 standard cells, 401 SLVT, 1.6% (limit 32%); left out 8 macros and 0 physical-only cells
   slvt: column: 13664 standard cells, 647 SLVT, 4.7% (limit 32%); left out 9 macros and 0 physical-only cells
   CHECK PASS slvt

The bad input was a copy of the tile netlist with RVT and LVT cells renamed to their SLVT twins up to 40%::

   slvt: tile: 25236 standard cells, 10094 SLVT, 40.0% (limit 32%); left out 8 macros and 0 physical-only cells
   CHECK FAIL slvt: tile: SLVT 40.0% of 25236 cells over 32%

Faults
------

``make check-faults`` writes each bad input under ``build/check/faults`` and passes only when the check exits
non-zero with the expected cause on its last line.

.. list-table::
   :header-rows: 1

   * - Check
     - Good input
     - Bad input
     - Figure on the bad input
   * - flat
     - 0 unannotated drivers
     - column SPEF cut in half
     - 9,768 unannotated drivers
   * - clock
     - 553.8 ps at the SRAM clock pin, 575.8 ps worst
     - 700 ps on the net into that pin (735 ps derated)
     - 1,283.7 ps insertion
   * - clock
     - ``core_clk_out`` -0.5 ps from the stream port registers at SS
     - 60 ps on the net into ``core_clk_out``
     - +58.7 ps
   * - clock
     - ``axil_clk_out`` +6.5 ps from the AXI4-Lite port registers at SS
     - 60 ps on the net into ``axil_clk_out``
     - +65.7 ps
   * - ir
     - VDD 6.68 mV
     - tile VDD drop 13.0 mV
     - VDD 16.34 mV
   * - slvt
     - tile 1.6%
     - 9,693 cells renamed to SLVT
     - tile 40.0%

On the tile's full sign-off run
-------------------------------

A full sign-off run of a newer tile (25,314 cells) ended with SIGNOFF PASS in ``build/signoff/tile``. With the tile
at its default place and the same development column, ``make -k checks CHECK_COLUMN=build/check-dev/column-cts``
read its netlist, parasitics and report without a change to the scripts::

   flat: func   SS         -569.5     -40736.9      -51.3      -5137.0
   flat: func SS worst setup inside a tile: 46.6 ps  u_tile0/g_set[1].u_bank_set.stream_select_reg/QN -> u_tile0/g_set[1].u_bank_set.g_bank[1].u_sram.u_memory/wd_in[58]
   flat: func SS worst hold across the levels: -51.3 ps  u_reset_root.g_row[3].u_row_reset.rst_out_n_reg/QN -> u_tile6/u_registers.staged[194]_reg/D
   clock: func SS core_clk: 27468 pins (24696 in tiles, 64 SRAM), insertion 313.6 to 569.7 ps, limit 600 ps
   slvt: tile: 25314 standard cells, 401 SLVT, 1.6% (limit 32%); left out 8 macros and 0 physical-only cells
   ir: VDD      3.32       3.34     6.66       1.06
   ir: VSS      3.37       9.51    12.88       2.04
   CHECK FAIL ir: VSS drop 12.88 mV (2.04%) over 12.6 mV

The worst setup path inside a tile (46.6 ps, from the 1,000 worst endpoints of each path group) agrees with the
46.7 ps that the tile's sign-off run measured on the tile alone. Its drops are now 3.32 mV on VDD and
3.37 mV on VSS, within the tile's 0.5% share, so the column keeps 9.28 mV on VDD and 9.23 mV on VSS. The VSS sum
still fails here only because the column's development report repeats the earlier tile's 9.51 mV.

One earlier pass over the same inputs gave a setup arrival of about 1e38 ps at SS in both modes, at the tile's
port buffer ``u_tile1/port_buffer_out_valid`` whose net crosses into the column. The check failed on it, as it
must. Four later sessions on identical inputs, in different command orders, gave 45.9 ps for that cell and did
not repeat it, so the cause is not known.

On the first routed column
--------------------------

A routed column reached its own sign-off run in ``build/signoff-colroute/column`` at the end of this work. Its
netlist and parasitics, with the tile of ``build/signoff/tile``, gave the first flat figures of the design::

   make -k check-flat check-clock check-slvt CHECK_COLUMN=build/signoff-colroute/column CHECK_BUILD=build/check-dev/run6

   flat: mode   corner  setup WNS    setup TNS   hold WNS     hold TNS  (ps)
   flat: func   SS          -59.4       -587.3        3.0          0.0
   flat: func   FF           85.3          0.0       10.0          0.0
   flat: shift  SS          434.4          0.0     -455.7      -4032.5
   flat: shift  FF          610.9          0.0     -291.3      -2722.6
   flat: func SS worst setup inside a tile: 46.7 ps  u_tile0/g_set[1].u_bank_set.stream_select_reg/QN -> ...
   flat: func SS worst hold inside a tile: 37.6 ps  u_tile0/g_set[0].u_bank_set.g_bank[2].data[29]_reg/QN -> ...
   flat: func SS worst setup in the column: -59.4 ps  s_axis_tvalid -> u_distributor.beat_data[75]_reg/D
   flat: shift SS worst hold in the column: -455.7 ps  quiesce_reg/QN -> u_quiesce_sync.first_stage_reg/D
   CHECK FAIL flat: func SS: setup WNS -59.4 ps (and 2 more)
   clock: func SS core_clk: 27468 pins (24696 in tiles, 64 SRAM), insertion 578.0 to 642.8 ps, limit 600 ps
   clock: func SS skew over core_clk and axil_clk: 64.8 ps (...), limit 100 ps
   clock: func FF skew over core_clk and axil_clk: 102.8 ps (...), limit 100 ps
   CHECK FAIL clock: func SS: core_clk insertion 642.8 ps at u_tile0/u_compute.g_column[0].u_mac_column.g_lane[3].g_digit[3].middle_reg/CLK over 600 ps
   slvt: column: 15307 standard cells, 591 SLVT, 3.9% (limit 32%); left out 9 macros and 0 physical-only cells

Every driver was annotated, and the worst setup and hold inside a tile (46.7 ps and 37.6 ps) equal the tile's own
sign-off figures (46.693 ps and 37.597 ps), so the hierarchical parasitics join as they should. The misses are the
column's: a stream input at SS, the quiesce synchronizer's first stage in shift mode, and 43 ps of insertion over
the limit at the tiles' gated MAC registers. Skew at FF (102.8 ps) is over 100 ps but is recorded only. The column's
IR sum waits for that run's report.

With only the tile's outputs given (``make -k checks CHECK_TILE=build/signoff-route/tile``), each check printed
the tile's figures where it could and failed on the missing column outputs, for example
``CHECK FAIL flat: missing input build/signoff/column/layout/final.v``.

On the first build with axil_clk_out, with the same inputs as ``check-clock`` above, each forwarded clock fault
ran one SS session and was rejected on its own offset. ``check-faults`` now asks for the ``+`` sign and the words
of the offset fault, so that a missing row is not taken for the planted cause::

   CHECK FAIL clock: func SS: core_clk_out +58.7 ps from the mean arrival at the stream port registers, over 10 ps (and 1 more)
   check-faults: clock rejected a late core_clk_out
   CHECK FAIL clock: func SS: axil_clk_out +65.7 ps from the mean arrival at the axil port registers, over 10 ps (and 1 more)
   check-faults: clock rejected a late axil_clk_out

The further fault is the FF corner that these runs leave out. The flat faults and the late SRAM clock pin were
rejected as before (9,566 unannotated drivers, 2 unconstrained lock synchronizer stages, 1,287.2 ps insertion).
``check-faults`` then stopped at the IR fault, because the timing-only reports hold no ``ir`` check, and it ended
with ``make exit 2``. The SLVT fault's two steps were run by hand after it and were rejected
(``CHECK FAIL slvt: tile: SLVT 40.0% of 25144 cells over 32%``).

Not run
-------

Only the flat timing, clock and SLVT checks have run on the routed column, on a sign-off run that was still going.
Its IR sum has not run, and ``check-faults`` has run on the development inputs only. On the first build with
``axil_clk_out`` only ``check-clock``, ``check-faults`` up to its IR fault, the SLVT fault and the floorplan check
ran. ``check-flat``, ``check-ir``, ``check-slvt`` and the IR fault were not run there. The development column's
inputs, including the hand-added ``pll_clk`` net, are scratch files in ``build/check-dev`` and are not committed.
