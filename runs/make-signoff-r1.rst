make-signoff-r1: both levels from a clean checkout
==================================================

``make signoff`` ran on a fresh clone of commit 86f9323, with an empty build folder, from 00:01 to 04:01 UTC: the
tile to GDS (tile-r13's scripts), the tile's sign-off run beside the column's build (column-r12's scripts), the
column's sign-off run, and the project's own checks. Its result file, build/signoff/result.txt::

   make signoff at commit 86f9323, started 2026-12-22 00:01 UTC
   tile-build pass
   signoff-tile pass SIGNOFF PASS tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   column-build pass
   signoff-column pass SIGNOFF OPEN column (not signed off): 26 passed; open: ir, slack, clocks, electrical; ...
   scan-shift-final pass SCAN PASS
   scan-shift-column pass SCAN PASS
   xstate pass XSTATE PASS
   check-flat FAIL CHECK FAIL flat: func SS: setup WNS -6.5 ps (and 5 more)
   check-clock FAIL CHECK FAIL clock: func SS: core_clk insertion 636.4 ps at u_tile0/u_compute.g_column[0]...
   check-ir FAIL CHECK FAIL ir: VDD drop 80.72 mV (12.81%) over 12.6 mV (and 1 more)
   check-slvt pass CHECK PASS slvt
   check-floorplan-final pass check_floorplan: PASS column, 0 failed
   ended 2026-12-22 04:01 UTC

The tile is signed off. The column's run is OPEN, not signed off: its four open groups are the misses that
signoff/pending listed at that commit (setup -25.6 ps, hold in both modes, two slews, IR drop of 11%), and every other
group passed, drc and lvs included (drc 4,710 s on eight cores). The rebuilt layouts gave the same figures as the hand
runs tile-r13 and column-r12 at the same thread counts, in the sign-off and in the project's own checks.

The step lines read ``pass`` for the column's sign-off run because the command ends with status 0 on an OPEN verdict.
The make target now takes only SIGNOFF PASS as a pass and writes the verdict word (OPEN or FAIL) otherwise; the target
as a whole failed either way, since the three cross-level checks failed.

Later commits change the column (run records column-r13 and column-r14); this run does not cover them.
