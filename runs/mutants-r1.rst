mutants-r1: survivors of the column's mutant check
===================================================

The column's mutant check (``signoff run signoff/column.toml --only lock,design,bench,coverage,mutants -j 4``)
passed with three survivors, 26, 27 and 94. Each was read against the RTL and the bench, and each was rebuilt by
hand in a private copy of the RTL and run through all ten bench runs, where all three passed before the change.

Survivor 26
-----------

The mutant holds ``domain_run`` at 1 where ``tmt_reset_root`` forms ``domain_hold_n``, so the core and AXI4-Lite
domains leave reset two core cycles after ``lock`` rises instead of after the PLL controller has seen lock and set
``domain_run``, which takes two to three reference cycles. The release time alone is not observable, because the
interface specification bounds it only from above (section Resets, relock and loss of lock). What the controller
does in those 20 to 30 core cycles is observable, and no run used them:

* The cold-start flag is still set after ``ref_rst_n``, so the distributor keeps its ingress in-packet flag clear
  and takes ``s_axis_tdest`` from every beat it accepts. A packet that waits on the port over the release is split
  between tiles once its later beats carry other tiles, which the specification says are ignored.
* The controller arms its relock request only while ``domain_run`` is high and the request is low. A PLL_CFG write
  taken in the first cycle after the release raises the request before the controller arms, so the controller never
  quiesces and the write response never comes.

Two checks were added, both written from the interface specification (sections Ingress stream and First access after
a reset). In ``reset_ref`` the packet that waits on the port during ``ref_rst_n`` is sent with other tiles in
``s_axis_tdest`` on its later beats. In ``relock`` a PLL_CFG write is presented during a relock, so that it is
taken in the first cycle after the domains leave reset. It must answer OKAY and start a second relock, after which
PLL_CFG reads the new factor and the core clock runs at its period. On the hand-made mutant each run fails::

   BENCH FAIL tile 1 completed 0 of 1 products in 20000 cycles (at 26698.1 ns)
   BENCH FAIL PLL_CFG 10, taken first after a relock, got no write response within 4000 core cycles (at 17824.5 ns)

The sign-off's own run of mutant 26 fails in ``reset_ref`` with the first of these lines.

Survivors 27 and 94
-------------------

Neither changes an output under any sequence of port inputs in functional mode, so no test was added. The
specification gives the reasoning (section Mutants that no test can catch). In short, the inverted bit 27 of the
bridge's read register is read only at an even number of core cycles after its load, where it reads 0, and result
register 0 of a MAC column is read only in the cycle after its load, before any extra write can be seen. The
hand-made mutant of survivor 94 was applied to column 0 of every tile, not only tile 7, and still passed every run.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Before
     - After
   * - Column, mutants drawn over all modules
     - 28 of 30
     - 29 of 30
   * - Column, mutants in control logic
     - 19 of 20
     - 19 of 20
   * - Tile, mutants drawn over all modules
     - not run
     - 30 of 30
   * - Tile, mutants in control logic
     - not run
     - 20 of 20
   * - Run ``reset_ref``, simulated time
     - 9.14 us
     - 9.14 us
   * - Run ``relock``, simulated time
     - 21.84 us
     - 22.98 us

The line of mutants.csv after the change::

   26,all,caught,test=reset_ref,"rtl/column/tmt_reset_root.sv:35: u_pll_control.domain_run stuck at 1 in 'domain_run & lock', in the logic of u_reset_root.domain_hold_n"

The ten runs of ``make bench`` take 1.5 s of wall time together, the workload 0.5 s and every other run 0.1 to 0.2 s.
The workload still measures ``FIGURE mac_permille 982``. At the column the sign-off gives::

   PASS  bench        14 of 14 items passed, 197 s
   PASS  coverage     3 of 3 items passed, 200 s
   PASS  mutants      2 of 2 items passed, 583 s
           note: survivor 27 (all): rtl/column/tmt_config_bridge.sv:44: u_config_bridge.rdata[27] inverted (Yosys's $dff, pin Q, bit 27 of 32)
           note: survivor 94 (control): rtl/tile/tmt_mac_column.sv:136: u_tile7.u_compute.product_last stuck at 1 as the condition of 'result <= total4;', in the logic of u_tile7.u_compute.g_column[0].u_mac_column.result

``make bench-random`` passes all 30 runs (seeds 1, 2 and 3). Coverage stays at 99.9% of lines and 99.3% of branches at the column. The tile's check, which runs the same bench,
passes bench, coverage (99.8% of lines, 99.2% of branches) and mutants, with one further mutant of
``tmt_tile_regs`` replaced as proved equivalent.

Not checked
-----------

Survivors 27 and 94 rest on the reasoning in the specification, since the sign-off's proof did not finish for them.
The tile's mutant check was not run before the change, so it has no figure to compare. The netlists were not
simulated with the new checks (gatesim).
