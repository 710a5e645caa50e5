eco-relock-r5: the changed nets routed against dont_touch kept nets
===================================================================

The scratch route now marks every kept net ``dont_touch`` instead of turning it into special wires (eco-relock-r4,
Mend), and checks that each kept net leaves the session with the wires it came with. ``make relock-finish`` ran on
make-signoff-r8's build (a copy of its tile, column and ECO folders) with this change. The content stamps redid only
the route and what follows it: the cone, patch and repair stages, and so the 3 added gates, the 7 removed ones and
their placement, are eco-relock-r3's.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure (the ECO's own reports)
     - eco-relock-r4 (special wires)
     - eco-relock-r5 (dont_touch)
   * - Nets routed, against the list of changed nets
     - 12 of 12, 0 router violations
     - 12 of 12, 0 router violations after three passes
   * - Wire codes spliced
     - 1,902
     - 1,344
   * - Kept nets with the wires they came with
     - not checked
     - 15,833 of 15,833
   * - Route time, 6 threads
     - under 1 minute
     - 5.7 minutes
   * - Setup at SS, whole column (new paths)
     - +46.9 ps (+49.1 ps)
     - +46.8 ps (+53.3 ps)
   * - Hold at FF, whole column (new paths)
     - +7.7 ps (+70.9 ps)
     - +7.7 ps (+70.4 ps)
   * - ``core_clk_out``, ``axil_clk_out`` offsets (flow summary, SS and FF)
     - +0.9 / +6.4 ps at SS, -1.4 / -0.3 ps at FF
     - +0.9 / +6.4 ps at SS, -1.4 / -0.3 ps at FF

Before the route the design was timed on the placement estimate as in eco-relock-r3 (setup +46.6 ps at SS, new
paths +102.8 ps; hold +8.0 ps at FF, new paths +56.0 ps), since nothing ahead of the route changed.

Sign-off run
------------

``signoff run signoff/column_relock.toml --record -j 8`` on this database, with signoff/pending empty, from 18:47 to
19:28 UTC on 2026-12-24::

   figures: bench_mac_permille=982 synth_cells=11292 die_area_um2=1.7269e+05 core_area_um2=1.7251e+05 cell_area_um2=2097.1 wire_length_um=2.7541e+05 power_mw=590.13 period_ns=10 setup_slack_ns=0.04682 hold_slack_ns=0.007676 timed_endpoints=13985 exceptions=19 excepted_endpoints=137 max_delays_ns=1
   SIGNOFF PASS column_relock: 31 passed; not applicable: antenna, faults, record

routing (6 of 6 items), drc (3 of 3, on the deck's 353 windows as the sign-off draws them) and lvs (7 of 7) passed,
with no marker at the four places of eco-relock-r4. frozen passed with 3 cells added, 7 removed, 0 resized, 0 moved
and 19 nets rerouted: the 12 routed nets and the 7 nets removed with the dead gates. goals passed 8 of 8: against
``cells_added`` at most 15, ``cells_removed`` at most 7, ``nets_rerouted`` at most 24, setup at least +36.6 ps and
hold at least +3.0 ps. The record check wrote the 14 figures to runs/signoff.csv, the first rows for column_relock,
and judged nothing, as a ``--record`` run does.

The project's own checks on this database
-----------------------------------------

Each was run by hand on this build with ``COLUMN_FINAL=build/column_relock CHECK_COLUMN=build/signoff/column_relock``
and the patched distributor for the four-state reset, as make signoff runs them, and passed:

- ``make check-flat``: ``func`` setup +40.8 ps at SS, hold +8.3 ps at FF; ``shift`` hold +17.8 ps at SS and +7.2 ps
  at FF; no setup or hold TNS.
- ``make check-clock``: ``core_clk`` insertion 533.3 to 586.9 ps at SS, ``axil_clk`` 505.4 to 516.4 ps; skew
  81.5 ps at SS (116.1 ps at FF, not judged); ``core_clk_out`` -1.8 ps at SS and FF, ``axil_clk_out`` +7.7 ps at SS
  and +0.4 ps at FF.
- ``make check-ir``: VDD 9.03 mV (1.43%), VSS 9.70 mV (1.54%), VDDA 0.48 mV (0.08%), against 12.6 mV.
- ``make check-slvt``: 593 of 14,653 column cells, 4.0%.
- ``make scan-shift-final`` and ``make scan-shift-column``: 27,315 scan flops on 16 chains, 2,008 shift cycles, and
  the tile's 3,079 on 2 chains; ``make xstate``; ``make check-floorplan-final``: ``PASS column, 0 failed``.
- ``make handoff`` and ``make handoff-check`` from this database: ``CHECK PASS handoff``.
- ``make handoff-faults`` and ``make scan-faults`` rejected every planted fault.

- ``make check-faults`` on this build: ``check-faults: every check rejected its bad input``.
- ``make relock-bench-base`` on this checkout: the bench over release 1.1's RTL passed 14 of 16 items and failed
  relock_unarmed and relock_armed on their time-out ("the relock did not end within 45 reference cycles of the
  PLL_CFG write response: the core clock never stopped"), and the target printed ``relock: the new runs fail on
  release 1.1's RTL``.

Release run on this build
-------------------------

``signoff run signoff/column_relock.toml --release -j 8 --out build/release/column_relock``, from 19:29 to 20:08
UTC, after the ``--record`` run had written runs/signoff.csv::

   SIGNOFF PASS column_relock: 32 passed; not applicable: antenna, faults

record passed 16 of 16 items against the rows that the ``--record`` run wrote. This release run is on the
development build named above, not on a clean ``make signoff`` of the commit, so it does not make release 1.2.

This is a development build: its tile and base column came from make-signoff-r8's clean checkout of 164248d, and
its ECO from this commit's scripts. Release 1.2 needs one clean ``make signoff`` at a commit that carries the
mend, with the release runs and fault checks on that build; that run has not happened.
