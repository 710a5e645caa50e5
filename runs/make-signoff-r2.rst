make-signoff-r2: both levels from a clean checkout, stopped in the column's ECO stage
=====================================================================================

``make signoff`` ran on a fresh clone of commit a26c148, with an empty build folder, from 09:46 to 13:19 UTC on a
machine of 15 cores (tile 4 threads, column 6, as pinned in the makefiles). Its result lines, from
build/signoff/logs/\*.line::

   tile-build pass
   signoff-tile FAIL SIGNOFF FAIL tile (not signed off): 27 passed; failed: ir, record; not applicable: frozen, antenna, rebuilt, levels, faults
   column-build FAIL
   handoff FAIL
   handoff-check FAIL CHECK FAIL handoff: the manifest does not match the folder
   signoff-column FAIL SIGNOFF FAIL column (not signed off): 6 passed; failed: gatesim, equiv, rtl, structure, ...
   scan-shift-final pass SCAN PASS
   scan-shift-column pass SCAN PASS
   xstate pass XSTATE PASS
   check-flat FAIL CHECK FAIL flat: missing input build/signoff/column/layout/final.v
   check-clock FAIL CHECK FAIL clock: missing input build/signoff/column/layout/final.v
   check-ir FAIL CHECK FAIL ir: column: no item drop/VDD in the ir check of build/signoff/column/report.json (and 2 more)
   check-slvt FAIL CHECK FAIL slvt: column: missing netlist build/signoff/column/layout/final.v
   check-floorplan-final FAIL check_floorplan: PASS tile, 0 failed

The run is not a sign-off. Three faults stopped it; everything after the column's ECO stage failed for want of the
column's final database, so the hand-off views, the column's sign-off run and the cross-level checks (flat, clock,
IR sum, SLVT share, the column's floorplan check) did not run on this build. scan-shift-column simulated the
chains of the placed column (build/column/4_place.odb), which its script reads, and passed.

Column ECO stage
----------------

The first ECO step (``func_SS``) stopped with ``EST-0104 inconsistent parasitics state`` right after it gave the
tie cell ``_18858_`` (TIEHIx1, four loads over the slew limit on ``_10293_``) fanout copies: the timing update that
followed found new nets on a design whose parasitics came from the extraction. The script laid the placement
estimate again and read the extraction over it only after its clock splits, not after the tie repair. Commit 238b979
does it after both. Rerun on this build's routed column, the step completed: 47 slew misses before, none after, 36
cells added, 59 nets touched, hold +16.0 ps at SS. The whole ECO stage then ran on that build by ``make column-eco``
(commit 238b979's eco.tcl in the run's clone): hold repaired in ``shift`` from -25.7 to +12.1 ps at SS and from
-28.5 to +11.4 ps at FF, in ``func`` at FF from +0.1 to +13.1 ps; setup at SS from -18.1 to +40.4 ps on the
estimate; the new route has no violations. The check on the extracted new wires reads, in ps::

   func SS setup -4.8, hold 20.7;  func FF setup 176.6, hold 12.3;  func TT setup 113.9, hold 22.3
   shift SS setup 642.9, hold 12.1;  shift FF setup 765.1, hold 8.2

So setup at SS misses by 4.8 ps after the new route, where repair had seen +40.4 ps on its estimate; the paths were
not read in this session. This ECO run is not part of make-signoff-r2's verdict, and the column was not finished,
signed off or handed off from it.

The routed column before the ECO stage read setup -17.4 ps at SS (column-r14: the ECO stage's route step repaired
setup from a similar start). Its stage figures are in runs.csv.

Tile sign-off
-------------

``ir`` failed: ``drop/VDD: 0.591 % (at most 0.5), 4.14 mV at place2151 (29.268, 87.21)``, static, fed over the
tile's 24 VDD pin shapes on M6. tile-r13 read 0.47%. The worst instance is a BUFx5 placement buffer at the edge of
an SRAM, among 26 NAND2x1, 24 OA211x2, 20 INVx1 and 11 scan flops within 4 um. This tile is a new synthesis of
the frozen RTL with the reset-qualified assertions (24,572 cells against 24,796 at tile-r13), so its placement
differs; why the rail beside that SRAM now drops 0.8 mV more has not been analysed.

``record`` failed on one figure that moved: setup slack 101.1 ps against 46.7 ps recorded from tile-r13. Every
other recorded figure is within its tolerance. Setup at SS improved at every stage (placement +150.9 ps, after the
tree +136.2 ps, global route +106.9 ps, after the ECO stage +101.1 ps); hold at FF after the ECO stage is +5.9 ps
in the flow and 5.8 ps in the sign-off. runs/signoff.csv is not updated from this run, since the tile did not pass.

Every other group of the tile passed, drc (on 40 of 196 windows), lvs, gatesim, equiv, mutants and the bench
among them.

Column through global route
---------------------------

The column rebuilt to its detailed route with no violations. At global route: setup +20.0 ps at SS, hold +35.0 ps
at SS and +15.0 ps at FF, no overflow (9.29% of capacity used), 14,571 cells, SLVT 4.1%. The clock figures of the
flow's report (placement parasitics of the global route, not the flat check):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS (ps)
     - FF (ps)
   * - Tiles' registers, mean
     - 525.3
     - 377.3
   * - ``core_clk_out`` at its port
     - 537.8
     - 374.7
   * - Skew over both levels
     - 86.1
     - 100.7
   * - Insertion, latest clock pin
     - 592.9
     - 415.3

The clock check's figures (forwarded clock against the port registers, skew over 27,000 pins at SS and FF) need the
final column and were not measured.

What this run leaves open
-------------------------

- The column's setup at SS after the ECO stage's new route (-4.8 ps), its finish, hand-off views, sign-off run and
  every cross-level check on this build.
- The tile's IR drop, 0.591% against 0.5%, with its cause.
- runs/signoff.csv for the tile, to be recorded from a passing run.
