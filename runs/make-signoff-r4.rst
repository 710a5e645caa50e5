make-signoff-r4: tile signed off, column failing routing and drc on lost patches
================================================================================

``make signoff`` ran on a fresh clone of commit 5b94d37, with an empty build folder, from 21:44 to 00:22 UTC on a
machine of 15 cores (tile 4 threads, column 6). Its result lines, from build/signoff/result.txt::

   tile-build pass
   signoff-tile pass SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   column-build pass
   handoff pass
   handoff-check pass CHECK PASS handoff: manifest, abstract, and every model figure within 5.0 ps of flat timing at SS, TT, FF
   signoff-column FAIL SIGNOFF FAIL column (not signed off): 29 passed; failed: routing, drc; not applicable: frozen, antenna, faults
   scan-shift-final pass SCAN PASS
   scan-shift-column pass SCAN PASS
   xstate pass XSTATE PASS
   check-flat pass CHECK PASS flat
   check-clock FAIL CHECK FAIL clock: func SS: core_clk_out +20.3 ps from the mean arrival at the axil port registers, over 10 ps (and 1 more)
   check-ir pass CHECK PASS ir
   check-slvt pass CHECK PASS slvt
   check-floorplan-final pass check_floorplan: PASS column, 0 failed

The tile passed its full sign-off with the same figures as tile-r14 (setup +101.5 ps at SS, hold +13.0 ps at FF, VDD drop 0.291%, 72.3 mW). The run is not a
sign-off, because the column failed two groups.

Slew after the new route
------------------------

Commit 5b94d37 gave the column's ECO route step a check of slew and load on its new wires. Here, as in column-r15,
the new route left one pin over the slew limit, and the step repaired it and routed the touched nets again in the same
session::

   eco: route routed_first_slew_misses 1
   eco: route routed_repair_touched_nets 18
   eco: route routed_repair_cells 14743
   eco: route routed_second_slew_misses 0

The second detailed route took 4 min 18 s, because the router kept every other wire. The column's ``electrical``
group passed, where column-r15 had failed on that pin at 321.3 ps.

Lost patches
------------

The check extracted the wires with extract_parasitics in the route session itself, and extraction drops every wire's
patches. The database written after it broke the minimum area and corner spacing rules on many nets. The sign-off
said so::

   FAIL  routing      5 of 16 items passed, 966 s
           fail rules/Min_Area/M2: 10500 in .../routing/violations.txt: _00000_ at 141.345 175.149 um, ...
           note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   FAIL  drc          3 of 8 items passed, 2146 s
           fail rule/V1.M2.EN.2: 9912 of 'enclosure of V1 by M2 on one side : 5nm' ...

Commit ae09659 moves the extraction into a session of its own (flow/column/extract.tcl), which reads a saved copy of
the routed database and writes the SPEF that the route session reads. The route session's own wires are never
extracted, so they keep their patches. A column build at ae09659 in the development checkout gave the same repair
figures, and its routing group is judged in make-signoff-r5.

Cross-level checks
------------------

Flat timing, the IR sum (VDD 9.02 mV, VSS 9.69 mV, VDDA 0.48 mV of 12.6 mV), the SLVT share, both scan shift runs,
the four-state reset simulation and the floorplan check passed. The clock check failed only on the forwarded clock:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Skew over the clock pins of both levels
     - 67.3 ps
     - 107.2 ps
   * - ``core_clk_out`` against the stream port registers
     - -5.1 ps
     - -8.5 ps
   * - ``core_clk_out`` against the AXI4-Lite port registers
     - +20.3 ps
     - +56.8 ps

What this run leaves open
-------------------------

- The column's routing and drc groups, on the lost patches, mended in ae09659.
- The forwarded clock, at both corners, as listed in signoff/pending.
