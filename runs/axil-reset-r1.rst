axil-reset-r1: PLL_CFG writes around the AXI4-Lite reset
=========================================================

Two faults of the AXI4-Lite slave in release 1.2 let a PLL_CFG write relock the column with a factor that was never
written to PLL_CFG (design review rows H2 and H3). Both are mended in commit 481ecba, and run reset_axil of the bench
covers them since commit a98e547. The figures below come from ``make bench`` and ``make bench-base`` at commit
a98e547, with Verilator 5.046 and the bench's default seed.

Cause
-----

The slave handed ``wdata[7:0]``, its capture register for every write, to the PLL controller as the factor. The
controller takes the factor two to three reference cycles after the slave raises its request. A pin reset of the
AXI4-Lite domain cleared the request in the slave, but not the copy that the controller's synchronizer had already
caught, and the slave, back in IDLE, took the next write into ``wdata`` before the controller sampled it. An
IRQ_ENABLE write of 0x0F in the first cycle after the reset so relocked the column to 15, a 0.67 ns core clock.

The slave also left WRITE_ACCEPT and READ_ACCEPT, and captured address and data, whether or not the valids were
still high at that edge. The pin reset reaches the slave two to three cycles after the pin falls, so a write whose
valids a master in reset had dropped still relocked the column, with whatever the master left on
``s_axil_wdata``.

Fix
---

The factor has a register of its own (``relock_value``), loaded only at the handshake of a legal PLL_CFG write.
The relock request is cleared only by the PLL-derived reset, which the reset root now gives the slave apart from
the combined domain reset, and by the quiesce request. IDLE takes no access while a request is open, so a write
whose handshake came before the reset always relocks in full with its own factor, and no read samples PLL_CFG
while it changes. WRITE_ACCEPT and READ_ACCEPT act, and capture, only at the handshake edge and return to IDLE
without one. The column's synthesis grew from 11,292 to 11,326 cells.

Tests
-----

Run reset_axil gained two parts. In the first, a PLL_CFG write of 6 is cut by a reset of three ``axil_clk_out``
cycles 0, 1 and 2 cycles after its handshake, and IRQ_ENABLE is written with 0x07 and then, in another round, with
0x0F in the first cycle after the reset. Each round must relock to 6 (PLL_CFG and the period of ``core_clk_out``),
and the IRQ_ENABLE write must be taken after the relock and read back. In the second, the master presents a PLL_CFG
write of 6 and drops its valids in reset, at once or at the next edge, with 7 left on ``s_axil_wdata``. The cut
point is swept by core cycles from the rise of the valids, at each ``axil_clk_out`` phase of the reference cycle,
until a cut lets the handshake through; such a round is judged as a cut write. A withdrawn write must leave PLL_CFG
and the period unchanged. With ``+skip_cut_writes`` the run leaves out the first part, so that a design that fails
it still shows how it meets the second.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Run
     - Release 1.2's slave (commit f9d7c96)
     - Mended slave (commit a98e547)
   * - reset_axil
     - FAIL at the first cut write (cut 0, IRQ_ENABLE 0x07): no relock, factor still 10
     - PASS: six cut writes relocked to 6, each IRQ_ENABLE write taken after the relock; 20 writes withdrawn (16 with
       the readies high at the next edge) without effect, 2 transferred and relocked to 6
   * - reset_axil with ``+skip_cut_writes``
     - FAIL at phase 1, cut 2, valids dropped at once: relock after a write never transferred, PLL_CFG reads 7
     - PASS
   * - the other eleven runs
     - PASS
     - PASS

``make bench-base`` prints::

   bench: test=reset_axil              FAIL    0.2 s BENCH FAIL PLL_CFG 6 cut 0 cycles after its handshake, IRQ_ENABLE 00000007 next: the write was transferred before the AXI4-Lite reset and had no effect, no relock and the factor still 10 (at 15438.1 ns)
   bench-base: withdrawn writes alone: BENCH FAIL PLL_CFG 6 at phase 1, cut 2 core cycles after its valids rose, dropped at once: the column relocked after a write that was never transferred, and PLL_CFG reads 7 (at 19491.5 ns)

In a scratch copy of the bench whose failures did not stop the run, release 1.2's slave failed five of the six cut
writes (relock to 7 or to 15, once no relock) and six of the twenty withdrawn writes, at some reference phases
only. That copy is not in the repository. Run reset_axil now takes 47 us of simulated time (15 us before), about
0.5 s.

At commit a98e547 the twelve runs of ``make bench`` pass, and ``make bench-random`` passes on seeds 1, 2 and 3 (36
runs). On the mended slave before the new parts (commit 481ecba), the sign-off's design, bench, coverage and
mutants groups passed, with the same two surviving mutants as before, and ``make xstate`` passed.

What the tests leave out
------------------------

- The withdrawn writes catch release 1.2's fault only at some phases of the reference cycle. The sweep covers every
  ``axil_clk_out`` phase at factor 8 only, and the reset's timing rests on the PLL model's fixed offset.
- Each sweep stops at its first transferred write, so only two rounds of the second part judge a cut write.
- The relock bound of the interface specification is not judged for a write cut by the reset, only that the relock
  comes and the factor is right.
- Run from random initial state, seeds 4 and 9 fail at start-up, in this run and in others such as registers, with
  ``axil_clk_out rose at core_clk_out edge 2 after the reset, 1.0 ns after a restart, while the PLL-clocked domains
  are held in reset``. They fail alike on release 1.2's RTL, and ``make bench-random`` runs seeds 1, 2 and 3 only.
