Release 1.0: commit 7f680f3, not signed off
===========================================

Release 1.0 is commit 7f680f3. The commits after it change documents and run records only. One ``make
signoff`` ran on a fresh clone of 7f680f3 (make-signoff-r6), with ``build/`` linked to an empty cache folder, from
02:38 to 08:28 UTC on 2026-12-23, on a machine of 15 cores (tile 4 threads, column 6, sign-off runs 4 and 8). It
built both levels to GDS, the tile's views, the hand-off folder and its read-back, ran the sign-off command at both
levels and then the project's own checks.

Verdict
-------

Both levels gave SIGNOFF PASS in this one run: ``SIGNOFF PASS tile: 29 passed`` and ``SIGNOFF PASS column: 31
passed``. The column's routing group passed, where make-signoff-r4 had failed it on the patches that the route
session's extraction dropped. The drc group's 353 windows held no M2.S.2 or M2.S.6 marker.

Every project check passed except the clock check, which fails on the forwarded clock (``core_clk_out`` +20.3 ps
at SS and +56.8 ps at FF from the mean arrival at the AXI4-Lite port registers, against 10 ps). Flat timing gave
setup +28.7 ps at SS in ``func``. ``make signoff`` ends in a failure, the design is not signed off, and the release
is made with that item in signoff/pending.

Result lines
------------

From build/signoff/result.txt of the run::

   make signoff at commit 7f680f3, started 2026-12-23 02:38 UTC
   tile-build pass 
   signoff-tile pass SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   column-build pass 
   handoff pass 
   handoff-check pass CHECK PASS handoff: manifest, abstract, and every model figure within 5.0 ps of flat timing at SS, TT, FF
   signoff-column pass SIGNOFF PASS column: 31 passed; not applicable: frozen, antenna, faults
   scan-shift-final pass SCAN PASS
   scan-shift-column pass SCAN PASS
   xstate pass XSTATE PASS
   check-flat pass CHECK PASS flat
   check-clock FAIL CHECK FAIL clock: func SS: core_clk_out +20.3 ps from the mean arrival at the axil port registers, over 10 ps (and 1 more)
   check-ir pass CHECK PASS ir
   check-slvt pass CHECK PASS slvt
   check-floorplan-final pass check_floorplan: PASS column, 0 failed
   ended 2026-12-23 08:28 UTC

Release runs
------------

After ``tile-build`` had ended, ``signoff run signoff/tile.toml --release -j 4 --out build/release/tile`` ran on the
same build, beside the make run's own sign-off of the tile. After ``handoff-check`` had ended, ``signoff run
signoff/column.toml --release -j 6 --out build/release/column`` ran beside the make run's sign-off of the column.
Their verdict lines::

   tile: SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   column: not ended at hand-in; 27 groups had passed, none had failed

A stop of the machine's work ended the column's release run before it finished. The build folder survived, and the
same command ran again on it, with ``-j 8`` and its own folder, from 08:48 to 09:57 UTC on 2026-12-23. Its first
27 groups gave the same verdicts as in the run that was cut off, and its drc group ran the deck on 353 of the die's
1764 windows::

   column: SIGNOFF PASS column: 31 passed; not applicable: frozen, antenna, faults

The sign-off's reference figures in runs/signoff.csv were then written from this build by ``signoff run
signoff/NAME.toml --record`` at each level (tile ``-j 4``, 09:03 to 09:41 UTC; column ``-j 6``, 09:54 to 11:13 UTC),
in place of those of tile-r14 and column-r15. The tile's figures came out unchanged; the column's moved by less than
its 2%: setup slack 31.2 to 30.9 ps, hold slack 7.0 to 7.1 ps, cell area 2118.4 to 2119.6 um2. Their verdict
lines::

   tile: SIGNOFF PASS tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   column: SIGNOFF PASS column: 30 passed; not applicable: frozen, antenna, faults, record

Checks on bad inputs
--------------------

``make check-faults`` and ``make scan-faults`` are not part of ``make signoff``. They ran on the same build after
make-signoff-r6, from 08:48 UTC on 2026-12-23, beside the column's release run. Each plants a fault in a copy of
a final view and passes only when the check then fails with the expected cause. Their result lines::

   CHECK FAIL flat: func SS: 9859 unannotated drivers in report_parasitic_annotation _10285_/Y _10289_/Y _10290_/Y _10291_/Y _10292_/Y (and 2 more)
   check-faults: flat rejected a cut column SPEF
   CHECK FAIL flat: shift SS: 2 unconstrained endpoints or unclocked registers u_axil_slave.u_lock_sync.first_stage_reg/D u_pll_control.u_lock_sync.first_stage_reg/D
   check-faults: flat rejected shift constraints without a bound on lock
   CHECK FAIL clock: func SS: core_clk insertion 1281.9 ps at u_tile7/g_set[0].u_bank_set.g_bank[0].u_sram.u_memory/clk over 600 ps (and 2 more)
   check-faults: clock rejected an SRAM clock pin made late
   CHECK FAIL clock: func SS: core_clk_out +54.1 ps from the mean arrival at the stream port registers, over 10 ps (and 1 more)
   check-faults: clock rejected a forwarded clock made late
   CHECK FAIL ir: VDD drop 19.98 mV (3.17%) over 12.6 mV
   check-faults: ir rejected a tile report with an over-limit VDD drop
   CHECK FAIL slvt: tile: SLVT 40.0% of 25144 cells over 32%
   check-faults: slvt rejected a tile netlist with SLVT cells renamed in
   check-faults: every check rejected its bad input

   SCAN FAIL 4 scan flops are on no chain
   scan: fault swap found
   SCAN FAIL 142 of 4813 bits wrong
   scan: fault enable found
   SCAN FAIL \u_axil_slave.u_lock_sync.first_stage_reg, outside the chains, reaches pin SE of \m_axis_tdata[88]_reg (SDFHx1_ASAP7_75t_L)
   scan: fault outside found

Both commands exited with 0. The forwarded-clock fault fails the check on the stream port registers at +54.1 ps,
where the unchanged design passes them at -5.1 ps.

Hand-off manifest
-----------------

build/handoff/MANIFEST.tsv of the run, as ``make handoff`` wrote it (file, kind, corner or mode, run, commit; the file's SHA-256 is left out here)::

   file  kind  corner_or_mode  run  commit
   column/tmt_column.gds  layout  -  7f680f3  7f680f3
   column/tmt_column.lef  abstract  -  7f680f3  7f680f3
   column/tmt_column.v  netlist  -  7f680f3  7f680f3
   column/tmt_column_FF.spef  parasitics  FF  7f680f3  7f680f3
   column/tmt_column_SS.spef  parasitics  SS  7f680f3  7f680f3
   column/tmt_column_TT.spef  parasitics  TT  7f680f3  7f680f3
   column/tmt_column_ff.lib  timing  FF  7f680f3  7f680f3
   column/tmt_column_func.sdc  constraints  func  7f680f3  7f680f3
   column/tmt_column_phys.v  physical netlist  -  7f680f3  7f680f3
   column/tmt_column_shift.sdc  constraints  shift  7f680f3  7f680f3
   column/tmt_column_ss.lib  timing  SS  7f680f3  7f680f3
   column/tmt_column_tt.lib  timing  TT  7f680f3  7f680f3
   pll/tmt_pll.lef  abstract  -  7f680f3  7f680f3
   pll/tmt_pll_ff.lib  timing  FF  7f680f3  7f680f3
   pll/tmt_pll_model.sv  model  -  7f680f3  7f680f3
   pll/tmt_pll_ss.lib  timing  SS  7f680f3  7f680f3
   pll/tmt_pll_tt.lib  timing  TT  7f680f3  7f680f3
   tile/tmt_tile.gds  layout  -  7f680f3  7f680f3
   tile/tmt_tile.lef  abstract  -  7f680f3  7f680f3
   tile/tmt_tile.v  netlist  -  7f680f3  7f680f3
   tile/tmt_tile_ff.lib  timing  FF  7f680f3  7f680f3
   tile/tmt_tile_ss.lib  timing  SS  7f680f3  7f680f3
   tile/tmt_tile_tt.lib  timing  TT  7f680f3  7f680f3

The read-back (``make handoff-check``) loaded the abstract LEF and each Liberty model in fresh sessions, compared the
models' port timing with flat timing at the same corner, and compared the manifest with the folder.

What was not run
----------------

- The design is not signed off: the clock check fails on the forwarded clock, which is listed in signoff/pending
  with its figures and cause, and ``make signoff`` therefore ends in a failure.
- The hand-off's chip-top SDC files were parsed back only; no chip top applied them.
- No chip-level run: the column was not placed beside other columns, and its abutment and mirroring rules in the
  integration notes rest on the outline and the pin plan, not on a run.
- The SRAM has only a typical timing view and a stated power; figures that rest on it are estimates.
- The drc group samples windows of the column as the sign-off draws them; it did not check every window.
- The column's release run did not end in the first session; it was run again on the same build (Release runs).

New user's walk-through
-----------------------

A clone of 7f680f3 with an empty ``build/`` was taken through the commands that the README names, in the order that
it gives them:

- The README's tool list names rumur, which this machine lacked: ``make model`` stopped with ``model: rumur not
  found (Debian package rumur)`` until ``apt-get install rumur``, as the README says, had run. Both models then
  passed (``set_ownership passed, 1444 states``; ``bank_pipeline passed, 1945 states``).
- ``make test`` with an empty ``HOME``: ``test: every part passed``, in about 20 minutes.
- ``make bench``: ``bench: ... 0 failed``, all ten runs passing, the workload at 982 per mille.
- ``make bench-random``: seeds 1, 2 and 3, thirty runs, ``bench-random: 0 failed``.
- ``make signoff``: this run, with ``make handoff`` and ``make handoff-check`` inside it.
- ``make check-faults`` and ``make scan-faults`` on the built tree: both passed (Checks on bad inputs), in about 14
  and 3 minutes.
- ``make pll-views``, ``make column-picture`` and ``make tile-picture`` on the built tree: the PLL's views were written
  into build/pll, and both pictures were drawn from the final DEF files, byte for byte equal to the committed ones.
- Not run by hand: ``make column-pdn COLUMN_WRITE_BUMPS=1``, which would start the column's build again from its power
  grid. The level targets (``make tile-finish``, ``make column-finish``, ``make tile-views``, ``make handoff`` and the
  checks) ran inside ``make signoff``.
