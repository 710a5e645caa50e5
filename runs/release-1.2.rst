Release 1.2: commit 95492fb, signed off
========================================

Release 1.2 is commit 95492fb. The commits after it change documents, run records and the layout picture, and one
adds a part to a bench run of the ECO's bench patch (bench-relock-egress-r1). One
``make signoff`` ran on a fresh clone of 95492fb (make-signoff-r9), with ``build/`` linked to an empty cache folder,
from 20:25 to 23:47 UTC on 2026-12-24, on a machine of 15 cores (tile 4 threads, column 6, the relock ECO 6,
sign-off runs 4 and 8). It built release 1.1's tile and column to GDS, the tile's views and the PLL's views, signed
off both levels, applied the relock ECO to the column's final database into build/column_relock, built the hand-off
folder from the ECO's database and read it back, signed off column_relock, and then ran the project's own checks on
the ECO's database in three chains side by side.

Release 1.2 removes the relock hang of release 1.1 by a functional ECO on release 1.1's routed column: on a relock
the distributor holds ``s_axis_tready`` low from the first core cycle after the quiesce request and reports stopped
at once, and the rest of a cut ingress packet is dropped after the release (the interface specification, section
Relock). rtl/ and the release flow are release 1.1's; the RTL, bench and model changes are patches in eco/relock/,
which ``make relock-finish`` applies to a copy under build/relock. The tile is unchanged from release 1.0.

Verdict
-------

Every step of the run passed, and release 1.2 is signed off: ``SIGNOFF PASS tile: 29 passed``, ``SIGNOFF PASS
column: 31 passed``, ``SIGNOFF PASS column_relock: 32 passed`` (its record check 16 of 16 against the rows of
runs/signoff.csv), ``CHECK PASS handoff`` on the hand-off from the ECO's database, and every project check on the
ECO's database. The relock ECO printed the same counts as eco-relock-r5: 3 gates added, 7 dead gates removed, 12
changed nets routed with 0 router violations and spliced back, and every one of the 15,833 kept nets with the wires it
came with. The release runs of the sign-off command passed at all three configurations, and ``make check-faults``,
``make scan-faults`` and ``make handoff-faults`` passed on the same build. signoff/pending lists nothing.

Result lines
------------

From build/signoff/result.txt of the run::

   make signoff at commit 95492fb, started 2026-12-24 20:25 UTC
   tile-build pass
   signoff-tile pass SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   column-build pass
   pll-views pass
   signoff-column pass SIGNOFF PASS column: 31 passed; not applicable: frozen, antenna, faults
   relock-build pass
   handoff pass
   handoff-check pass CHECK PASS handoff: manifest, abstract, every model figure, earliest and latest, and every constraint latency within 5.0 ps of flat timing, and both modes' constraints applied at a chip top, at SS, TT, FF
   signoff-column-relock pass SIGNOFF PASS column_relock: 32 passed; not applicable: antenna, faults
   scan-shift-final pass SCAN PASS
   scan-shift-column pass SCAN PASS
   check-flat pass CHECK PASS flat
   check-clock pass CHECK PASS clock
   xstate pass XSTATE PASS
   check-ir pass CHECK PASS ir
   check-slvt pass CHECK PASS slvt
   check-floorplan-final pass check_floorplan: PASS column, 0 failed
   ended 2026-12-24 23:47 UTC

The ECO, from build/signoff/logs/relock-build.log: the patch added 3 cells and removed 7, with 7 nets removed; repair
of the new cells at SS and FF changed nothing (hold before and after repair +25.3 ps at SS and +8.0 ps at FF, setup
+46.6 ps at SS, on the placement estimate); the scratch route ended with 0 violations, ``15833 kept nets have the
wires they came with``, and the splice copied 12 nets and 1,344 wire codes. After fill the ECO's own extraction gave
setup +46.8 ps at SS and hold +7.7 ps at FF, 14,653 cells and 2,097.1 um2 of cell area, and the forwarded clocks at
+0.9 / +6.4 ps (SS) and -1.4 / -0.3 ps (FF).

column_relock's sign-off (build/signoff/column_relock/report.json): frozen passed with 3 cells added, 7 removed, 0
resized, 0 moved and 19 nets rerouted (the 12 routed nets and the 7 removed with the dead gates), and no change to
ports, pins, pin order, outline or clock tree; goals passed 8 of 8 (``cells_added`` 3 of at most 15,
``cells_removed`` 7 of at most 7, ``nets_rerouted`` 19 of at most 24, setup +46.82 ps against at least +36.6 ps, hold
+7.68 ps against at least +3.0 ps, the workload at 982 per mille and the die area). Its figures line::

   figures: bench_mac_permille=982 synth_cells=11292 die_area_um2=1.7269e+05 core_area_um2=1.7251e+05 cell_area_um2=2097.1 wire_length_um=2.7541e+05 power_mw=590.13 period_ns=10 setup_slack_ns=0.04682 hold_slack_ns=0.007676 timed_endpoints=13985 exceptions=19 excepted_endpoints=137 max_delays_ns=1

The project's own checks on the ECO's database, from build/signoff/logs:

- Flat timing across both levels (``check-flat``): ``func`` setup +40.8 ps at SS, hold +26.8 ps at SS and +8.3 ps at
  FF; ``shift`` setup +679.0 ps at SS, hold +17.8 ps at SS and +7.2 ps at FF; no setup or hold TNS.
- Clock (``check-clock``): ``core_clk`` insertion 533.3 to 586.9 ps at SS (limit 600 ps), ``axil_clk`` 505.4 to
  516.4 ps (limit 700 ps); skew 81.5 ps at SS over 27,419 register and SRAM clock pins of both levels (limit 100 ps),
  116.1 ps at FF, reported and not judged.
- IR sum (``check-ir``): VDD 9.03 mV (1.43%), VSS 9.70 mV (1.54%), VDDA 0.48 mV (0.08%), against 12.6 mV; tile 2.04
  and 2.00 mV, column 6.99, 7.70 and 0.48 mV.
- SLVT (``check-slvt``): tile 431 of 25,144 cells (1.7%), column 593 of 14,653 (4.0%).
- Scan shift: 27,315 scan flops on 16 chains of the column, 4,813 bits compared, ``axil_clk_out gave 2008 pulses
  for 2008 scan_clk pulses``; the tile's 601 bits on its 2 chains.
- Four-state reset (``xstate``) with the patched distributor: 1,362 checks over 1,080 core edges.
- Floorplan (``check-floorplan-final``): ``PASS column, 0 failed``.

The forwarded clocks, from build/signoff/logs/check-clock.log::

   clock: func SS core_clk_out at 505.4 ps (as core_clk_out), stream port registers on core_clk 497.7 to 523.4 ps over 533 pins, mean 507.2 ps, offset -1.8 ps, tolerance 10 ps
   clock: func SS axil_clk_out at 485.6 ps (as axil_clk_out), axil port registers on axil_clk 473.9 to 483.8 ps over 63 pins, mean 477.9 ps, offset +7.7 ps, tolerance 10 ps
   clock: func FF core_clk_out at 362.9 ps (as core_clk_out), stream port registers on core_clk 358.3 to 372.3 ps over 533 pins, mean 364.7 ps, offset -1.8 ps, tolerance 10 ps
   clock: func FF axil_clk_out at 296.2 ps (as axil_clk_out), axil port registers on axil_clk 292.4 to 300.6 ps over 63 pins, mean 295.9 ps, offset +0.4 ps, tolerance 10 ps
   clock: func SS axil_clk_out less core_clk_out: -19.8 ps
   clock: func FF axil_clk_out less core_clk_out: -66.7 ps

The stream port registers number 533 here and 534 in release 1.1, with 27,419 clock pins in both; the check takes
them from the paths that it searches from and to the stream ports, and which register left the group was not looked
up. The sign-off's
clocks group gave a worst clock-pin slew at TT of 40.7 ps at the column (``response_rdata[2]_reg/CLK``), against
60 ps, and port skew within its limits at every corner.

The hand-off's offsets of ``axil_clk_out`` from ``core_clk_out``, from build/signoff/logs/handoff-check.log (the
ECO's netlist on the tile's model, both ports loaded with 10 fF)::

   handoff_check: SS: axil_clk_out -23.0 ps from core_clk_out without derates, latency -79.3 ps early and +38.4 ps late with 5% OCV; earliest output up to 152.8 ps before the latest (s_axis_tready)
   handoff_check: TT: axil_clk_out -50.9 ps from core_clk_out without derates, latency -95.4 ps early and -3.5 ps late with 5% OCV; earliest output up to 107.6 ps before the latest (s_axis_tready)
   handoff_check: FF: axil_clk_out -68.0 ps from core_clk_out without derates, latency -106.0 ps early and -28.1 ps late with 5% OCV; earliest output up to 82.3 ps before the latest (s_axis_tready)

All 150 judged figures of build/handoff/readback.tsv passed: setup within 0.1 ps of flat timing, hold within 0.0 ps,
latest outputs within 0.8 ps, earliest outputs within 1.0 ps, and the latencies as applied at the chip top within
0.0 ps.

Release runs
------------

Each ran on the same build, in its own folder under build/release, while the make run went on or after it:

- ``signoff run signoff/tile.toml --release -j 4 --out build/release/tile``, from 21:40 to 22:05 UTC, after
  ``tile-build`` had ended, beside the make run's own sign-off of the tile and the column's build.
- ``signoff run signoff/column.toml --release -j 6 --out build/release/column``, from 22:55 to 23:52 UTC, after
  ``handoff-check`` had ended, beside the make run's sign-off runs of the column and of column_relock.
- ``signoff run signoff/column_relock.toml --release -j 8 --out build/release/column_relock``, from 23:43 UTC to 00:23
  UTC on 2026-12-25, after the make run's sign-off of column_relock had ended, beside the project's own checks and
  then the fault checks.

Their verdict lines::

   tile: SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   column: SIGNOFF PASS column: 31 passed; not applicable: frozen, antenna, faults
   column_relock: SIGNOFF PASS column_relock: 32 passed; not applicable: antenna, faults

Each record check passed against runs/signoff.csv as committed at 95492fb: the tile's 15 items and the column's 16
against release 1.1's rows, and column_relock's 16 against the rows that eco-relock-r5's ``--record`` run wrote. The
figures lines of all three agree with those rows to the digits that they print, so no new ``--record`` run was made.
The drc group ran the deck on 353 of the column's 1,764 windows, as the sign-off draws them, in both column
configurations (and in the make run's own runs of them), and on 40 of the tile's 196; none held a marker in a judged
rule, and no M2.S.2 or M2.S.6 marker stood among the markers of the rules that stock blocks break too.

Checks on bad inputs
--------------------

``make check-faults``, ``make scan-faults`` and ``make handoff-faults`` are not part of ``make signoff``. They ran
on the same build, with ``COLUMN_FINAL=build/column_relock CHECK_COLUMN=build/signoff/column_relock
XSTATE_REPLACE=build/relock/rtl/column/tmt_ingress_distributor.sv`` as make signoff gives its own checks: ``make
handoff-faults`` from 22:55 to 22:56 UTC, after ``handoff-check``, and the other two after the make run had ended,
``make scan-faults`` from 23:51 to 23:55 and ``make check-faults`` from 23:51 to 00:02 UTC. Each plants a fault in a
copy of a final view and passes only when the check then fails with the expected cause. Their result lines::

   CHECK FAIL flat: func SS: 9551 unannotated drivers in report_parasitic_annotation _10288_/Y _10293_/Y _10294_/Y _10295_/Y _10296_/Y (and 2 more)
   check-faults: flat rejected a cut column SPEF
   CHECK FAIL flat: shift SS: 2 unconstrained endpoints or unclocked registers u_axil_slave.u_lock_sync.first_stage_reg/D u_pll_control.u_lock_sync.first_stage_reg/D
   check-faults: flat rejected shift constraints without a bound on lock
   CHECK FAIL clock: func SS: core_clk insertion 1293.2 ps at u_tile7/g_set[0].u_bank_set.g_bank[0].u_sram.u_memory/clk over 600 ps (and 2 more)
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

``make check-faults`` and ``make scan-faults`` exited with 0; the log of ``make handoff-faults`` ends on its pass line
and holds no error from make; its exit status was not kept. The late forwarded clocks fail the check on their own
register groups at +57.4 ps and +66.9 ps, where the delivered design passes them at -1.8 ps and +7.7 ps.

Hand-off manifest
-----------------

build/handoff/MANIFEST.tsv of the run, as ``make handoff`` wrote it from the ECO's database (file, kind, corner or
mode, run, commit; the file's SHA-256 is left out here)::

   file  kind  corner_or_mode  run  commit
   column/tmt_column.gds  layout  -  95492fb  95492fb
   column/tmt_column.lef  abstract  -  95492fb  95492fb
   column/tmt_column.v  netlist  -  95492fb  95492fb
   column/tmt_column_FF.spef  parasitics  FF  95492fb  95492fb
   column/tmt_column_SS.spef  parasitics  SS  95492fb  95492fb
   column/tmt_column_TT.spef  parasitics  TT  95492fb  95492fb
   column/tmt_column_ff.lib  timing  FF  95492fb  95492fb
   column/tmt_column_ff_early.lib  early timing  FF  95492fb  95492fb
   column/tmt_column_func_ff.sdc  constraints  func FF  95492fb  95492fb
   column/tmt_column_func_ss.sdc  constraints  func SS  95492fb  95492fb
   column/tmt_column_func_tt.sdc  constraints  func TT  95492fb  95492fb
   column/tmt_column_phys.v  physical netlist  -  95492fb  95492fb
   column/tmt_column_shift_ff.sdc  constraints  shift FF  95492fb  95492fb
   column/tmt_column_shift_ss.sdc  constraints  shift SS  95492fb  95492fb
   column/tmt_column_shift_tt.sdc  constraints  shift TT  95492fb  95492fb
   column/tmt_column_ss.lib  timing  SS  95492fb  95492fb
   column/tmt_column_ss_early.lib  early timing  SS  95492fb  95492fb
   column/tmt_column_tt.lib  timing  TT  95492fb  95492fb
   column/tmt_column_tt_early.lib  early timing  TT  95492fb  95492fb
   pll/tmt_pll.lef  abstract  -  95492fb  95492fb
   pll/tmt_pll_ff.lib  timing  FF  95492fb  95492fb
   pll/tmt_pll_model.sv  model  -  95492fb  95492fb
   pll/tmt_pll_ss.lib  timing  SS  95492fb  95492fb
   pll/tmt_pll_tt.lib  timing  TT  95492fb  95492fb
   tile/tmt_tile.gds  layout  -  95492fb  95492fb
   tile/tmt_tile.lef  abstract  -  95492fb  95492fb
   tile/tmt_tile.v  netlist  -  95492fb  95492fb
   tile/tmt_tile_ff.lib  timing  FF  95492fb  95492fb
   tile/tmt_tile_ss.lib  timing  SS  95492fb  95492fb
   tile/tmt_tile_tt.lib  timing  TT  95492fb  95492fb

What was not run
----------------

- No chip-level run: the column was not placed beside other columns, and its abutment and mirroring rules in the
  integration notes rest on the outline and the pin plan, not on a run. The chip top of the read-back holds one
  column model and three fabric registers.
- The SRAM has only a typical timing view and a stated power; figures that rest on it are estimates.
- The drc group samples windows as the sign-off draws them; it did not check every window of either level.
- Clock skew across both levels at FF is reported and not judged; the limit is judged at SS.
- The bench's relock bound (45 reference cycles) rests on the PLL model's 32-cycle lock, and the bench of this
  release checks it only with no egress packet under way. A later commit adds a relock with a drain packet under way
  to relock_armed (bench-relock-egress-r1); it was not part of this release's sign-off.
- No new mutant run on this build: the sign-off's own mutants group ran on the patched copy in the column_relock runs
  and passed, with the two reasoned survivors of release 1.1.

New user's walk-through
-----------------------

A second clone of 95492fb with its own empty ``build/`` was taken through the commands that the README names, in
the order that it gives them, while the tile of the release run was being built:

- rumur, which the README's tool list names, was not on the machine and was installed as the README says
  (``apt-get install rumur``); ``make model`` then passed both models (``set_ownership passed, 1444 states``;
  ``bank_pipeline passed, 1945 states``).
- ``make bench``: ``bench: 3.035552226 s in all, 0 failed``, the workload at 982 per mille.
- ``make test`` with an empty ``HOME``: ``test: every part passed``, in about 11 minutes (20:29 to 20:41 UTC).
- ``make bench-random``: seeds 1, 2 and 3, thirty runs, ``bench-random: 0 failed``, in about 2 minutes.
- ``make relock-bench``: the patched copy's bench, ``PASS bench 16 of 16 items passed``.
- ``make relock-bench-base``: the same bench over release 1.1's RTL failed relock_unarmed and relock_armed on their
  time-out ("the relock did not end within 45 reference cycles of the PLL_CFG write response: the core clock never
  stopped") and passed the other 14 items, and the target printed ``relock: the new runs fail on release 1.1's RTL``.
- ``make signoff``: this run, with ``make relock-finish``, ``make handoff`` and ``make handoff-check`` inside it.
- ``make check-faults``, ``make scan-faults`` and ``make handoff-faults`` on the built tree: all three passed
  (Checks on bad inputs).
- ``make column-picture COLUMN_FINAL=build/column_relock`` and ``make tile-picture`` were not run by name:
  flow/common/picture.py, which they call, drew both pictures from the final DEF files of this build with the
  arguments that ``make -n`` printed for them. The tile's came out byte for byte equal to the committed one; the
  column's, from the ECO's database, is committed anew for release 1.2.
- Not run by hand: ``make pll-views``, which ran inside ``make signoff``, and ``make column-pdn
  COLUMN_WRITE_BUMPS=1``, which would start the column's build again from its power grid. The level targets (``make
  tile-finish``, ``make column-finish``, ``make relock-finish``, ``make tile-views``, ``make handoff`` and the
  checks) ran inside ``make signoff``.
