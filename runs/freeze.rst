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
