eco-relock-r4: the mended splice, in a full make signoff (make-signoff-r8)
==========================================================================

``make signoff`` ran on a fresh clone of commit 164248d, with ``build/`` linked to an empty cache folder, from 15:07
to 18:31 UTC on 2026-12-24, on a machine of 15 cores (tile 4 threads, column 6, the ECO 6, sign-off runs 4 and 8).
This run is make-signoff-r8. It was a development run, not a release: at 164248d, signoff/pending still listed
routing, drc, lvs and record of column_relock, so that configuration could not reach SIGNOFF PASS whatever the
layout.

Result lines
------------

From build/signoff/result.txt of the run::

   make signoff at commit 164248d, started 2026-12-24 15:07 UTC
   tile-build pass
   signoff-tile pass SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   column-build pass
   pll-views pass
   signoff-column pass SIGNOFF PASS column: 31 passed; not applicable: frozen, antenna, faults
   relock-build pass
   handoff pass
   handoff-check pass CHECK PASS handoff: manifest, abstract, every model figure, earliest and latest, and every constraint latency within 5.0 ps of flat timing, and both modes' constraints applied at a chip top, at SS, TT, FF
   signoff-column-relock FAIL SIGNOFF FAIL column_relock (not signed off): 28 passed; failed: lvs, record; open: routing, drc; not applicable: antenna, faults
   scan-shift-final pass SCAN PASS
   scan-shift-column pass SCAN PASS
   check-flat pass CHECK PASS flat
   check-clock pass CHECK PASS clock
   xstate pass XSTATE PASS
   check-ir pass CHECK PASS ir
   check-slvt pass CHECK PASS slvt
   check-floorplan-final pass check_floorplan: PASS column, 0 failed
   ended 2026-12-24 18:31 UTC

The tile and the base column were built and signed off with the same figures as release 1.1's make-signoff-r7
(tile setup +101.5 ps, hold +13.0 ps; column setup +46.6 ps at SS, hold +8.0 ps at FF). The ECO stages printed the
same counts as eco-relock-r3: 3 gates added, 7 removed, 12 nets routed with 0 router violations, 12 nets and 1,902
wire codes spliced, and setup +46.9 ps at SS and hold +7.7 ps at FF in the ECO's own reports.

The ECO's sign-off run
----------------------

Beside the make run, once the ECO's database was written, ``signoff run signoff/column_relock.toml --record -j 8
--out build/record/column_relock`` ran on the same build. It ended::

   figures: bench_mac_permille=982 synth_cells=11292 die_area_um2=1.7269e+05 core_area_um2=1.7251e+05 cell_area_um2=2097.1 wire_length_um=2.7541e+05 power_mw=590.13 period_ns=10 setup_slack_ns=0.046873 hold_slack_ns=0.007674 timed_endpoints=13985 exceptions=19 excepted_endpoints=137 max_delays_ns=1
   SIGNOFF FAIL column_relock (not signed off): 28 passed; failed: lvs, record; open: routing, drc; not applicable: antenna, faults

make signoff's own run of the configuration ended on the same line.

- lvs passed on the layout (7 of 8 items); its one failed item is the stale pending row, which the sign-off asks to
  remove. The splice mend holds: the patches that eco-relock-r3's first database lost are in place.
- record failed for the same reason: the record run writes the figures and judges nothing, so the pending row for
  record covered nothing.
- routing and drc each found the same four places: M3 convex corners 18 nm apart on a diagonal, against the 20 nm
  corner-to-corner rule (the router's ``Corner Spacing``, the deck's M3.S.6), all between ``net3778`` and a kept
  net (``_02408_``, ``net1908``, ``_03236_``, ``_03225_``), at (135.71, 9.82), (136.18, 13.33), (136.00, 40.84) and
  (136.03, 57.64) um. ``net3778`` is the kept copy of the quiesce flag that now also drives the new inverter, so the
  scratch session routed it again along the spine, and its new vias' M3 enclosures came within 18 nm of a kept
  via's corner.

Cause: the scratch session held every other net as special wires. Neither the router nor its checker judges corner
spacing between a net's wires and another net's special wires: ``drt::check_drc`` over the same box found no marker
in the scratch database and these four in the spliced one, where both nets are ordinary wires. The same check on
release 1.1's final database found eight other markers in that box, the same eight as in the spliced database and
none of them on a changed net; the sign-off's own routing check, which reads its own DEF of the nets, does not report
them.

Mend: the scratch session now marks every other net ``dont_touch`` and leaves its wires as they are. The router then
routes only the changed nets, against the kept wires under every rule, and the session checks that every kept net
leaves with the wires it came with (eco/relock/route.py). In a trial on this run's database, the route of the 12
nets ended with 0 violations after three passes, took 11 minutes instead of 1, since each pass now loads every
net's wires, and ``drt::check_drc`` over the box found only the eight markers of release 1.1's database. The
comparison of the kept nets failed, as it should, on a copy of the scratch DEF with one via moved by 1 nm. eco-relock-r5
builds the database with this mend.

The project's own checks on this database
-----------------------------------------

Each ran in make signoff on the ECO's database (``COLUMN_FINAL=build/column_relock``, the sign-off netlist and
parasitics of column_relock) and passed. Figures from their logs:

- Flat timing across both levels: ``func`` setup +42.4 ps at SS, hold +8.3 ps at FF; ``shift`` hold +17.8 ps at SS and
  +7.2 ps at FF (release 1.1: +40.3, +8.6, +17.8, +7.9).
- Clock check: ``core_clk`` insertion 533.3 to 586.9 ps at SS, ``axil_clk`` 505.4 to 516.4 ps; skew 81.5 ps at SS
  (116.1 ps at FF, not judged); ``core_clk_out`` -1.8 ps at SS and FF, ``axil_clk_out`` +7.7 ps at SS and +0.4 ps at
  FF, against 10 ps.
- IR sum: VDD 9.03 mV (1.43%), VSS 9.70 mV (1.54%), VDDA 0.48 mV (0.08%), against 12.6 mV.
- SLVT: column 593 of 14,653 cells, 4.0%.
- Scan shift through all sixteen chains of the column and both chains of the tile, the four-state reset with the
  patched distributor, and the floorplan check of the ECO's database.
- The hand-off from the ECO's database and its read-back: ``CHECK PASS handoff``.

Not run on this build: the release runs, check-faults, scan-faults and handoff-faults.
