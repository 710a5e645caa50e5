eco-relock-r2: the cone ended at nets of the same function
==========================================================

The cone script now simulates the combinational logic of the resynthesized column and of release 1.1's layout on
4,096 random values of the registers, macro outputs and input ports that both share (scan enable and test mode held
at 0), and ends the cone at any layout net whose values equal the new net's. Of several such nets it takes the one
whose driver lies nearest the two changed registers. The cone fell to two gates, an OR3 and an AND3 for the ready
flag on nets that the layout already had (``u_distributor.discard_next`` among them), and the stopped flag took the
layout's net ``_08892_``, which carries the quiesce flag, with no gate at all.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - eco-relock-r2
   * - Patch
     - 2 gates added, 7 old gates removed, no repair cell
   * - Changed nets routed
     - 12 of 12 in the list, 0 violations
   * - Setup at SS before the route
     - +46.6 ps, as release 1.1
   * - Setup at SS after the route (whole column, new paths)
     - -737.0 ps, +52.1 ps
   * - Slew and capacitance after the route at SS
     - 4 pins over the slew limit, 1 over the capacitance limit

The ready path closed, but ``_08892_`` is driven by ``_18728_`` (INVx1) near the quiesce synchronizer, and the new
load was ``ingress_stopped_reg`` 450 um down the spine::

   core_quiesce_reg -> place3138 -> place3137 -> _18728_ (INVx1, 96.8 fF, 1570 ps slew) -> ingress_stopped_reg/D
   3026 ps slew, -737.0 ps at SS

A kept net may not be buffered, and the tap rule, which gives far loads on a kept net a buffer beside its driver,
looked only at new gates' pins, not at a changed register's input.

Decision: take a nearby net of the complement with a new inverter when it is nearer by more than 20 um of wire than
the nearest net of the same function, and apply the tap rule to the changed registers' inputs too (eco-relock-r3).
