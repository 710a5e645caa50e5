column-eco: the ECO stage on the column-r12 routed database
=============================================================

The column's first full sign-off run (column-r12) left five misses in the column's own logic, all on the pending
list::

   fail setup/func/SS: -0.025611 ns, u_reset_root.g_row[1].u_row_reset.rst_out_n_reg/QN to u_ingress_spine.g_row[1].dest[2]_reg/D
   fail hold/func/FF: -3.4 ps, tile_index[0]_reg to tile_cfg_req[6]_reg
   fail hold/shift/FF: -22.3 ps, pll_cfg[3]_reg to s_axil_rdata[3]_reg (and -15.0 ps on the same path at SS)
   fail slew/func/SS: 12 pins over; worst core_pll_reset_n_reg/SETN 1.5 ns (at most 0.32)
   fail slew/func/TT (clocks): 136.18 ps (at most 60), scan_lockup_14_15/CLK; 18 of 2723 pins over

The new stage (``make column-eco``, flow/column/eco.tcl) reads 6_route.odb and writes 6_eco.odb, which finish now
reads. Each mode and corner runs in a session of its own, because with SS and FF loaded together OpenSTA placed the
gated ``axil_clk`` about 80 ps late at FF and showed hold misses of -22.7 ps on ``s_axil_rdata`` that sign-off does
not see. The steps are ``func_SS`` (slew, load and hold), ``shift_SS``, ``func_FF`` and ``shift_FF`` (hold), and
``route`` (setup, then the new detailed route and fill). Each repair step extracts the wires, repairs, legalizes only
new and resized cells with every other cell locked, removes the wires of the nets it touched and routes them again
globally. A check step per mode and corner then reports on the new wires.

Causes and fixes
----------------

- The slew misses were not on the PLL reset. All twelve pins hang on ``_10293_``, the one tie-high net that
  synthesis (``hilomap -singleton``) gives the whole column. It ties the unused asynchronous sets of the reset
  synchronizers and the first stages' D inputs from the north band to the spine's foot, and its wire alone gives
  1.5 ns. Repair skips a tie net because it carries a constant. The stage gives each load of a tie net that breaks
  the slew limit its own tie cell (``repair_tie_fanout``, 14 cells). One other net, 16 ps over, took one buffer from
  ``repair_design``.
- The 18 clock pins over 60 ps all hang on one leaf net, ``clknet_leaf_3_clkbuf_tap_row3_0_net``. Its 30 sinks run
  143 um along the spine, from y 393 to 536 um, because the lockup latches sit at the tiles' scan pins at the row
  boundary, 100 um from the leaf buffer. A sibling buffer (``clkbuf_split_0``) on the same parent net now takes the
  six sinks more than 40 um from the leaf buffer, so that they keep about the same arrival.
- The shift-mode hold miss is seen only with the clock gate's arc made unconditional. OpenSTA passes no edge through
  the ICG with SE held at 1, so in shift mode every ``axil_clk`` register went untimed and the step read +10.0 ps
  until it read the sequential Liberty through the project's own gate_liberty.py copy, as flat timing does. The miss
  then read -22.3 ps, as at sign-off.
- Hold took delay buffers where it was under the 10 ps margin: 5 endpoints in shift at SS, 14 in func at FF and 10
  in shift at FF, 23 buffers in all by the cell counts.
- Setup at SS is repaired last, with 40 ps in hand, by sizing and threshold swaps only (11 cells on the row reset
  fanout into the ingress spine).

The stage needed three full runs. The first routed every net from a fresh global route. It reached 0 violations,
but a long scan input wire (``scan_in[3]`` to ``row_in_data[489]_reg/SI``) came out 23 ps faster, and hold at SS,
which that run did not repair, failed::

   check func_SS_hold_ps -6.3
   check shift_SS_hold_ps -20.5
   flat: func   SS           12.7          0.0       -2.8         -2.8
   flat: shift  SS          670.5          0.0      -17.0        -17.0

Repair steps now route the nets that they touch with ``global_route -start_incremental`` and ``-end_incremental``,
every other net keeps its guides from the database, and the route step removes every wire and routes along those
guides. Hold is also repaired at SS in both modes. A detailed route in a new session with the untouched wires left in
place started over the whole die (10,337 violations at 10% of its first pass), so that variant was stopped.

The second run met hold everywhere but missed setup at SS by 15.1 ps. Setup repair had read +18.5 ps: it sees the
nets that it resizes on the placement estimate, and the path runs from the row reset through the tile's own
``rst_n`` to ``in_ready`` arc (296 ps at SS) and over long spine wires with 200 ps slews. The third run repairs setup
with 40 ps in hand, reads +42.1 ps before routing, and still misses by 6.4 ps on the same kind of path through
``u_tile7``::

   route setup_ps_before -25.6
   route setup_ps_repaired 42.1
   check func_SS_setup_ps -6.4
   check func_SS_tns_ps -8.3

Results
-------

Each check step runs on the extraction of the new wires, one mode and corner a session, with the clock gate's arc
unconditional. The clock pin slew is the largest at any register, latch or tile clock pin.

.. list-table::
   :header-rows: 1

   * - Figure
     - column-r12
     - First run
     - Final (third run)
   * - Setup WNS, func, SS
     - -25.6 ps
     - +9.0 ps
     - -6.4 ps (TNS -8.3 ps)
   * - Hold, func, SS / FF
     - +20.7 / -3.4 ps
     - -6.3 / +11.3 ps
     - +26.8 / +10.2 ps
   * - Hold, shift, SS / FF
     - -15.0 / -22.3 ps
     - -20.5 / +10.1 ps
     - +16.7 / +10.2 ps
   * - Slew and capacitance misses, every mode and corner
     - 12 and 0
     - 0 and 0
     - 0 and 0
   * - Worst clock pin slew at TT (limit 60 ps)
     - 136.2 ps
     - 54.6 ps
     - 55.8 ps
   * - Cells (fill and taps aside)
     - 14,548
     - 14,584
     - 14,586
   * - Detailed route violations
     - 0
     - 0
     - 0 (9 iterations, 27 min on 6 threads)

The final run added 14 tie cells and removed one, added one clock buffer, one slew buffer and 23 hold buffers, and
resized 11 cells.

The project's flat timing (flow/check/flat.py) on the final netlist and extraction, with the tile-r13 netlist and
parasitics, met every path::

   flat: func   SS           16.1          0.0       27.3          0.0
   flat: func   FF          238.6          0.0       10.2          0.0
   flat: shift  SS          664.2          0.0       14.9          0.0
   flat: shift  FF          769.9          0.0       10.2          0.0

It still fails on the two lock synchronizers' first stages, which shift mode leaves unconstrained, as it did on
column-r12. Flat timing reads setup at SS 22 ps better than the stage's own check, which times the tiles by their
Liberty views, as sign-off does.

What still fails
----------------

Setup at SS misses by 6.4 ps on three endpoints in the ingress spine, each fed by a row reset through a tile's
``rst_n`` to ``in_ready`` arc. Repair on the placement estimate cannot see what the long routes cost, so a next
attempt should repair that cone on global-route parasitics of the touched nets, or take the row reset out of the
``in_ready`` cone in the tile. The sign-off command was not run on the new database, so every figure here is the
stage's own extraction or the project's flat timing. The static IR drop (11% on VDD and VSS) is not touched by this
stage.
