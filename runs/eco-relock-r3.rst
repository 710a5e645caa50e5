eco-relock-r3: the function-matched cone with a near complement
===============================================================

The cone script prefers a nearby net of the complement, with a new inverter, over a far net of the same function,
and the tap rule also covers the changed registers' inputs. The patch is three gates: an OR3 and an AND3 for
``u_distributor.ready_reg`` on nets that the layout already had, and an inverter for ``ingress_stopped_reg`` from
``net3778``, a copy of the quiesce flag beside the distributor. Seven gates of the old cone were left without a load
and removed (``_18560_``, ``_18563_``, ``_18564_``, and ``place3133`` to ``place3136``, the buffer chain that had
carried the quiesce flag down the spine to the stopped flag alone). Repair at SS and FF added nothing.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure (the ECO's own reports)
     - before the route
     - after the route
   * - Cells added, removed
     - 3, 7
     - 3, 7
   * - Nets routed, against the list of changed nets
     - 12 in the list
     - 12 of 12, 0 router violations
   * - Setup at SS, whole column (new paths)
     - +46.6 ps (+102.8 ps)
     - +46.9 ps (+49.1 ps)
   * - Hold at FF, whole column (new paths)
     - +8.0 ps (+56.0 ps)
     - +7.7 ps (+70.9 ps)
   * - Slew and capacitance misses at SS and FF
     - 0
     - 0
   * - ``core_clk_out``, ``axil_clk_out`` offsets (flow summary, SS and FF)
     - -
     - +0.9 / +6.4 ps at SS, -1.4 / -0.3 ps at FF

Release 1.1's own final summary read +46.6 ps of setup at SS and +8.0 ps of hold at FF. The flat clock check, whose
figures are the judged ones, was not run on this database.

Sign-off run on the first database of this cone
-----------------------------------------------

``signoff run signoff/column_relock.toml -D copy=relock_eco`` on the database of this cone, before the splice fix
below::

   SIGNOFF FAIL column_relock (not signed off): 27 passed; failed: frozen, routing, drc, lvs, record
   figures: setup_slack_ns=0.046873 hold_slack_ns=0.007674 cell_area_um2=2097.1

Equivalence of the layout against the resynthesized patched column passed (``PASS equiv 6 of 6``), as did rtl,
crossings, the bench, coverage, timing, goals (8 of 8) and levels. The failures had three causes:

- frozen: the seven removed gates were not yet listed under ``except``. They now are, with the reason.
- routing, drc and lvs: the splice lost the router's patches. The wire decoder's patch offsets do not reach Python,
  so 28 patches were written at the origin (``gds/wires: 28 wires ... on M2 at 0.000 0.000 um``), which left 20
  minimum-area and 6 corner-spacing markers on the changed nets, all at the patch sites. The scratch route now also
  writes its DEF, and the splice takes each net's patches from it in wire order and stops when the counts differ.
  The database rebuilt so has the same 12 nets, 1,902 wire codes and the timing above; its sign-off run has not run.
- record: runs/signoff.csv has no row for column_relock yet, which only a ``--record`` run writes.

On the rebuilt database, ``signoff run signoff/column_relock.toml -D copy=relock_eco --only frozen`` passed (``PASS
frozen 7 of 7``, with ``cells_added`` 3, ``cells_removed`` 7, ``cells_moved`` 0 and ``nets_rerouted`` 19: the 12
routed nets and the 7 nets removed with the dead gates). ``make ci-relock-function`` passed lock, design and bench on
the patched copy.

Not run on this database: the sign-off run after the splice fix, the ``--record`` and ``--release`` runs, the
project's own checks (flat timing, clock, IR sum, SLVT, scan shift, four-state reset, floorplan), the hand-off and
its read-back, and check-faults, scan-faults and handoff-faults.
