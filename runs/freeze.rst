RTL freeze
==========

The RTL of both levels is frozen at commit 888760b. From then on, an RTL change needs a reason from a report, a
review or a failing test, named in its commit and in a run record here.

The changes that the first full pass called for, before the freeze:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The configuration spine carries 16 data bits each way and drives 0 above
       (``rtl/column/tmt_config_spine.sv``)
     - The column's structure check found the tiles' ``cfg_rdata[31:16]`` constant and their ``cfg_wdata[31:16]``
       unread (logic-r1), since no tile register is wider than 16 bits, so 32 spine registers per row carried nothing.

No other RTL change was called for. The tile passed every check of its full sign-off run (tile-r13) on this RTL,
and the column's logic groups passed on its first routed database (logic-r1).

At the freeze the bench's ten runs pass, coverage is 99.9% of lines and 99.3% of branches (limit 90%), and the
mutant check catches 28 of 30 and 19 of 20 (``signoff run signoff/column.toml --only
lock,design,bench,coverage,mutants`` on 888760b). CI runs the coverage check from here on.

The outline that 54% starting utilization gives is derived in the specification, section Floorplan: a tile core
of 127.386 x 127.440 um (outline 131.706 x 131.760 um) and a die of 275.40 x 627.04 um.

After the freeze, the six assertion blocks of the tile were changed to start checking at the first sampled reset,
because a simulation from random initial state fired one of them before the column's asynchronous clear had acted
(bench-random-r1). Synthesis reads the RTL without assertions, and no synthesized logic changed.

Reopened for release 1.1
------------------------

The freeze is reopened for one change only, a forwarded clock for each interface (the specification, section
Forwarded clocks, and rows F1 and F2 of the design review). The reason is the project's clock check in
make-signoff-r6 on release 1.0 (commit 7f680f3). It found ``core_clk_out`` within the specification's 10 ps of the
mean arrival at the stream port registers, but not of that at the AXI4-Lite port registers::

   check-clock FAIL CHECK FAIL clock: func SS: core_clk_out +20.3 ps from the mean arrival at the axil port registers, over 10 ps (and 1 more)

.. list-table::
   :header-rows: 1

   * - Port registers
     - SS (ps)
     - FF (ps)
   * - Stream
     - -5.1
     - -8.5
   * - AXI4-Lite
     - +20.3
     - +56.8

The two groups are therefore about 25 ps apart at SS and 65 ps at FF, so one forwarded clock cannot sit within 10 ps
of both. column-taps-r1 showed that the clock tree cannot close the gap: five variants of the gate tap left it at
best 34.2 ps ahead of the tiles' registers at FF, because its path is cell delay where the tiles' path is largely
wire. The AXI4-Lite ports therefore get a clock of their own, taken after the clock gate where their registers'
clock is taken.

The RTL change, and nothing else:

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``rtl/column/tmt_clock_root.sv``
     - New output ``axil_clk_out``, ``axil_clk`` after the clock gate through a second ``tmt_clock_buffer``
       (``u_axil_output_buffer``). ``core_clk_out`` and its buffer are unchanged.
   * - ``rtl/column/tmt_column.sv``
     - New output port ``axil_clk_out`` on the west edge among the AXI4-Lite pins. The output port ``axil_phase`` is
       removed, and ``axil_phase`` stays an internal signal from the clock root to the configuration bridge.

Nothing in the tile changes, and no other module of the column changes. The column's constraints of both modes, its
west pin order and its clock tree scripts change with the ports. The testbench and the four-state simulation follow
the new ports. This RTL is commit 88d940a. Its bench runs and mutant check are in run record mutants-r2, and its
layout and the project's clock check in run record column-r16, and its clean-checkout sign-off in release 1.1's
record (make-signoff-r7, commit 8e2b4a9).
