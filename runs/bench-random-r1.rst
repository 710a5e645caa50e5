bench-random-r1: the testbench from random initial state
========================================================

Every run of the column testbench was run from Verilator's random initial state on seeds 1, 2 and 3, after a tile
assertion had been seen to fire before reset in run ``dense`` on seed 1. The assertions of the tile now start
checking at the first sampled reset, and all 30 runs pass.

Commands
--------

Verilator 5.046 builds the bench with the flags of ``make bench`` (``--x-initial unique --x-assign unique``) into
build/sim-random, and each run is started as::

   build/sim-random/obj/bench +verilator+rand+reset+2 +verilator+seed+1 +test=dense +period_ns=10

``make bench-random`` does this for every run of design.json and every seed in ``BENCH_RANDOM_SEEDS`` (default
``1 2 3``), four runs at a time, with the logs in build/sim-random/seedN. It passes only when every log ends in
``BENCH PASS`` and holds no ``BENCH FAIL`` or ``%Error``.

Failure before the change
-------------------------

Seed 1 stopped at the first rising edge of ``core_clk`` (110.1 ns, after ``pll_rst`` fell at 100 ns). Verilator
prints the time rounded to the nanosecond::

   [110000] %Error: tmt_requant.sv:76: Assertion failed in tmt_column_tb.dut.u_tile0.u_compute.u_requant: 'assert' failed.
   %Error: rtl/tile/tmt_requant.sv:76: Verilog $stop

Seeds 2 and 3 of ``dense`` passed. A waveform of seed 1 shows these values from time 0 up to that edge:

.. list-table::
   :header-rows: 1
   :widths: 55 15

   * - Signal
     - Value
   * - ``u_reset_root.domain_hold_n``
     - 0
   * - ``u_reset_root.core_pll_reset_n``
     - 0
   * - ``u_reset_root.row_reset_n``
     - 1111
   * - ``u_tile0.rst_n``
     - 1
   * - ``u_tile0.u_compute.u_requant.full``
     - 1111
   * - ``u_tile0.u_compute.u_requant.load``
     - 1

Cause
-----

The tile's ``rst_n`` is one of the row copies in ``tmt_reset_root``, registers that clear asynchronously when
``core_pll_reset_n`` falls. ``core_pll_reset_n`` in turn clears asynchronously from ``domain_hold_n``, which is low from
the start because the PLL's ``lock`` is low. This is what the specification asks for (section Resets: only the PLL
controller's reset is asserted asynchronously into the core and AXI4-Lite domains). In silicon the clear is a level,
so every row copy is 0 before the first core edge. Verilator clears these registers only on a falling edge of the
clear, and ``core_pll_reset_n`` started at 0 with no edge, so the row copies kept their random 1 until the first edge
of ``core_clk``. At that edge the requantizer's assertion saw ``rst_n`` high with random ``full`` and ``load``.

The design is not at fault, and neither is the bench's reset stimulus. ``ref_rst_n`` reaches only the reference reset
synchronizer, and ``domain_hold_n`` stays low through ``lock`` whatever the pins do, so no port can give
``core_pll_reset_n`` a falling edge. The sign-off's bench rules also keep the bench from reaching inside ``dut``.
Verilator's ``--x-initial-edge`` was not used, because it starts every edge-triggered block once at time 0, which
would be a false clock edge for every register.

Fix
---

The assertions assumed that ``rst_n`` is valid at every edge from time 0, which only the column's asynchronous clear
provides. By the tile's own contract (interface specification, section Tile ports) its state is defined from the first
rising edge at which ``rst_n`` is sampled low. Each of the six assertion blocks of the tile (``tmt_tile`` twice,
``tmt_compute``, ``tmt_tile_regs``, ``tmt_requant``, ``tmt_drain``) now keeps a static flag in its own block, set when
``rst_n`` is sampled low, and checks only while the flag is set and ``rst_n`` is high. No synthesized logic changed.

Synthesis reads the RTL with ``--ignore-assertions``, which leaves the flags without a load, and synthesis
removes them. The tile, read as flow/tile/synth.tcl reads it and taken through ``synth -run :fine``, gives the
same statistics before and after the change (2,011 cells, the same count of every cell type). A Yosys equivalence
check of the two netlists stopped at the SRAM black boxes with 2,546 of 27,726 points unproven, so it is no proof.

Note that the synthesis stamps of both levels take in the RTL's text, so the next make of a flow stage of either
level starts again from synthesis.

Results after the change
------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - Seed 1
     - Seed 2
     - Seed 3
   * - ``test=workload``
     - PASS
     - PASS
     - PASS
   * - ``test=registers``
     - PASS
     - PASS
     - PASS
   * - ``test=backpressure,seed=7``
     - PASS
     - PASS
     - PASS
   * - ``test=dense``
     - PASS
     - PASS
     - PASS
   * - ``test=flush``
     - PASS
     - PASS
     - PASS
   * - ``test=settings``
     - PASS
     - PASS
     - PASS
   * - ``test=reset_core``
     - PASS
     - PASS
     - PASS
   * - ``test=reset_axil``
     - PASS
     - PASS
     - PASS
   * - ``test=reset_ref``
     - PASS
     - PASS
     - PASS
   * - ``test=relock``
     - PASS
     - PASS
     - PASS

The 30 runs took 7 s on four at a time. The workload still measures ``FIGURE mac_permille 982`` on every seed. Seeds
4 to 10 were run once as well (``BENCH_RANDOM_SEEDS="4 5 6 7 8 9 10"``), and all 70 runs passed.

On the changed RTL, the ten runs of ``make bench`` from the zero initial state pass, ``make xstate`` passes (1,677
checks, 1,080 core edges), and the sign-off command passes design and bench at both levels and coverage at both
levels (column: 99.9% of lines, 99.3% of branches). The column's mutant check catches 28 of 30 and 19 of 20, as at
the freeze. Each was run with ``--out`` in build/sim-random.

To see the check fail, the bench was built with the old ``tmt_requant.sv`` in place of the new one (``make
bench-random BENCH_RANDOM_DIR=build/sim-random/fault SIM_RTL=...``). All ten runs of seed 1 failed with the assertion
above, since they share the start-up, and every run of seeds 2 and 3 passed. The target ended with ``10 failed`` and
exit status 2.

Not checked
-----------

Before the change, only ``dense`` was run with all of the tile's old assertions, and the other runs only with the
old requantizer assertion. The netlists were not simulated here from random state (the sign-off's gatesim check does
that from three random starts and from all ones, without assertions).
