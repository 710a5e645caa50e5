bench-relock-egress-r1: the relock bound with a drain packet under way
======================================================================

Release 1.2's bench checked the relock bound (the interface specification, section Relock: at most 450 ns, 45
reference cycles, from the PLL_CFG write response to the first access after the release, plus the time that the
egress receiver needs to take the rest of the egress packet under way) only with no egress packet under way. This
change adds a last part to the bench run relock_armed, in the ECO's bench patch (eco/relock/bench.patch): tile 6
computes a 32x8x64 product, the bench flushes it with the egress receiver taking every beat, and writes PLL_CFG = 9
once the drain packet has passed its eighth beat. While that packet lasts the bound has not started; from its last
beat the relock must end within 45 reference cycles. The bench then checks the read posted behind the write, the new
core period, and a product on tile 6 after the relock. The run count stays at twelve, the design check's limit.

This change came after release 1.2 (commit 95492fb) and was not part of its sign-off; it changes the testbench patch
only, not the RTL patch or the layout.

Runs
----

Each ran ``signoff run signoff/column_relock.toml --only design,bench`` (or ``make relock-bench`` and ``make
relock-bench-base``, which run the same groups) on a clean checkout with its own build folder, on 2026-12-25.

- The patched copy: ``PASS bench 16 of 16 items passed``. From the log of relock_armed::

     relock to 9 with a drain packet under way: core clock stopped 214.0 ns, core domain released 608.3 ns, first access 615.0 ns after the write response (bound 450.0 ns)
     relock to 9 with a drain packet under way: its last beat 186.0 ns after the write response

  The drain packet's last beat came 186.0 ns after the write response, the core clock stopped 28 ns after that
  beat, and the first access was taken 429.0 ns after it, within the 450 ns bound.
- The same bench with the bound counted from the write response alone (the copy's line ``relock_after_egress =
  1'b1`` set to ``1'b0``, in a copy of its own): ``FAIL bench 15 of 16 items passed``, relock_armed failing with
  "relock to 9 with a drain packet under way: the relock did not end within 45 reference cycles of the PLL_CFG write
  response: the core clock stopped 214.0 ns after it, and the core domain was not released". So the check fails
  when the relock outlasts the bound as it counts it.
- ``make relock-bench`` on the patch as committed: ``PASS lock``, ``PASS design 14 of 14``, ``PASS bench 16 of 16
  items passed``, and relock_armed printed the two lines above and "the first access 429.0 ns after its last beat".
- ``make relock-bench-base`` (the bench patch over release 1.1's RTL): ``FAIL bench 14 of 16 items passed``,
  relock_unarmed and relock_armed failing on their first relock's time-out ("the core clock never stopped"), as before
  this change, and the target printed ``relock: the new runs fail on release 1.1's RTL``.

Not covered
-----------

- The bound still rests on the PLL model's 32-cycle lock; a delivered PLL that locks more slowly adds to it.
- The egress receiver takes every beat here; with a receiver that stalls, the bench checks only that the core clock
  does not stop inside the egress packet, not a bound.
