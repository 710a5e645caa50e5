Release 1.1: commit 8e2b4a9, signed off
========================================

Release 1.1 is commit 8e2b4a9. The commits after it change documents, run records, the layout picture and
runs/signoff.csv only. One ``make signoff`` ran on a fresh clone of 8e2b4a9 (make-signoff-r7), with ``build/``
linked to an empty cache folder, from 02:18 to 05:08 UTC on 2026-12-24, on a machine of 15 cores (tile 4 threads,
column 6, sign-off runs 4 and 8). It built both levels to GDS, the tile's views, the hand-off folder and its
read-back, ran the sign-off command at both levels and then the project's own checks, in three chains side by side.

Release 1.1 gives each interface its own forwarded clock: ``axil_clk_out``, ``axil_clk`` after its clock gate, is
the reference of every ``s_axil_*`` port and replaces the ``axil_phase`` port, and ``core_clk_out`` stays the
reference of the streams and the scan ports (the specification, section Forwarded clocks). The tile is unchanged
from release 1.0.

Verdict
-------

Every step of the run passed, and the design is signed off: ``SIGNOFF PASS tile: 29 passed``, ``SIGNOFF PASS
column: 31 passed``, ``CHECK PASS handoff``, and every project check. The clock check, which failed release 1.0 on
its one forwarded clock, passed on both: ``core_clk_out`` -1.8 ps at SS and at FF from the mean arrival at the
stream port registers, and ``axil_clk_out`` +7.7 ps at SS and +0.4 ps at FF from the mean arrival at the AXI4-Lite
port registers, against 10 ps. The release runs of the sign-off command passed at both levels, and ``make
check-faults``, ``make scan-faults`` and ``make handoff-faults`` passed on the same build. signoff/pending lists
nothing.

Result lines
------------

From build/signoff/result.txt of the run::

   make signoff at commit 8e2b4a9, started 2026-12-24 02:18 UTC
   tile-build pass 
   signoff-tile pass SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   column-build pass 
   handoff pass 
   handoff-check pass CHECK PASS handoff: manifest, abstract, every model figure, earliest and latest, and every constraint latency within 5.0 ps of flat timing, and both modes' constraints applied at a chip top, at SS, TT, FF
   signoff-column pass SIGNOFF PASS column: 31 passed; not applicable: frozen, antenna, faults
   scan-shift-final pass SCAN PASS
   scan-shift-column pass SCAN PASS
   check-flat pass CHECK PASS flat
   check-clock pass CHECK PASS clock
   xstate pass XSTATE PASS
   check-ir pass CHECK PASS ir
   check-slvt pass CHECK PASS slvt
   check-floorplan-final pass check_floorplan: PASS column, 0 failed
   ended 2026-12-24 05:08 UTC

The forwarded clocks, from build/signoff/logs/check-clock.log::

   clock: func SS core_clk_out at 505.0 ps (as core_clk_out), stream port registers on core_clk 497.3 to 523.0 ps over 534 pins, mean 506.8 ps, offset -1.8 ps, tolerance 10 ps
   clock: func SS axil_clk_out at 485.6 ps (as axil_clk_out), axil port registers on axil_clk 473.9 to 483.8 ps over 63 pins, mean 477.9 ps, offset +7.7 ps, tolerance 10 ps
   clock: func FF core_clk_out at 362.6 ps (as core_clk_out), stream port registers on core_clk 357.9 to 372.0 ps over 534 pins, mean 364.4 ps, offset -1.8 ps, tolerance 10 ps
   clock: func FF axil_clk_out at 296.2 ps (as axil_clk_out), axil port registers on axil_clk 292.4 to 300.6 ps over 63 pins, mean 295.9 ps, offset +0.4 ps, tolerance 10 ps
   clock: func SS axil_clk_out less core_clk_out: -19.4 ps
   clock: func FF axil_clk_out less core_clk_out: -66.3 ps

The same log gives 81.1 ps of skew at SS over 27,419 register and SRAM clock pins of both levels (limit 100 ps) and
115.8 ps at FF, which is reported and not judged. The sign-off's clocks group gave a worst clock-pin slew at TT of
40.7 ps at the column (``response_rdata[2]_reg/CLK``) and 42.4 ps at the tile, against 60 ps. The column's ECO
stage (build/column/logs) ended on the same forwarded-clock offsets as the development build column-r18 of the same
scripts: ``core_clk_out`` +0.9 ps (SS) and -1.4 ps (FF), ``axil_clk_out`` +6.4 ps and -0.3 ps in its own
extraction.

The hand-off's offsets of ``axil_clk_out`` from ``core_clk_out``, from build/signoff/logs/handoff-check.log (the
column's netlist on the tile's model, both ports loaded with 10 fF)::

   handoff_check: SS: axil_clk_out -22.6 ps from core_clk_out without derates, latency -78.9 ps early and +38.7 ps late with 5% OCV; earliest output up to 151.7 ps before the latest (s_axis_tready)
   handoff_check: TT: axil_clk_out -50.5 ps from core_clk_out without derates, latency -95.0 ps early and -3.2 ps late with 5% OCV; earliest output up to 106.9 ps before the latest (s_axis_tready)
   handoff_check: FF: axil_clk_out -67.6 ps from core_clk_out without derates, latency -105.7 ps early and -27.8 ps late with 5% OCV; earliest output up to 81.7 ps before the latest (s_axis_tready)

All 150 judged figures of build/handoff/readback.tsv passed: setup and hold within 0.1 ps of flat timing, latest
outputs within 0.8 ps, earliest outputs within 1.0 ps, and the latencies as applied at the chip top within 0.1 ps.

Release runs
------------

After ``tile-build`` had ended, ``signoff run signoff/tile.toml --release -j 4 --out build/release/tile`` ran on the
same build (03:22 to 03:47 UTC), beside the make run's own sign-off of the tile and the column's build. After
``handoff-check`` had ended, ``signoff run signoff/column.toml --release -j 6 --out build/release/column`` ran beside
the make run's sign-off of the column (04:19 to 05:14 UTC). Their verdict lines::

   tile: SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   column: SIGNOFF PASS column: 31 passed; not applicable: frozen, antenna, faults

The column's drc group ran the deck on 353 of the die's 1,764 windows, as the sign-off draws them, and the tile's on
40 of its 196; neither held a marker in a judged rule, and no M2.S.2 or M2.S.6 marker stood among the column's
markers of the rules that stock blocks break too.

The sign-off refuses ``--record`` together with ``--release`` ("CI and releases compare figures with the record;
write it in a run of your own"), so the reference figures in runs/signoff.csv were written from this build by
``signoff run signoff/NAME.toml --record`` in runs of their own, in a second checkout of 8e2b4a9 whose ``build/``
linked to the same cache folder: tile ``-j 3`` (04:20 to 04:54 UTC), column ``-j 5`` (05:04 to 06:07 UTC). The tile's
figures came out equal to release 1.0's but for its power, 72.27 to 72.32 mW. The column's moved from release
1.0's: setup slack 30.9 to 46.6 ps, hold slack 7.1 to 8.0 ps, cell area 2119.6 to 2097.6 um2, wire length 271,221
to 275,825 um, power 589.7 to 590.1 mW, synthesized cells 11,286 to 11,291 and timed endpoints 13,987 to 13,985. The make run's
column sign-off had compared its figures with release 1.0's record, within 2% (a slack within 2% of the period), and
passed its record check. The record runs' verdict lines::

   tile: SIGNOFF PASS tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   column: SIGNOFF PASS column: 30 passed; not applicable: frozen, antenna, faults, record

Checks on bad inputs
--------------------

``make check-faults``, ``make scan-faults`` and ``make handoff-faults`` are not part of ``make signoff``. They ran
on the same build: ``make handoff-faults`` at 04:19 UTC, after ``handoff-check``, and the other two from 05:08 to
05:21 UTC, after the make run had ended. Each plants a fault in a copy of a final view and passes only when the
check then fails with the expected cause. Their result lines::

   CHECK FAIL flat: func SS: 9553 unannotated drivers in report_parasitic_annotation _10288_/Y _10293_/Y _10294_/Y _10295_/Y _10296_/Y (and 2 more)
   check-faults: flat rejected a cut column SPEF
   CHECK FAIL flat: shift SS: 2 unconstrained endpoints or unclocked registers u_axil_slave.u_lock_sync.first_stage_reg/D u_pll_control.u_lock_sync.first_stage_reg/D
   check-faults: flat rejected shift constraints without a bound on lock
   CHECK FAIL clock: func SS: core_clk insertion 1292.8 ps at u_tile7/g_set[0].u_bank_set.g_bank[0].u_sram.u_memory/clk over 600 ps (and 2 more)
   check-faults: clock rejected an SRAM clock pin made late
   CHECK FAIL clock: func SS: core_clk_out +57.4 ps from the mean arrival at the stream port registers, over 10 ps (and 1 more)
   check-faults: clock rejected a late core_clk_out
   CHECK FAIL clock: func SS: axil_clk_out +66.9 ps from the mean arrival at the axil port registers, over 10 ps (and 1 more)
   check-faults: clock rejected a late axil_clk_out
   CHECK FAIL ir: VDD drop 19.99 mV (3.17%) over 12.6 mV
   check-faults: ir rejected a tile report with an over-limit VDD drop
   CHECK FAIL slvt: tile: SLVT 40.0% of 25144 cells over 32%
   check-faults: slvt rejected a tile netlist with SLVT cells renamed in
   check-faults: every check rejected its bad input

   SCAN FAIL 4 scan flops are on no chain
   scan: fault swap found
   SCAN FAIL 142 of 4813 bits wrong
   scan: fault enable found
   SCAN FAIL \u_axil_slave.u_lock_sync.first_stage_reg, outside the chains, reaches pin SE of \m_axis_tdata[63]_reg (SDFHx1_ASAP7_75t_L)
   scan: fault outside found
   SCAN FAIL axil_clk_out gave 0 pulses for 2008 scan_clk pulses
   scan: fault forward found

   handoff-faults: chiptop rejected constraints without an input delay on s_axil_wvalid
   handoff-faults: chiptop rejected constraints that name the removed port axil_phase
   handoff-faults: handoff rejected an early model that holds the latest outputs
   handoff-faults: every read-back rejected its bad input

All three commands exited with 0. The late forwarded clocks fail the check on their own register groups at +57.4 ps
and +66.9 ps, where the unchanged design passes them at -1.8 ps and +7.7 ps.

Hand-off manifest
-----------------

build/handoff/MANIFEST.tsv of the run, as ``make handoff`` wrote it (file, kind, corner or mode, run, commit; the
file's SHA-256 is left out here)::

   file  kind  corner_or_mode  run  commit
   column/tmt_column.gds  layout  -  8e2b4a9  8e2b4a9
   column/tmt_column.lef  abstract  -  8e2b4a9  8e2b4a9
   column/tmt_column.v  netlist  -  8e2b4a9  8e2b4a9
   column/tmt_column_FF.spef  parasitics  FF  8e2b4a9  8e2b4a9
   column/tmt_column_SS.spef  parasitics  SS  8e2b4a9  8e2b4a9
   column/tmt_column_TT.spef  parasitics  TT  8e2b4a9  8e2b4a9
   column/tmt_column_ff.lib  timing  FF  8e2b4a9  8e2b4a9
   column/tmt_column_ff_early.lib  early timing  FF  8e2b4a9  8e2b4a9
   column/tmt_column_func_ff.sdc  constraints  func FF  8e2b4a9  8e2b4a9
   column/tmt_column_func_ss.sdc  constraints  func SS  8e2b4a9  8e2b4a9
   column/tmt_column_func_tt.sdc  constraints  func TT  8e2b4a9  8e2b4a9
   column/tmt_column_phys.v  physical netlist  -  8e2b4a9  8e2b4a9
   column/tmt_column_shift_ff.sdc  constraints  shift FF  8e2b4a9  8e2b4a9
   column/tmt_column_shift_ss.sdc  constraints  shift SS  8e2b4a9  8e2b4a9
   column/tmt_column_shift_tt.sdc  constraints  shift TT  8e2b4a9  8e2b4a9
   column/tmt_column_ss.lib  timing  SS  8e2b4a9  8e2b4a9
   column/tmt_column_ss_early.lib  early timing  SS  8e2b4a9  8e2b4a9
   column/tmt_column_tt.lib  timing  TT  8e2b4a9  8e2b4a9
   column/tmt_column_tt_early.lib  early timing  TT  8e2b4a9  8e2b4a9
   pll/tmt_pll.lef  abstract  -  8e2b4a9  8e2b4a9
   pll/tmt_pll_ff.lib  timing  FF  8e2b4a9  8e2b4a9
   pll/tmt_pll_model.sv  model  -  8e2b4a9  8e2b4a9
   pll/tmt_pll_ss.lib  timing  SS  8e2b4a9  8e2b4a9
   pll/tmt_pll_tt.lib  timing  TT  8e2b4a9  8e2b4a9
   tile/tmt_tile.gds  layout  -  8e2b4a9  8e2b4a9
   tile/tmt_tile.lef  abstract  -  8e2b4a9  8e2b4a9
   tile/tmt_tile.v  netlist  -  8e2b4a9  8e2b4a9
   tile/tmt_tile_ff.lib  timing  FF  8e2b4a9  8e2b4a9
   tile/tmt_tile_ss.lib  timing  SS  8e2b4a9  8e2b4a9
   tile/tmt_tile_tt.lib  timing  TT  8e2b4a9  8e2b4a9

The read-back (``make handoff-check``) loaded the abstract LEF and each Liberty model, late and early, in fresh
sessions, compared the models' port timing and the constraints' latencies with flat timing of the column at the
same corner, applied each mode's constraints at a chip top around the column's model at each corner, and compared
the manifest with the folder.

What was not run
----------------

- No chip-level run: the column was not placed beside other columns, and its abutment and mirroring rules in the
  integration notes rest on the outline and the pin plan, not on a run. The chip top of the read-back holds one
  column model and three fabric registers.
- The SRAM has only a typical timing view and a stated power; figures that rest on it are estimates.
- The drc group samples windows as the sign-off draws them; it did not check every window of either level.
- Clock skew across both levels at FF (115.8 ps) is reported and not judged; the limit is judged at SS.
- No new mutant run on this build: the mutant check of the release 1.1 RTL is runs/mutants-r2.rst, and the sign-off's
  own mutants group passed in both sign-off runs of the column, with the two reasoned survivors.

New user's walk-through
-----------------------

A second clone of 8e2b4a9 with its own empty ``build/`` was taken through the commands that the README names, in
the order that it gives them, while the release's runs went on:

- rumur, which the README's tool list names, was installed first as it says (``apt-get install rumur``), and
  ``make model`` passed both models (``set_ownership passed, 1444 states``; ``bank_pipeline passed, 1945 states``).
- ``make bench``: ``bench: 2.615967264 s in all, 0 failed``, the workload at 982 per mille.
- ``make test`` with an empty ``HOME``: ``test: every part passed``, in about 12 minutes (05:21 to 05:33 UTC), beside
  the column's record run.
- ``make bench-random``: seeds 1, 2 and 3, thirty runs, ``bench-random: 0 failed``, in about 3 minutes.
- ``make signoff``: this run, with ``make handoff`` and ``make handoff-check`` inside it.
- ``make check-faults``, ``make scan-faults`` and ``make handoff-faults`` on the built tree: all three passed
  (Checks on bad inputs), in about 13, 5 and 1 minutes.
- ``make column-picture`` and ``make tile-picture`` were not run by name: flow/common/picture.py, which they call,
  drew both pictures from the final DEF files of this build with the same arguments. The tile's came out byte for
  byte equal to the committed one; the column's is committed anew for release 1.1.
- Not run by hand: ``make pll-views``, which ran inside ``make handoff``, and ``make column-pdn
  COLUMN_WRITE_BUMPS=1``, which would start the column's build again from its power grid. The level targets (``make
  tile-finish``, ``make column-finish``, ``make tile-views``, ``make handoff`` and the checks) ran inside ``make
  signoff``.
