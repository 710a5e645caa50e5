mutants-r2: the column's mutant check after the forwarded AXI4-Lite clock
=========================================================================

Release 1.1 replaces the column output ``axil_phase`` with the forwarded clock ``axil_clk_out``. The testbench now
drives and samples every AXI4-Lite port on ``axil_clk_out`` and times the AXI4-Lite outputs from its rising edges. A
monitor follows ``axil_clk_out`` against ``core_clk_out`` in every run: each rise and fall must be one of
``core_clk_out``'s, a rise must come at every second core edge while the column runs, and each pulse must last a
whole core pulse. The reset runs present an AXI4-Lite access that stands at the first ``axil_clk_out`` edge after
each reset ends.

The first hold rule
-------------------

The monitor's first rule for ``ref_rst_n``, a loss of lock and a relock was stricter than the specification. It
allowed one pulse at the next core edge and then no rise until 30 reference cycles after ``core_clk_out``
restarted. The run ``relock`` failed on it, on the working tree over commit 0e79e23, whose RTL is that of 88d940a, with ``signoff run
signoff/column.toml --only design,bench,coverage,mutants -j 4 --out /var/cache/tb-work/mutants``::

   FAIL  bench        13 of 14 items passed, 252 s
           fail run/test=relock: BENCH FAIL relock to 10: axil_clk_out rose 0.0 ns after core_clk_out restarted, before the PLL can lock (at 10700.1 ns), after: [7264.5 ns] relock in mid-traffic, with a read waiting behind the write
   ERROR mutants      0 of 1 items passed, 377 s
           error run: with no mutant on, run test=relock of tmt_column_tb does not pass on the RTL as Yosys reads it

At step 4 of a relock the PLL controller resets the domains and the PLL at the same reference edge, and the PLL
output stops low there. The toggle that enables the ``axil_clk`` gate has a synchronous reset, so with no core edge
left it keeps its last value. When that value is 1, the gate passes the first pulse that the PLL gives when it runs
again, about 340 ns before the domains are released. The relock run shows this at 10700.1 ns and at 13590.1 ns, in
two of its six relocks. ``make bench-random`` failed ``relock`` the same way at seeds 1, 2 and 3.

The specification allows this pulse (section Resets, relock and loss of lock), so the pulse is the design's
behaviour and the fault was in the bench.

The rule of the specification
-----------------------------

The monitor now checks the specification's statement. After a PLL-domain reset is asserted, ``axil_clk_out`` may
give one more pulse, at the first rising edge of ``core_clk_out``, or at the second when the reset fell within
0.1 ns before the first. Where the PLL output stops with the reset, that edge is the first one after the stop. The
bench takes the stop of a relock as its reset, since the controller makes both at one reference edge. Any other
pulse before the release fails. The release itself is not seen at a port, so the first pulse after a hold must come
at the fourth or fifth core edge after one of the last three reference edges, no earlier than 30 reference cycles
after ``core_clk_out`` restarted, and within 36. Pulses then come at every second edge. A pulse may be shorter than
a whole core pulse only where the core pulse that it passes was cut short itself.

In the passing runs the one extra pulse is seen in ``relock`` at 10700.1 ns and 13590.1 ns (``relock to 10:
axil_clk_out gave one more pulse, at core_clk_out edge 1 after the reset, the first after a stop``) and in
``reset_ref`` at 5301.4 ns, at core edge 1. Every restart, power-up included, comes at core edge 4 after a reference
edge, 343.0 ns to 343.8 ns after ``core_clk_out`` restarts.

The run on the working tree
---------------------------

On the working tree over commit 0e79e23, whose RTL is that of 88d940a, ``make bench SIM_DIR=/var/cache/tb-work2/sim SIM_JOBS=4`` gives::

   bench: test=workload                PASS    0.9 s FIGURE mac_permille 982
   bench: test=reset_ref               PASS    0.1 s
   bench: test=relock                  PASS    0.2 s
   bench: 2.269686483 s in all, 0 failed, logs in /var/cache/tb-work2/sim

``make bench-random BENCH_RANDOM_DIR=/var/cache/tb-work2/sim-random BENCH_RANDOM_PARALLEL=2`` gives PASS for all
30 runs (``bench-random: 0 failed``). It ran on the bench before two of its failure messages were reworded, with
the same checks.

The sign-off groups were run with ``signoff run signoff/column.toml --only design,bench,coverage,mutants -j 4 --out
/var/cache/tb-work2/mutants``::

   PASS  design       14 of 14 items passed, 29 s
   PASS  bench        14 of 14 items passed, 244 s
           note: no run toggles the clock scan_clk
   PASS  coverage     3 of 3 items passed, 247 s
   PASS  mutants      2 of 2 items passed, 683 s
           note: survivor 27 (all): rtl/column/tmt_config_bridge.sv:44: u_config_bridge.rdata[27] inverted (Yosys's $dff, pin Q, bit 27 of 32)
           note: survivor 94 (control): rtl/tile/tmt_mac_column.sv:136: u_tile7.u_compute.product_last stuck at 1 as the condition of 'result <= total4;', in the logic of u_tile7.u_compute.g_column[0].u_mac_column.result
   SIGNOFF PARTIAL column (not signed off): 4 passed

The survivors are the two of mutants-r1, which the specification shows to change no output (section Mutants that
no test can catch), so no test was added. The draw holds one mutant on the new path, and the restart check catches
it::

   29,all,caught,test=reset_ref,rtl/common/tmt_clock_buffer.sv:8: u_axil_slave.u_lock_sync.clk stuck at 0 at pin A of u_clock_root.u_axil_output_buffer.u_buffer
   BENCH FAIL start-up: axil_clk_out did not restart within 36 reference cycles after core_clk_out (at 480.0 ns)

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - mutants-r1
     - mutants-r2
   * - Bench on the working tree
     - 10 of 10 runs
     - 10 of 10 runs (9 of 10 with the first hold rule)
   * - Column, mutants drawn over all modules
     - 29 of 30
     - 29 of 30
   * - Column, mutants in control logic
     - 19 of 20
     - 19 of 20
   * - Coverage of lines and branches
     - 99.9%, 99.3%
     - passed, three points left uncovered
   * - Run ``reset_ref``, simulated time
     - 9.14 us
     - 9.02 us
   * - Run ``relock``, simulated time
     - 22.98 us
     - 22.54 us

The workload still measures ``FIGURE mac_permille 982``.

The checks of the specification's hold rule were seen to fail on a bad input, in scratch copies of the clock root
passed to ``make bench`` with ``SIM_REPLACE`` and a ``SIM_DIR`` of their own:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Bad input
     - Result line
   * - toggle reset asserted two core edges late, released on time
     - ``relock to 8: axil_clk_out rose at core_clk_out edge 2 after the reset, 1.2 ns after a restart, while the
       PLL-clocked domains are held in reset`` (``reset_ref`` and ``relock`` fail, the other eight pass)
   * - toggle reset released two core edges late
     - ``start-up: axil_clk_out restarted at core_clk_out edge 6 after the last reference edge, not the fourth or
       fifth after a release`` (all ten runs fail)

The other checks of the monitor are unchanged and were seen to fail with the first hold rule, in scratch copies of
the RTL or the bench. Their lines are those of that bench and were not rerun:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Bad input
     - Result line
   * - forwarded clock fed by ``core_clk``, or by the toggle itself
     - ``start-up: axil_clk_out rose 1.0 ns after core_clk_out restarted, before the PLL can lock``;
       ``axil_clk_out fell 0.500 ns after the last fall of core_clk_out``
   * - forwarded clock gated from the inverted core clock
     - ``axil_clk_out rose 0.500 ns after the last rise of core_clk_out``
   * - forwarded clock ``core_clk & core_pll_reset_n``
     - ``axil_clk_out rose 1 core_clk_out edges after its previous rise, not 2``
   * - toggle reset by ``core_reset_n``
     - ``axil_clk_out did not rise at the second core_clk_out edge after its last rise (2 edges)``
   * - forwarded clock tied low
     - ``start-up: axil_clk_out did not restart within 36 reference cycles after core_clk_out``
   * - ``s_axil_rdata`` through a core-clock register
     - ``s_axil response changed 1.000 ns after a rising edge of axil_clk_out (period 2.000 ns)``
   * - master that waits for an edge before it drives
     - ``tile write after the core reset: no access stood at the next axil_clk_out edge``;
       ``PLL_CFG read after the reference reset: no access stood at the first axil_clk_out edge``
   * - PLL_CFG kept over ``ref_rst_n``, or reset by a loss of lock
     - ``PLL_CFG read in the first cycle after ref_rst_n: read gave 00000008 OKAY, expected 0000000a OKAY``;
       ``... after the loss of lock: read gave 0000000a OKAY, expected 00000008 OKAY``
   * - RD_A_BASE kept over a core reset
     - ``tile 2 RD_A_BASE after the core reset: read of 1444 gave 000000e0 OKAY, expected 00000000 OKAY``

With the first rule a lock cut 1.6 ns after a reference edge, inside a pulse, failed with ``axil_clk_out high for
0.250 ns, where a core_clk_out pulse lasts 0.625 ns``. The specification allows that short pulse, since the PLL cut
the core pulse too, and the monitor now reports it as a note instead. That case was not rerun.

Not checked
-----------

No bad input was run for the short-pulse exception or for the second core edge after a reset that falls close to
the first, and no bench run asserts a reset within 0.1 ns of a core edge. The monitor cannot see the release, so a
pulse at the fourth core edge after a reference edge between 30 reference cycles after the restart and the release
would pass. The tile's mutant check and the gate-level runs (gatesim) were not run. The four-state simulation
passes on the RTL and on the synthesized column netlist with the tile's RTL. The scan shift simulation with the
forwarded-clock count was run only on the synthesized column netlist with the placed tile netlist, since no placed
column exists for this RTL: both forwarded clocks gave 1840 pulses for 1840 scan clock pulses, and with the driver
of ``axil_clk_out`` cut the check failed with ``SCAN FAIL axil_clk_out gave 0 pulses for 1840 scan_clk pulses``. The
other planted scan faults need the column's own chained flops and were not run.
