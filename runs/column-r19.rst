column-r19 and column-r20: the mended column's first builds
=============================================================

column-r19 is the first build of the column from the mended sources (commit a98e547), on the tile of the same
build, with ``make tile-build`` and ``make column-build`` in a development build folder (tile 4 threads, column 6).
Synthesis gave 11,326 cells, against 11,292 for release 1.2's patched column. The tile is release 1.0's, unchanged.
column-r20 runs the column's ECO stage and the final steps again on column-r19's routed database, with the change of
commit d24c557 to the ECO stage.

column-r19
----------

Every stage ran through, and the ECO stage's checks on the routed wires read::

   column: eco check func_SS_setup_ps -29.2
   column: eco check func_SS_hold_ps 23.8
   column: eco check func_FF_hold_ps 8.0
   column: eco check shift_SS_hold_ps 13.9
   column: eco check shift_FF_hold_ps 5.9
   column: eco check func_TT_clock_pin_slew_ps 49.7 at irq_levels[7]_reg/CLK

The one failing path runs from ``s_axis_tlast`` into the distributor's ready register, through two hold buffers
(``hold6417`` and ``hold6364``, HB4xp67, 106.3 and 111.3 ps at SS) at the port::

   Startpoint: s_axis_tlast (input port clocked by core_clk)
   Endpoint: u_distributor.ready_reg
     400.0  939.1 v input external delay
   106.3 1047.3 v hold6417/Y (HB4xp67_ASAP7_75t_R)
   111.3 1158.6 v hold6364/Y (HB4xp67_ASAP7_75t_R)
                  -29.2   slack (VIOLATED)

The path had no hold buffer on column-r19's routed database before the ECO stage (+159.7 ps at SS on the extracted
route). The ECO stage's slew repair at SS split the port's long net (``wire6361``), so the later steps read that net
on the placement estimate, and the hold steps at FF put both buffers on it. On the estimate the route step read the
path at +59.4 ps and left it. On the routed wires the buffers were not needed: with them, every endpoint of
``s_axis_tlast`` held at least 108.2 ps of hold at FF in ``func`` and 110.7 ps in ``shift``.

The route step now takes hold buffers off every path that holds less than its setup margin (70 ps) on the estimate,
before it repairs setup. On column-r19's database that set was the two buffers above and no other. The check steps
then judge hold on the routed wires, and no step after the route repairs hold.

column-r20
----------

The first attempt removed the two buffers with ``remove_buffers`` inside the route step's incremental global route,
which stopped on ``GRT-0703`` (no segment connects to the pin position). The route step now swaps each such hold
buffer for a plain buffer of the same flavour (HB4xp67 to BUFx2, commit 6dc24b3), which keeps the nets as they were::

   eco: route hold_buffers_on_setup_paths 2
   eco: hold6417 from HB4xp67_ASAP7_75t_R to BUFx2_ASAP7_75t_R
   eco: hold6364 from HB4xp67_ASAP7_75t_R to BUFx2_ASAP7_75t_R
   eco: route setup_ps_before -3.0
   eco: route setup_ps_repaired 75.1

The worst path on the estimate was then another one (``s_axis_tvalid`` into the distributor's beat registers), which
the setup repair took to +75.1 ps. On the routed wires:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Check step on the routed wires
     - column-r19
     - column-r20
   * - Setup, ``func``, SS
     - -29.2 ps
     - +19.3 ps
   * - Hold, ``func``, SS / FF
     - +23.8 / +8.0 ps
     - +23.7 / +8.0 ps
   * - Hold, ``shift``, SS / FF
     - +13.9 / +5.9 ps
     - +14.1 / +5.9 ps
   * - Setup, ``func``, TT / FF
     - +125.6 / +178.1 ps
     - +125.2 / +177.9 ps
   * - Worst clock-pin slew at TT (limit 60 ps)
     - 49.7 ps
     - 49.7 ps
   * - Cells (fill and taps aside)
     - 14,793
     - 14,793
   * - ``core_clk_out`` offset, SS / FF
     - -0.1 / -1.7 ps
     - -0.2 / -1.8 ps
   * - ``axil_clk_out`` offset, SS / FF
     - +3.1 / +1.4 ps
     - +3.1 / +1.4 ps

Hold at FF in ``shift`` mode holds 5.9 ps, under the stage's 10 ps margin, in both runs; the repair at FF had reached
+10.1 ps on the estimate. Setup at SS is 27.3 ps below release 1.1's +46.6 ps.

Sign-off of the development build
---------------------------------

The sign-off command and the project's checks ran on column-r20 and the tile of the same build, in the development
build folder, from 11:53 to about 14:00 UTC:

- The column's first run (before the tile's) failed crossings, levels and record. Crossings found the AXI4-Lite
  domain's PLL-derived reset synchronizer under a new flat name, ``axil_pll_reset_n_reg``, since it is now a port of
  the reset root; commit 1e8ef58 names it in the reset crossing, and crossings then passed alone (10 of 10). Record
  failed on the wire length, 268,173 um against release 1.1's 275,825 um (2.8% less); a ``--record`` run of the
  routing check wrote the new figure to runs/signoff.csv. Levels failed, and the power figure read 11.6 mW, because
  the tile's own run had not yet been made. Every other group passed, the mutants with the same two survivors as
  before.
- ``signoff run signoff/tile.toml -j 4``: ``SIGNOFF PASS tile: 29 passed``, the same figures as release 1.2's tile.
- ``signoff run signoff/column.toml -j 8`` at commit 1e8ef58, after the tile's run, from 13:13 to 13:56 UTC::

     SIGNOFF PASS column: 31 passed; not applicable: frozen, antenna, faults
     figures: bench_mac_permille=982 synth_cells=11317 die_area_um2=1.7269e+05 core_area_um2=1.7251e+05 cell_area_um2=2122.4 wire_length_um=2.6817e+05 power_mw=590.1 period_ns=10 setup_slack_ns=0.019316 hold_slack_ns=0.005942 timed_endpoints=14017 exceptions=19 excepted_endpoints=137 max_delays_ns=1

  Its record check passed 16 of 16 against runs/signoff.csv of 1e8ef58, and its drc ran on the sign-off's sampled
  windows, as in every column run.
- The project's checks, on the column's first run's netlist and parasitics (the same layout) and the tile's run:
  ``check-flat`` (``func`` setup +16.1 ps at SS, hold +7.9 ps at FF; ``shift`` hold +12.6 ps at SS and +5.9 ps at FF),
  ``check-clock`` (skew 68.9 ps at SS; ``core_clk_out`` +0.6 / -0.5 ps and ``axil_clk_out`` +4.4 / +2.2 ps at SS / FF),
  ``handoff`` and ``handoff-check`` (CHECK PASS), ``check-slvt`` (column 3.6%), ``scan-shift-final`` and
  ``scan-shift-column`` (4,821 bits, 2,009 pulses of each forwarded clock), ``xstate`` (1,362 checks) and
  ``check-floorplan-final`` all passed. ``check-ir``, on the second column run's report: VDD 9.03 mV (1.43%), VSS
  9.70 mV (1.54%), VDDA 0.48 mV (0.08%) against 12.6 mV. Read on the first column run's report, which lacked the
  tiles' power, it had given 5.33 mV on VDD, so that figure is not used.

Not run on this build: the clean-checkout ``make signoff`` of 1e8ef58, the release runs and the fault checks.
