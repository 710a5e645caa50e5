Release 1.3: commit 1e8ef58, signed off
========================================

Release 1.3 is commit 1e8ef58. The commits after it change documents, run records and the layout picture. One
``make signoff`` ran on a fresh clone of 1e8ef58 (make-signoff-r10), with ``build/`` linked to an empty cache folder,
from 14:10 to 16:50 UTC on 2026-12-25, on a machine of 15 cores (tile 4 threads, column 6, hand-off 6, sign-off runs
4 and 8). It built the tile and the column to GDS from the committed sources, the tile's views and the PLL's views,
signed off both levels, built the hand-off folder from the column's final database and read it back, and then ran the
project's own checks in three chains side by side.

Release 1.3 mends the AXI4-Lite slave's handling of PLL_CFG around ``axil_rst_n`` (design review rows H2 and H3,
record axil-reset-r1): the slave acts on an access, and takes its address and data, only at its handshake edge, and
a relock's factor is held in a register of its own that the AXI4-Lite reset leaves alone until the PLL controller
has taken it or the relock has reset the slave. Release 1.2's relock change is merged into rtl/, tb/ and model/, and
the column is a new layout from these sources, not an ECO on release 1.2's database. The column's ECO stage swaps
the hold buffers on paths within its setup margin for plain buffers before its setup repair (column-r19 and
column-r20). The tile is built from the same sources as in releases 1.0 to 1.2.

Verdict
-------

Every step of the run passed, and release 1.3 is signed off: ``SIGNOFF PASS tile: 29 passed``, ``SIGNOFF PASS
column: 31 passed`` (its record check 16 of 16 against the rows of runs/signoff.csv), ``CHECK PASS handoff``, and
every project check. The release runs of the sign-off command passed at both levels, and ``make check-faults``,
``make scan-faults`` and ``make handoff-faults`` passed on the same build. signoff/pending lists nothing.

The build repeats the development build column-r20 exactly: the final netlists of both levels are byte for byte the
same, and so are the final DEF files and the column's SPEF once their date lines are left out. The committed
picture of the column, drawn from column-r20, is therefore the picture of this build.

Result lines
------------

From build/signoff/result.txt of the run::

   make signoff at commit 1e8ef58, started 2026-12-25 14:10 UTC
   tile-build pass
   signoff-tile pass SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   column-build pass
   pll-views pass
   signoff-column pass SIGNOFF PASS column: 31 passed; not applicable: frozen, antenna, faults
   handoff pass
   handoff-check pass CHECK PASS handoff: manifest, abstract, every model figure, earliest and latest, and every constraint latency within 5.0 ps of flat timing, and both modes' constraints applied at a chip top, at SS, TT, FF
   scan-shift-final pass SCAN PASS
   scan-shift-column pass SCAN PASS
   check-flat pass CHECK PASS flat
   check-clock pass CHECK PASS clock
   xstate pass XSTATE PASS
   check-ir pass CHECK PASS ir
   check-slvt pass CHECK PASS slvt
   check-floorplan-final pass check_floorplan: PASS column, 0 failed
   ended 2026-12-25 16:50 UTC

The column's ECO stage, from build/signoff/logs/column-build.log: hold repair on the placement estimate took
``shift`` at SS from -23.3 to +10.5 ps and ``func`` and ``shift`` at FF from -14.9 and -27.8 ps to +10.1 ps; the
route step swapped 2 hold buffers on setup paths for plain buffers; on the routed wires the check step read hold of
+23.7 ps (``func``, SS), +8.0 ps (``func``, FF), +14.1 ps (``shift``, SS) and +5.9 ps (``shift``, FF). The final
report gave setup +19.3 ps at SS and +177.9 ps at FF, 14,793 cells, 2,122.4 um2 of cell area, 83.5% utilization,
3.6% SLVT, and the forwarded clocks at -0.2 / +3.1 ps (SS) and -1.8 / +1.4 ps (FF) from their port registers
(``core_clk_out`` / ``axil_clk_out``). The tile's ECO stage took hold at FF from -6.7 to +13.0 ps, with setup at
+101.8 ps at SS in its own extraction.

The sign-off runs' figures lines (build/signoff/logs)::

   tile: bench_mac_permille=982 synth_cells=24572 die_area_um2=17354 core_area_um2=16234 cell_area_um2=3468.7 wire_length_um=1.5967e+05 power_mw=72.318 period_ns=1 setup_slack_ns=0.10146 hold_slack_ns=0.012952 timed_endpoints=13678 exceptions=2 excepted_endpoints=0
   column: bench_mac_permille=982 synth_cells=11317 die_area_um2=1.7269e+05 core_area_um2=1.7251e+05 cell_area_um2=2122.4 wire_length_um=2.6817e+05 power_mw=590.1 period_ns=10 setup_slack_ns=0.019316 hold_slack_ns=0.005942 timed_endpoints=14017 exceptions=19 excepted_endpoints=137 max_delays_ns=1

The column's synth_cells figure (11,317) is the sign-off's own synthesis of the RTL; the flow's synthesis gave
11,326 cells. The column's hold figure, +5.9 ps, is ``shift`` mode at FF; ``func`` is +8.0 ps there.

The project's own checks, from build/signoff/logs:

- Flat timing across both levels (``check-flat``): ``func`` setup +16.1 ps at SS (``s_axis_tvalid`` into the
  distributor's beat register), hold +20.1 ps at SS and +7.9 ps at FF; ``shift`` setup +681.6 ps at SS, hold
  +12.6 ps at SS and +5.9 ps at FF (``pll_cfg[5]_reg`` into ``s_axil_rdata[5]_reg``); no setup or hold TNS.
- Clock (``check-clock``): ``core_clk`` insertion 515.8 to 576.0 ps at SS (limit 600 ps), ``axil_clk`` 507.2 to
  514.7 ps (limit 700 ps); skew 68.9 ps at SS over 27,427 register and SRAM clock pins of both levels (limit
  100 ps), 109.8 ps at FF, reported and not judged.
- IR sum (``check-ir``): VDD 9.03 mV (1.43%), VSS 9.70 mV (1.54%), VDDA 0.48 mV (0.08%), against 12.6 mV; tile 2.04
  and 2.00 mV, column 6.99, 7.70 and 0.48 mV.
- SLVT (``check-slvt``): tile 431 of 25,144 cells (1.7%), column 539 of 14,793 (3.6%).
- Scan shift: 27,323 scan flops on 16 chains of the column, 4,821 bits compared, ``core_clk_out`` and
  ``axil_clk_out`` each gave 2009 pulses for 2009 ``scan_clk`` pulses; the tile's 601 bits on its 2 chains.
- Four-state reset (``xstate``): 1,362 checks over 1,080 core edges.
- Floorplan (``check-floorplan-final``): ``PASS column, 0 failed``.

The forwarded clocks, from build/signoff/logs/check-clock.log::

   clock: func SS core_clk_out at 507.7 ps (as core_clk_out), stream port registers on core_clk 497.8 to 513.1 ps over 533 pins, mean 507.1 ps, offset +0.6 ps, tolerance 10 ps
   clock: func SS axil_clk_out at 483.0 ps (as axil_clk_out), axil port registers on axil_clk 475.9 to 482.5 ps over 71 pins, mean 478.6 ps, offset +4.4 ps, tolerance 10 ps
   clock: func FF core_clk_out at 360.1 ps (as core_clk_out), stream port registers on core_clk 351.0 to 364.7 ps over 533 pins, mean 360.6 ps, offset -0.5 ps, tolerance 10 ps
   clock: func FF axil_clk_out at 294.8 ps (as axil_clk_out), axil port registers on axil_clk 289.8 to 296.1 ps over 71 pins, mean 292.5 ps, offset +2.2 ps, tolerance 10 ps
   clock: func SS axil_clk_out less core_clk_out: -24.8 ps
   clock: func FF axil_clk_out less core_clk_out: -65.3 ps

The AXI4-Lite port registers number 71 here and 63 in release 1.2; the check takes them from the paths that it
searches from and to the ``s_axil_*`` ports, and which registers joined the group was not looked up.

The hand-off's offsets of ``axil_clk_out`` from ``core_clk_out``, from build/signoff/logs/handoff-check.log (the
column's netlist on the tile's model, both ports loaded with 10 fF)::

   handoff_check: SS: axil_clk_out -25.2 ps from core_clk_out without derates, latency -84.3 ps early and +33.7 ps late with 5% OCV; earliest output up to 180.3 ps before the latest (s_axis_tready)
   handoff_check: TT: axil_clk_out -50.6 ps from core_clk_out without derates, latency -96.8 ps early and -4.5 ps late with 5% OCV; earliest output up to 125.3 ps before the latest (s_axis_tready)
   handoff_check: FF: axil_clk_out -65.5 ps from core_clk_out without derates, latency -104.7 ps early and -26.8 ps late with 5% OCV; earliest output up to 96.3 ps before the latest (s_axis_tready)

All 150 judged figures of build/handoff/readback.tsv passed: setup within 0.1 ps of flat timing, hold within 0.0 ps,
latest outputs within 0.8 ps, earliest outputs within 1.0 ps, and the latencies as applied at the chip top within
0.1 ps.

Notes of the sign-off runs
--------------------------

- The column's rtl group passed with the note ``not a full proof: 4 of 9924 compare points rest on 20000 random
  cycles (relock_value[4], relock_value[5], relock_value[6] and 1 more)``: its proof left the four upper bits of
  the slave's relock factor register undecided (build/signoff/column/rtl/points.txt), and the group compared them
  on random cycles only. The slave loads that register only with a legal factor (5 to 10), whose upper four bits
  are 0. In the synthesized netlist (build/column/synth.v) and in the final one, each of these bits takes 0 at a
  load, not its data bit (``relock_value[4]_reg``'s D is a NOR2 of its own QN and the load enable), which equals
  the RTL only because the load requires a legal factor. Why the proof did not decide them was not looked into. The
  same note stood in the development build's runs of column-r20. The equiv group, which compares the synthesized netlist with the routed one, passed without
  such a note.
- The drc group ran the deck on 353 of the column's 1,764 windows and on 40 of the tile's 196, as the sign-off draws
  them, in the make run and in the release runs alike; none held a marker in a judged rule, and no M2.S.2 or M2.S.6
  marker stood among the markers of the rules that stock blocks break too.

Release runs
------------

Each ran on the same build, in its own folder under build/release, while the make run went on or after it:

- ``signoff run signoff/tile.toml --release -j 4 --out build/release/tile``, from 15:15 to 15:42 UTC, after
  ``tile-build`` had ended, beside the make run's own sign-off of the tile and the column's build.
- ``signoff run signoff/column.toml --release -j 6 --out build/release/column``, from 16:11 to 17:00 UTC, after
  ``handoff-check`` had ended, beside the make run's sign-off of the column and then its own checks and the fault
  checks.

Their verdict lines::

   tile: SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   column: SIGNOFF PASS column: 31 passed; not applicable: frozen, antenna, faults

Each record check passed against runs/signoff.csv as committed at 1e8ef58: the tile's 15 items against release
1.1's rows, and the column's 16 against release 1.1's rows with the wire length that 1e8ef58 took from a
``--record`` run of the routing group on column-r20. The figures lines of both agree with those of the make run's
own sign-off runs, so no new ``--record`` run was made.

Checks on bad inputs
--------------------

``make check-faults``, ``make scan-faults`` and ``make handoff-faults`` are not part of ``make signoff``. They ran on
the same build with the default settings, which point at the column's final database and the make run's sign-off of
the column: ``make handoff-faults`` from 16:11 to 16:12 UTC, after ``handoff-check``, and the other two after the
make run had ended, ``make scan-faults`` from 16:50 to 16:54 and ``make check-faults`` from 16:50 to 17:01 UTC. Each
plants a fault in a copy of a final view and passes only when the check then fails with the expected cause. All
three exited with 0. Their result lines::

   CHECK FAIL flat: func SS: 10098 unannotated drivers in report_parasitic_annotation _10316_/Y _10317_/Y _10318_/Y _10319_/Y _10320_/Y (and 2 more)
   check-faults: flat rejected a cut column SPEF
   CHECK FAIL flat: shift SS: 2 unconstrained endpoints or unclocked registers u_axil_slave.u_lock_sync.first_stage_reg/D u_pll_control.u_lock_sync.first_stage_reg/D
   check-faults: flat rejected shift constraints without a bound on lock
   CHECK FAIL clock: func SS: core_clk insertion 1274.7 ps at u_tile7/g_set[0].u_bank_set.g_bank[0].u_sram.u_memory/clk over 600 ps (and 2 more)
   check-faults: clock rejected an SRAM clock pin made late
   CHECK FAIL clock: func SS: core_clk_out +59.9 ps from the mean arrival at the stream port registers, over 10 ps (and 1 more)
   check-faults: clock rejected a late core_clk_out
   CHECK FAIL clock: func SS: axil_clk_out +63.7 ps from the mean arrival at the axil port registers, over 10 ps (and 1 more)
   check-faults: clock rejected a late axil_clk_out
   CHECK FAIL ir: VDD drop 19.99 mV (3.17%) over 12.6 mV
   check-faults: ir rejected a tile report with an over-limit VDD drop
   CHECK FAIL slvt: tile: SLVT 40.0% of 25144 cells over 32%
   check-faults: slvt rejected a tile netlist with SLVT cells renamed in
   check-faults: every check rejected its bad input

   SCAN FAIL 4 scan flops are on no chain
   scan: fault swap found
   SCAN FAIL 166 of 4821 bits wrong
   scan: fault enable found
   SCAN FAIL \u_axil_slave.u_lock_sync.first_stage_reg, outside the chains, reaches pin SE of \u_distributor.beat_data[216]_reg (SDFHx1_ASAP7_75t_L)
   scan: fault outside found
   SCAN FAIL axil_clk_out gave 0 pulses for 2009 scan_clk pulses
   scan: fault forward found

   handoff-faults: chiptop rejected constraints without an input delay on s_axil_wvalid
   handoff-faults: chiptop rejected constraints that name the removed port axil_phase
   handoff-faults: handoff rejected an early model that holds the latest outputs
   handoff-faults: every read-back rejected its bad input

Hand-off manifest
-----------------

build/handoff/MANIFEST.tsv of the run, as ``make handoff`` wrote it from the column's final database (file, kind,
corner or mode, run, commit; the file's SHA-256 is left out here)::

   file  kind  corner_or_mode  run  commit
   column/tmt_column.gds  layout  -  1e8ef58  1e8ef58
   column/tmt_column.lef  abstract  -  1e8ef58  1e8ef58
   column/tmt_column.v  netlist  -  1e8ef58  1e8ef58
   column/tmt_column_FF.spef  parasitics  FF  1e8ef58  1e8ef58
   column/tmt_column_SS.spef  parasitics  SS  1e8ef58  1e8ef58
   column/tmt_column_TT.spef  parasitics  TT  1e8ef58  1e8ef58
   column/tmt_column_ff.lib  timing  FF  1e8ef58  1e8ef58
   column/tmt_column_ff_early.lib  early timing  FF  1e8ef58  1e8ef58
   column/tmt_column_func_ff.sdc  constraints  func FF  1e8ef58  1e8ef58
   column/tmt_column_func_ss.sdc  constraints  func SS  1e8ef58  1e8ef58
   column/tmt_column_func_tt.sdc  constraints  func TT  1e8ef58  1e8ef58
   column/tmt_column_phys.v  physical netlist  -  1e8ef58  1e8ef58
   column/tmt_column_shift_ff.sdc  constraints  shift FF  1e8ef58  1e8ef58
   column/tmt_column_shift_ss.sdc  constraints  shift SS  1e8ef58  1e8ef58
   column/tmt_column_shift_tt.sdc  constraints  shift TT  1e8ef58  1e8ef58
   column/tmt_column_ss.lib  timing  SS  1e8ef58  1e8ef58
   column/tmt_column_ss_early.lib  early timing  SS  1e8ef58  1e8ef58
   column/tmt_column_tt.lib  timing  TT  1e8ef58  1e8ef58
   column/tmt_column_tt_early.lib  early timing  TT  1e8ef58  1e8ef58
   pll/tmt_pll.lef  abstract  -  1e8ef58  1e8ef58
   pll/tmt_pll_ff.lib  timing  FF  1e8ef58  1e8ef58
   pll/tmt_pll_model.sv  model  -  1e8ef58  1e8ef58
   pll/tmt_pll_ss.lib  timing  SS  1e8ef58  1e8ef58
   pll/tmt_pll_tt.lib  timing  TT  1e8ef58  1e8ef58
   tile/tmt_tile.gds  layout  -  1e8ef58  1e8ef58
   tile/tmt_tile.lef  abstract  -  1e8ef58  1e8ef58
   tile/tmt_tile.v  netlist  -  1e8ef58  1e8ef58
   tile/tmt_tile_ff.lib  timing  FF  1e8ef58  1e8ef58
   tile/tmt_tile_ss.lib  timing  SS  1e8ef58  1e8ef58
   tile/tmt_tile_tt.lib  timing  TT  1e8ef58  1e8ef58

What was not run
----------------

- No chip-level run: the column was not placed beside other columns, and its abutment and mirroring rules in the
  integration notes rest on the outline and the pin plan, not on a run. The chip top of the read-back holds one
  column model and three fabric registers.
- The SRAM has only a typical timing view and a stated power; figures that rest on it are estimates.
- The drc group samples windows as the sign-off draws them; it did not check every window of either level.
- Clock skew across both levels at FF is reported and not judged; the limit is judged at SS.
- The bench's relock bound (45 reference cycles) rests on the PLL model's 32-cycle lock. Run reset_axil judges that
  a PLL_CFG write cut by the AXI4-Lite reset relocks with its own factor, not within what bound
  (runs/axil-reset-r1.rst, What the tests leave out).
- No relock ECO: release 1.2's ECO scripts and patches stay in eco/relock/ and run at commit 95492fb; this run did
  not apply them.
- No new mutant run beside the sign-off's own mutants group, which ran in both of the column's runs and passed, with
  the two reasoned survivors of release 1.1.

New user's walk-through
-----------------------

A second clone of 1e8ef58 with its own empty ``build/`` was taken through the commands that the README names for
the bench and the checks of every landing, while the column of the release run was being built:

- rumur, which the README's tool list names, was not on the machine: the first ``make model`` stopped with ``model:
  rumur not found (Debian package rumur)``. It was installed as the README says (``apt-get install rumur``), and
  ``make model`` then passed both models (``set_ownership passed, 1444 states``; ``bank_pipeline passed, 1945
  states``).
- ``make bench``: ``bench: 2.346821300 s in all, 0 failed``, the workload at 982 per mille.
- ``make bench-random``: seeds 1, 2 and 3, 36 runs, ``bench-random: 0 failed``, in about 3 minutes.
- ``make bench-base``: run reset_axil failed over release 1.2's slave in the cut writes and, without them, in the
  withdrawn writes, and the target printed ``bench-base: reset_axil fails on commit f9d7c96's slave in the cut
  writes and, run without them, in the withdrawn writes, as it must, and every other run passes``.
- ``make test`` with an empty ``HOME``: ``test: every part passed``, from 16:00 to 16:13 UTC.
- ``make signoff``: this run, with ``make handoff`` and ``make handoff-check`` inside it; ``make check-faults``,
  ``make scan-faults`` and ``make handoff-faults`` on the built tree (Checks on bad inputs).
- Not run by hand: the picture targets, whose output for the column is already the committed picture (the layout
  equals column-r20's), ``make pll-views``, which ran inside ``make signoff``, and ``make column-pdn
  COLUMN_WRITE_BUMPS=1``, which would start the column's build again from its power grid.
