column-r16 to column-r18: the column with a forwarded clock for each interface
===============================================================================

Release 1.1 forwards ``axil_clk`` after its clock gate as ``axil_clk_out`` and removes the ``axil_phase`` port
(commit 88d940a). These runs built the column on tile-r15, a fresh build of the unchanged tile from the scripts of
0e79e23 (``make tile-build``, 18:27 to 19:52 UTC), each with ``make column-build`` at six threads in the development
checkout. Both levels were timed by ``signoff run --only timing`` into scratch folders, which the project's checks
read.

The forwarded clock taps
------------------------

The clock tree step hangs the ``axil_clk_out`` tap from the gate tap's head, after the delay chain that balancing
adds there. The AXI4-Lite registers sit four buffers below that point (two run buffers and a leaf tree of two), and
the port has two cells of its own, the clock root's buffer and the port buffer. With two tap buffers the port was
+14.7 ps from the registers' mean at SS, and balancing can only add delay, so the step took one out. The
``core_clk_out`` tap now aims at the stream port registers alone.

Balancing in steps of one delay buffer (22 ps at SS) left the forwarded clocks up to 11 ps off, and each is judged
at SS and at FF, so both are then trimmed by the masters of their last cells. A first trim at SS alone put
``core_clk_out`` at -6.3 ps (SS) and -11.3 ps (FF) at global route, since its path speeds up more from SS to FF than
the stream registers' path. The trim now sweeps a delay ahead of the last tap buffer (a fast buffer to a hold
buffer), that buffer's master and the port buffer's master. The SS session writes every set's offset, and the FF
session takes the set whose worse offset over both corners is least. It runs after balancing at the tree, after
balancing at global route (in a trim step of its own) and in the ECO stage on the extracted wires. OpenSTA crashed
(``Genclks::copyGenClkSrcPaths``) on a timing update after the connections of a forwarded clock's path had changed
in the session, so the trim only swaps masters, and its delay is placed once.

.. list-table::
   :header-rows: 1

   * - Stage (column-r16)
     - ``core_clk_out`` SS
     - ``core_clk_out`` FF
     - ``axil_clk_out`` SS
     - ``axil_clk_out`` FF
   * - clock tree, SS trim only
     - -2.7
     - -8.4
     - +0.5
     - -6.8
   * - global route, SS trim only
     - -6.4
     - -10.6
     - +3.2
     - -9.6
   * - global route, trim over both corners
     - +3.6
     - +0.3
     - +9.1
     - +1.1
   * - ECO stage, trim on extracted wires
     - +1.1
     - -1.2
     - +5.6
     - -6.1
   * - final, flat timing (``make check-clock``)
     - -0.5
     - -1.1
     - +6.5
     - -0.4

Figures are ps from the mean arrival at each clock's own port registers. The stage figures come from the flow's
logs and summaries, each corner in a session of its own. ``make check-clock`` on column-r16 with tile-r15::

   clock: func SS core_clk_out at 498.7 ps (as core_clk_out), stream port registers on core_clk 490.8 to 511.5 ps over 534 pins, mean 499.2 ps, offset -0.5 ps, tolerance 10 ps
   clock: func SS axil_clk_out at 483.4 ps (as axil_clk_out), axil port registers on axil_clk 473.1 to 482.6 ps over 63 pins, mean 476.9 ps, offset +6.5 ps, tolerance 10 ps
   clock: func FF core_clk_out at 356.8 ps (as core_clk_out), stream port registers on core_clk 352.1 to 362.8 ps over 534 pins, mean 357.8 ps, offset -1.1 ps, tolerance 10 ps
   clock: func FF axil_clk_out at 294.8 ps (as axil_clk_out), axil port registers on axil_clk 291.9 to 299.9 ps over 63 pins, mean 295.3 ps, offset -0.4 ps, tolerance 10 ps
   clock: func SS axil_clk_out less core_clk_out: -15.3 ps
   clock: func FF axil_clk_out less core_clk_out: -62.0 ps
   CHECK PASS clock

The clock check also gave 72.0 ps of skew at SS (109.5 ps at FF, reported). The flow's own summaries read 115.7 ps
at SS, since they take a lockup latch's arrival at its active falling edge, and the check takes every register's
rising edge.

Clock slew at the lockup latches
--------------------------------

The sign-off's timing groups on column-r16 failed one check::

   FAIL  clocks       11 of 13 items passed, 233 s
           fail slew/func/TT: 83.824 ps (at most 60), scan_lockup_14_15/CLK; 25 of 2723 pins over

The ECO stage had split the leaf net that misses the limit, but its one sibling buffer stood at the centroid of the
far sinks, which lay on both sides of the leaf buffer (``row_in_data`` registers at y 415 to 423 um, and
``response_rdata`` registers and two lockup latches at y 521 to 536 um), so it stood at y 470 um, 66 um from the
latches. column-r17 split the far sinks of each net into a northern and a southern group, each with its own
sibling. The worst clock-pin slew at TT fell to 41.7 ps, but hold at FF then missed::

   column: eco check func_FF_hold_ps -6.1

on ``relock_value[5]_reg`` to ``row_cfg_wdata[101]_reg``, a path from the AXI4-Lite domain into the spine, which the
func_FF step had repaired to +10.8 ps with its touched nets on the placement estimate. A hold margin of 25 ps at FF
instead of 10 ps added about 900 hold buffers (15,592 cells against 14,686), took setup at SS to +12.2 ps and
stopped the ECO stage's route step on GRT-0703, so that variant was dropped. column-r18 splits the leaf clock nets
at the global route's balance step instead, so that the detailed route lays their wires and the ECO stage repairs
hold on them as routed. The ECO stage keeps the split for what the wires still break.

column-r18
----------

With the split at the global route (four siblings on two leaf nets of the row 3 tap) the ECO stage's checks on the
new wires read, from the flow's own sessions::

   column: eco check func_TT_clock_pin_slew_ps 40.7 at response_rdata[2]_reg/CLK
   column: eco check shift_FF_hold_ps 8.0
   column: final wns_SS_ps 46.6
   column: final hold_FF_ps 8.0
   column: final forward_offset_SS_ps +0.9
   column: final axil_forward_offset_SS_ps +6.4
   column: final forward_offset_FF_ps -1.4
   column: final axil_forward_offset_FF_ps -0.3

Not run on column-r18: the sign-off command's full run, ``make check-clock`` and the other project checks, the
hand-off and its read-back, and the scan shift simulation of the routed column. The session ended before them.
Release 1.1's clean-checkout ``make signoff`` is to judge these scripts.
